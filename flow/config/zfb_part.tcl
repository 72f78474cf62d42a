# Partition settings

set design zfb_part
set threads 8

# Synthesis
set rtl_files [concat rtl/zfb_pkg.sv rtl/zfb_part.sv [lsort [glob rtl/part_*.sv rtl/zfb_sram_*.sv]]]
set black_boxes {}
set clock_period_ps 8695

# Hardened blocks, none below the partition
set block_lefs {}
foreach corner {slow fast typ} {
  set block_libs($corner) {}
}

# Floorplan
# The outline comes from the first scan-inserted synthesis (doc/flow.rst).
set core_width 1587.84
set core_height 1058.40
set margin_x 4.80
set margin_y 3.78
set macro_halo 40.0
set pin_layer Metal2
set pin_pitch 1.44
set history_master RM_IHPSG13_2P_256x16_c2_bm_bist
set turn_master RM_IHPSG13_2P_512x32_c2_bm_bist
set input_pins {win_* bc_*}
set output_pins {out_* bist_* test_mode scan_* rst_n}
set macro_orientation [list $history_master R0 $turn_master MX]

# Power grid
set rail_width 0.44
set core_strap_width 1.8
set strap_width 2.2
set strap_pitch [expr {14 * $row_height}]
set pin_strap_width 6.0
set pin_strap_pitch 50.0
set pin_strap_count 31
set macro_strap_pitch 20.0

# Scan
set scan_chains {0 1 2 3}

# Placement and routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set clock_ports {clk}
set place_density 0.60
