# Back-end settings

# Clock tree
# Liberty allows a fanout of 8 on every net, the tree's leaves included.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Early clock for the memories
# The memory clock pins (sram_clock_pins, flow/config/kit.tcl) hang on an
# earlier branch of the tree, about 0.6 ns ahead of the flops around them.
# This buys hold on the macro inputs and setup on the read paths, and costs
# setup on the address, which has slack.
set sram_clock_lead 0.6
set sram_clock_buffer sg13g2_buf_4
set sram_neighbour_radius 150.0

# Top clock tree
# The partitions' root gates stand at the spine centre, beside the partitions'
# clock pins, and take the clock ahead of the top's tree. Buffers go in ahead
# of the tree's root until the top's flops are clocked as late as the
# partitions' flops behind their own trees.
set clock_gate_cell sg13g2_slgcp_1
# The spine is 3.3 mm long, so the top's tree buffers every 200 um, not 100.
set top_cts_buffer_distance 200
set root_gate_offset_x 12.0
set root_gate_offset_y 15.12
set delay_buffer sg13g2_buf_4
set delay_step_ns 0.1
set max_delay_steps 40
set part_insertion build/zfb_part/abstract/insertion_slow.txt

# Repair after the tree
set hold_margin 0.04
set setup_margin 0.0
# Extraction gave up to 45% more load than global route's estimate on long
# nets (a 1.1 mm Metal2/Metal3 net: 305 fF extracted), so long wires are
# buffered and slew and load are repaired with that much in hand.
set slew_margin 30
set cap_margin 45
set max_wire_length 500

# Global routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The top routes only in the spine and the channels, where the window buses and
# the broadcast fan out to every partition, so it keeps more of each layer.
set top_layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set channel_layer_adjustments {Metal2 0.05 Metal4 0.0}
set antenna_iterations 5
set antenna_margin 30
# Rounds of diode repair and rerouting after detailed routing
set antenna_route_rounds 3

# Filler, no decaps
# Decap cells break M1.b next to the router's Metal1, so only plain fill is used.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set route_threads 8
set route_end_iteration 64

# Stream out
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds {}
foreach master $sram_masters {
  lappend sram_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$master.gds
}

# Reports
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      puts [format "%s: %s %s wns %.3f tns %.3f" $stage $corner $check [expr {min(0.0, $worst * 1e9)}] [expr {$total * 1e9}]]
      puts [format "%s: %s %s worst slack %.3f" $stage $corner $check [expr {$worst * 1e9}]]
    }
  }
}
