# Partition abstract views

source flow/session.tcl
set corner $::env(CORNER)
read_timing $corner
set source $::env(ABSTRACT_FROM)
read_db $out/$source.odb
set ::timing_views 1

# Time the routed partition on its extracted wires and built tree
# The placed database is used only to let the top start early, with ideal clocks.
set views $out/abstract
file mkdir $views
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints func 0
  set_propagated_clock [all_clocks]
  read_spef $out/6_final.spef
} else {
  read_constraints func 0
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# Write the timing model of this corner alone
write_timing_model -library_name zfb_part_$corner -cell_name zfb_part $views/zfb_part_$corner.lib

# Record the tree's insertion delay from the clock pin to the flops
sta::worst_slack_cmd max
set total 0.0
set count 0
set latest 0.0
set earliest 1e9
foreach pin [sta::all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock *" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    continue
  }
  set total [expr {$total + $arrival}]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  incr count
}
set record [open $views/insertion_$corner.txt w]
puts $record [format "corner %s source %s flops %d mean_ns %.3f min_ns %.3f max_ns %.3f" $corner $source $count [expr {$total / $count}] $earliest $latest]
close $record
puts "abstract: [read [open $views/insertion_$corner.txt]]"

# Write the abstract once, from the slow session
# write_abstract_lef obstructs only the core and leaves the pin strip along the
# die edge free, where the partition's own wires run (run top-19: top wires
# there met them, 93 contacts and 15 shorts in the top's LVS). Every routing
# layer is obstructed over the whole die instead, but for a window in Metal2
# at each pin, the pin widened by Metal2's spacing on each side, which only the
# pin's own net can reach. TopMetal1 keeps the written obstruction, with its
# supply pins.
if {$corner eq "slow"} {
  set lef $views/zfb_part.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set obstructions [string first "  OBS" $text]
  set head [string range $text 0 [expr {$obstructions - 1}]]
  set tail [string range $text $obstructions end]
  if {![regexp {SIZE (\S+) BY (\S+) ;} $head -> width height]} {
    error "abstract: no SIZE in $lef"
  }

  # Collect the signal pins on the south edge
  set spacing 0.21
  set windows {}
  foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $head] {
    if {$layer ne "Metal2"} {
      continue
    }
    if {$y0 != 0} {
      error "abstract: a Metal2 pin off the south edge at $x0 $y0"
    }
    lappend windows [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] $y1]
  }
  set signal_pins [regexp -all {USE SIGNAL} $head]
  if {[llength $windows] != $signal_pins} {
    error "abstract: [llength $windows] Metal2 pin shapes for $signal_pins signal pins"
  }
  set windows [lsort -real -index 0 $windows]
  set strip [lindex $windows 0 2]

  # Obstruct Metal2 round the pin windows
  set metal2 [list "     RECT  0 $strip $width $height ;"]
  set x 0
  foreach window $windows {
    lassign $window left right top
    if {$top != $strip} {
      error "abstract: pins of different lengths ($top and $strip um)"
    }
    if {$left < $x} {
      error "abstract: pin windows overlap at $left um"
    }
    if {$left > $x} {
      lappend metal2 [format "     RECT  %.3f 0 %.3f %s ;" $x $left $strip]
    }
    set x $right
  }
  lappend metal2 [format "     RECT  %.3f 0 %s %s ;" $x $width $strip]

  # Write the new obstructions
  if {![regexp {LAYER TopMetal1 ;\n(\s+RECT[^\n]*\n)} $tail -> top_metal]} {
    error "abstract: no TopMetal1 obstruction in $lef"
  }
  set obs "  OBS\n"
  foreach layer {Metal1 Metal3 Metal4 Metal5} {
    append obs "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  }
  append obs "    LAYER Metal2 ;\n[join $metal2 \n]\n"
  append obs "    LAYER TopMetal1 ;\n$top_metal"
  append obs "  END\nEND zfb_part\nEND LIBRARY\n"
  set handle [open $lef w]
  puts -nonewline $handle "$head$obs"
  close $handle
  puts "abstract: [llength $windows] pin windows in the Metal2 obstruction"
}
