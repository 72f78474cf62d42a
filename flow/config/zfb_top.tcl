# Top-level settings

set design zfb_top
set threads 4

# Synthesis
# The partition's sources are parsed for its ports only, since it stays a black box.
set rtl_files [concat rtl/zfb_pkg.sv rtl/zfb_top.sv [lsort [glob rtl/top_*.sv]] rtl/zfb_clock_gate.sv rtl/zfb_sync.sv \
  rtl/zfb_part.sv [lsort [glob rtl/part_*.sv rtl/zfb_sram_*.sv]]]
set black_boxes {zfb_part}
set clock_period_ps 8695

# Partition views
set block_lefs {build/zfb_part/abstract/zfb_part.lef}
foreach corner {slow fast typ} {
  set block_libs($corner) [list build/zfb_part/abstract/zfb_part_$corner.lib]
}
# The routed partition's netlist and extraction, which the ECO rounds link
# into a flat top to find the flat port budgets' reference (flow/eco.tcl)
set part_netlist build/zfb_part/6_final.v
set part_spef build/zfb_part/6_final.spef

# Floorplan
# Sizes are derived in doc/flow.rst. Every figure is a whole number of sites
# (0.48 um) across and rows (3.78 um) high.
set part_width 1597.44
set part_height 1065.96
set channel_width 60.00
set spine_height 400.68
set margin_x 28.80
set margin_y 37.80
set core_inset_x 3.84
set core_inset_y 3.78
set part_halo 4.0
set part_master zfb_part
set part_places {
  u_part0 {north west R0}
  u_part1 {north east MY}
  u_part2 {south west MX}
  u_part3 {south east R180}
}
set macro_orientation {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
set west_pins {cin_*}
set east_pins {out_*}
set south_pins {mclk mrst_n reg_* tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}
set edge_pin_pitch 0.84
set south_pin_pitch 0.96

# Power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 20.0
set top_strap_width 10.0
set top_strap_pitch 50.0
set edge_rail_width 12.0
set taps_per_rail 3
set rail_via_columns 2

# Scan
set scan_chains {16 17 18 19 20 21 22}
set part_scan_record build/zfb_part/scan_chains.txt

# Placement and routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set clock_ports {clk mclk tck}
set place_density 0.50
set spine_layer_adjustments {Metal3 0.15 Metal5 0.05}

# Clock tree
# The partitions' flops are clocked this much ahead of the top's. Timed flat,
# paths into a partition had 0.3 ns less hold than on its timing views, and
# paths out of it the least setup, while paths into it had 1.8 ns of setup.
set partition_clock_lead 0.25
# Leaf buffers drive at most eight flops within 60 um. The tree builder's own
# choice, sg13g2_buf_16, took three times the area among the coefficient
# store's flops, where detailed routing crowded.
set top_cts_sink_buffer sg13g2_buf_4
