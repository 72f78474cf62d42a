# Partition power grid

source flow/session.tcl
open_stage 2_floorplan slow
set block [ord::get_db_block]

# Connect supplies, the memory array supply joining VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with TopMetal1 straps as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Run Metal5 straps across the core midway between rails
# pdngen leaves a rail unconnected where a Metal5 strap covers its via stack
# to TopMetal1, so the straps keep to the middle of the rows.
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $strap_pitch \
  -offset [expr {3.5 * $row_height}] -nets VDD
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $strap_pitch \
  -offset [expr {10.5 * $row_height}] -nets VSS

# Place TopMetal1 straps symmetric about both centre lines
# VDD straps span the die evenly and each VSS strap sits midway between two,
# so the set of each net maps onto itself when the block is mirrored. Offsets
# count from the core edge to the strap's centre.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set span [expr {($pin_strap_count - 1) * $pin_strap_pitch + $pin_strap_width}]
set first [expr {($die_width - $span) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $pin_strap_width -pitch $pin_strap_pitch \
  -offset [expr {$first + $pin_strap_width / 2.0 - $core_left}] -number_of_straps $pin_strap_count -nets VDD -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $pin_strap_width -pitch $pin_strap_pitch \
  -offset [expr {$first + ($pin_strap_pitch + $pin_strap_width) / 2.0 - $core_left}] -number_of_straps [expr {$pin_strap_count - 1}] \
  -nets VSS -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check the pins' symmetry about the vertical centre line
foreach net_name {VDD VSS} {
  set edges {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend edges [expr {[$box xMin] / double($dbu)}] [expr {$die_width - [$box xMax] / double($dbu)}]
        }
      }
    }
  }
  set lefts [lsort -real [dict keys $edges]]
  set mirrored [lsort -real [dict values $edges]]
  foreach left $lefts right $mirrored {
    if {abs($left - $right) > 0.01} {
      error "pdn: $net_name pins are not symmetric ($left against $right)"
    }
  }
  puts "pdn: [llength $lefts] $net_name pins on TopMetal1, symmetric"
}

# Check every supply pin and both nets
check_supplies -floorplanning

write_db $out/2_pdn.odb
