# Top-level power grid

source flow/session.tcl
open_stage 2_floorplan slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, TopMetal1 in the spine, channels and margins, TopMetal2 across the die
# pdngen keeps the TopMetal1 straps off the partitions, whose own TopMetal1 pins
# carry the supply there.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$margin_y + $top_strap_pitch / 4.0 - $core_bottom}] \
  -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -extend_to_boundary

# Run a TopMetal2 rail of each net along the north and south edges
# pdngen draws only the south VDD rail in full. The north rails overlap the
# last straps of the other net and are left out, and the south VSS rail comes
# out 5 um wide with a gap at the channel (run top-19). flow/taps.tcl puts the
# supply taps on the outermost straps that cross the die.
set south_vdd [expr {$core_bottom + $edge_rail_width / 2.0 + 6.0}]
set south_vss [expr {$south_vdd + $edge_rail_width + 2.0}]
set north_vdd [expr {$die_height - $south_vdd}]
set north_vss [expr {$die_height - $south_vss}]
foreach {net y} [list VDD $south_vdd VSS $south_vss VDD $north_vdd VSS $north_vss] {
  add_pdn_stripe -grid core -layer TopMetal2 -width $edge_rail_width -offset [expr {$y - $core_bottom}] \
    -pitch $die_height -number_of_straps 1 -nets $net -extend_to_boundary
}
# Keep the rail vias two cuts wide
# Full-width via stacks under every 4 um strap took about 40% of the Metal2 and
# Metal4 tracks in the channels, and the south channel's nets went round the
# partitions. A row's current needs only a few cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 pins from TopMetal2
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

check_supplies -floorplanning
write_db $out/2_pdn.odb
