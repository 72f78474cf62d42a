# Cassowary-ZFB partition constraints

# Mode
if {[info exists ::sdc_mode]} {
  set zfb_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set zfb_mode $::env(SIGNOFF_MODE)
} else {
  set zfb_mode func
}
if {$zfb_mode ni {func shift mbist}} {
  error "zfb_part.sdc: unknown mode $zfb_mode"
}

# clk
if {$zfb_mode eq "shift"} {
  set zfb_clk_period 50.0
} else {
  set zfb_clk_period 8.695
}
create_clock -name clk -period $zfb_clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test mode and scan enable
# Both are low in functional and BIST operation and high in shift. The
# implementation flow sets ::test_ports_free to leave them unheld, because
# repair skips constant nets and the shift paths need repair as well.
set zfb_test_free [expr {[info exists ::test_ports_free] && $::test_ports_free}]
if {!$zfb_test_free} {
  set zfb_test_value [expr {$zfb_mode eq "shift" ? 1 : 0}]
  # test_mode is low in operation and high in shift, where it blocks the memories' own enables
  set_case_analysis $zfb_test_value [get_ports test_mode]
  # scan_en is low in operation and high in shift, where every flop takes its scan input
  set_case_analysis $zfb_test_value [get_ports scan_en]
}

# Drive and load
# Timing views are written without the driving cell, because write_timing_model
# would count it into every arc and the top adds its own driver.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets from the top
# The top launches every input from a flop near the spine and captures every
# output in a flop, up to about 1.5 mm away for the broadcast. Its share is
# clock-to-output or setup plus buffered wire, about 2 ns at slow, so each side
# gets 4.0 ns and the partition keeps 4.7 ns for its first and last stage.
source /opt/signoff/sdc.tcl
set zfb_outside [at_mean_arrival clk]

# window bus and broadcast
set_input_delay {*}$zfb_outside -max 4.0 [get_ports {win_* bc_*}]
set_input_delay {*}$zfb_outside -min 0.0 [get_ports {win_* bc_*}]

# memory BIST
set_input_delay {*}$zfb_outside -max 4.0 [get_ports {bist_en bist_cmd*}]
set_input_delay {*}$zfb_outside -min 0.0 [get_ports {bist_en bist_cmd*}]
set_output_delay {*}$zfb_outside -max 4.0 [get_ports {bist_fail* bist_done}]
set_output_delay {*}$zfb_outside -min 0.0 [get_ports {bist_fail* bist_done}]

# reset, released by the top's synchronizer on clk
set_input_delay {*}$zfb_outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$zfb_outside -min 0.0 [get_ports rst_n]

# output lane
set_output_delay {*}$zfb_outside -max 4.0 [get_ports out_*]
set_output_delay {*}$zfb_outside -min 0.0 [get_ports out_*]

# scan chains
# In the flow the test ports get the whole period, since both settle long
# before the clock edge that uses them.
if {$zfb_test_free} {
  set_input_delay {*}$zfb_outside 0.0 [get_ports {test_mode scan_en}]
}
set_input_delay {*}$zfb_outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$zfb_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$zfb_outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$zfb_outside -min 0.0 [get_ports scan_out*]
