# Global placement

source flow/session.tcl
open_stage 2_pdn {slow fast}
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Reserve a diode in front of every memory input (flow/guard.tcl)
source flow/guard.tcl
set diode_master [[ord::get_db] findMaster $antenna_diode]
if {[llength [block_memories $block]]} {
  reserve_memory_diodes $block $diode_master $macro_halo
}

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

# Join the memory diodes to their pins' nets, so that repair counts their
# loads, once each constant pin has its own tie cell (a diode on a constant
# net would get a tie cell of its own); the clock pins wait for the tree.
# Then give each net over the fanout limit, the diodes counted, a tree of
# leaf buffers that keeps each pin with its diode. Left to repair, the
# broadcast of the memories' test data became a chain of 30 buffers from one
# flop.
if {[llength [block_memories $block]]} {
  puts "gpl: [join_memory_diodes $block 0] memory diodes joined"
  puts "gpl: [split_crowded_nets $block $diode_master $max_fanout $guard_leaf_buffer gpl] buffers for nets over the fanout limit"
}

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
