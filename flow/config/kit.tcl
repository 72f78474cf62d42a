# IHP SG13G2 views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Technology and cells, as sign-off reads them
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Memories
set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $sram_dir/lef/$master.lef
}

# Liberty by corner
set corners {slow fast typ}
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
foreach corner $corners {
  set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  set sram_libs($corner) {}
  foreach master $sram_masters {
    lappend sram_libs($corner) $sram_dir/lib/${master}_[dict get $sram_corner $corner].lib
  }
}

# Cells kept out of mapping and repair
# The clock gate stays where the RTL instantiates it. The scan flops and the
# lockup latch are added by the scan stage only.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth_dont_use [concat $dont_use {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}]

# Tie, buffer and diode cells
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_driver sg13g2_buf_4
set antenna_diode sg13g2_antennanp

# The cells' Liberty allows a fanout of 8 on every net (default_max_fanout)
set max_fanout 8

# Sites and tracks
set site CoreSite
set row_height 3.78
set site_width 0.48
