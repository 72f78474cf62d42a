# Global routing

source flow/session.tcl
source flow/config/back_end.tcl
open_stage 4_cts {slow fast}
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# Join each memory diode to its pin's net again where earlier repair split
# the net, so that repair counts its load (flow/guard.tcl)
source flow/guard.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
puts "grt: [join_memory_diodes $block] memory diodes joined again"

# Route globally on the cell grid's tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$design eq "zfb_top"} {
  source flow/grt_top.tcl
} else {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# Route no net as timing-critical. With the default share, the top's router
# took an mclk leaf net of 525 um over 5.5 mm, and hold repair then answered the
# skew of that detour.
global_route -congestion_iterations 50 -critical_nets_percentage 0 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt

# Repair timing on the routed wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Settle the antenna guards at the hardened blocks' pins (flow/guard.tcl),
# then size cells for what the leaf buffers and diodes cost, without
# rebuffering
settle_guards $block $diode_master 1 grt_block_antenna
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -sequence sizeup
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners grt

# Repair antennas and route the diodes
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect

# Split each net that the repair's diodes put over the fanout limit, each
# diode kept with the pin nearest to it, and route the new buffers
estimate_parasitics -global_routing
global_route -start_incremental
puts "grt: [split_crowded_nets $block $diode_master $max_fanout $guard_leaf_buffer grt_antenna] buffers for nets that the antenna diodes put over the fanout limit"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/grt_congestion_antenna.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Report by corner
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_corners grt
report_design_area
write_db $out/5_1_grt.odb
