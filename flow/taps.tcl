# Top supply taps

source flow/session.tcl
read_db $out/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Find each net's outermost TopMetal2 straps that cross the die
# The taps stand where the chip's core ring meets the block, on the straps
# nearest the north and south edges.
set handle [open $out/power_sources.toml w]
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  set south ""
  set north ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$south eq "" || $centre < $south} {
        set south $centre
      }
      if {$north eq "" || $centre > $north} {
        set north $centre
      }
    }
  }
  if {$south eq "" || $south == $north} {
    error "taps: $net_name has no pair of TopMetal2 straps across the die"
  }
  set points {}
  foreach y [list $south $north] {
    for {set tap 1} {$tap <= $taps_per_rail} {incr tap} {
      set x [expr {$die_width * (2 * $tap - 1) / (2.0 * $taps_per_rail)}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
    }
  }
  puts $handle "sources.$net_name = \[[join $points {, }]\]"
  puts "taps: $net_name straps at y [format %.2f $south] and [format %.2f $north] um"
}
close $handle
puts "taps: written to $out/power_sources.toml"
