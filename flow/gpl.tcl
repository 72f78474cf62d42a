# Global placement

source flow/session.tcl
open_stage 2_pdn {slow fast}
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Place globally, routability and timing driven
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -routability_driven -timing_driven -density $place_density

# Stitch the scan chains by placement
source flow/stitch.tcl

# Buffer every port that switches
# buffer_ports skips inputs under case analysis, so those get a buffer of their own.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    puts "gpl: input [$bterm getName] drives nothing"
    continue
  }
  set first_master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* $first_master]} {
    continue
  }
  insert_buffer -buffer_cell $port_driver -net [get_nets [$net getName]] -buffer_name "input_[$bterm getName]"
}

# Give every constant input its own tie cell
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# Connect the new cells' supplies
global_connect
estimate_parasitics -placement

# Checks
check_constraints
check_macros
check_supplies -floorplanning

# Report
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $out/3_gpl.odb
