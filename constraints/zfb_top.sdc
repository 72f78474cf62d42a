# Cassowary-ZFB top-level constraints

# Mode
if {[info exists ::sdc_mode]} {
  set zfb_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set zfb_mode $::env(SIGNOFF_MODE)
} else {
  set zfb_mode func
}
if {$zfb_mode ni {func shift mbist}} {
  error "zfb_top.sdc: unknown mode $zfb_mode"
}
set zfb_shift [expr {$zfb_mode eq "shift"}]

# Clocks
# In shift the tester drives clk, mclk and tck from one source at 20 MHz, in
# phase, so the three clocks are timed together there (see Crossings).
set zfb_period(clk) [expr {$zfb_shift ? 50.0 : 8.695}]
set zfb_period(mclk) [expr {$zfb_shift ? 50.0 : 20.0}]
set zfb_period(tck) 50.0
foreach zfb_clock {clk mclk tck} {
  create_clock -name $zfb_clock -period $zfb_period($zfb_clock) [get_ports $zfb_clock]
  set_clock_uncertainty -setup 0.26 [get_clocks $zfb_clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $zfb_clock]
}

# Test mode and scan enable
# Both are low in functional and BIST operation. Shift holds both high, so
# every flop takes its scan input, every clock gate is open and the reset
# synchronizers are bypassed. The implementation flow sets ::test_ports_free to
# leave them unheld, because repair skips constant nets and the shift paths
# need repair as well.
set zfb_test_free [expr {[info exists ::test_ports_free] && $::test_ports_free}]
if {!$zfb_test_free} {
  # test_mode is low in operation and high in shift, where it opens every clock gate
  set_case_analysis $zfb_shift [get_ports test_mode]
  # scan_en is low in operation and high in shift, where every flop takes its scan input
  set_case_analysis $zfb_shift [get_ports scan_en]
}

# Resets in shift
# The tester holds every reset released while it shifts. With the reset
# synchronizers bypassed, a reset port would otherwise reach every register
# with no clock to time it against.
if {$zfb_shift && !$zfb_test_free} {
  # every reset is released for the whole of shift
  set_case_analysis 1 [get_ports {rst_n mrst_n trst_n}]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set zfb_clk_outside [at_mean_arrival clk]
set zfb_mclk_outside [at_mean_arrival mclk]
set zfb_tck_outside [at_mean_arrival tck]

# coarse input
set_input_delay {*}$zfb_clk_outside -max 3.9 [get_ports cin_*]
set_input_delay {*}$zfb_clk_outside -min 0.0 [get_ports cin_*]

# output lanes
set_output_delay {*}$zfb_clk_outside -max 4.3 [get_ports out_*]
set_output_delay {*}$zfb_clk_outside -min 0.0 [get_ports out_*]

# register port
set_input_delay {*}$zfb_mclk_outside -max 9.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$zfb_mclk_outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$zfb_mclk_outside -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$zfb_mclk_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# TAP
# The board's JTAG chain and pads get 15 ns, 30% of the tck period, each way.
# The TAP logic needs far less than the rest, and tdo leaves on the falling
# edge, so its path from the block is half a period long.
set_input_delay {*}$zfb_tck_outside -max 15.0 [get_ports {tms tdi}]
set_input_delay {*}$zfb_tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$zfb_tck_outside -max 15.0 [get_ports tdo]
set_output_delay {*}$zfb_tck_outside -min 0.0 [get_ports tdo]

# scan chains
# Every chain starts and ends on a clk register. The tester gets 3 ns each way,
# which the functional modes time as well, since scan_out is a register output.
set_input_delay {*}$zfb_clk_outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$zfb_clk_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$zfb_clk_outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$zfb_clk_outside -min 0.0 [get_ports scan_out*]
# In the flow the test ports get the whole period, since both settle long
# before the clock edge that uses them.
if {$zfb_test_free} {
  set_input_delay {*}$zfb_clk_outside 0.0 [get_ports {test_mode scan_en}]
  # test_mode is static in every mode and sign-off holds it by case analysis.
  # The flow leaves it free only so that its net is buffered, so its paths into
  # the mclk and tck domains, through the reset bypasses, are not timed.
  set_false_path -from [get_ports test_mode] -to [get_clocks {mclk tck}]
}

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain, so its port gets a bound of one period of that domain in
# place of a budget, and no hold check. With test_mode free the bypass reaches
# the registers directly, so the flow gives each reset an arrival at its clock
# port. A reference pin would add the tree's latency, which the bound ignores.
if {$zfb_test_free} {
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_input_delay -clock mclk 0.0 [get_ports mrst_n]
  set_input_delay -clock tck 0.0 [get_ports trst_n]
}
# rst_n is released through its synchronizer on clk, so one clk period bounds it
set_max_delay -ignore_clock_latency $zfb_period(clk) -from [get_ports rst_n]
# rst_n is asserted asynchronously, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# mrst_n is released through its synchronizer on mclk, so one mclk period bounds it
set_max_delay -ignore_clock_latency $zfb_period(mclk) -from [get_ports mrst_n]
# mrst_n is asserted asynchronously, so it has no hold check
set_false_path -hold -from [get_ports mrst_n]
# trst_n is released through its synchronizer on tck, so one tck period bounds it
set_max_delay -ignore_clock_latency $zfb_period(tck) -from [get_ports trst_n]
# trst_n is asserted asynchronously, so it has no hold check
set_false_path -hold -from [get_ports trst_n]

# Crossings
# In func and mbist the three clocks are unrelated, so each crossing is bounded
# by a maximum delay and has no hold check. In shift the tester drives them from
# one source in phase, which the chains' lockup latches rely on, so the paths
# into scan inputs are timed there as synchronous ones, with setup and hold.
# Shift keeps the bounds on the functional data inputs alone. scan_en selects
# every flop's scan input there, so a hold check on D would only measure the
# skew between the trees (-1.17 ns from mclk into clk on release 1.2, fast).

# Pick the capture side of each clock's crossings
foreach zfb_clock {clk mclk tck} {
  if {$zfb_shift} {
    set zfb_capture($zfb_clock) [get_pins -of_objects [all_registers -edge_triggered -clock $zfb_clock] -filter "lib_pin_name == D"]
  } else {
    set zfb_capture($zfb_clock) [get_clocks $zfb_clock]
  }
}

# Crossings between clk and mclk
# Enables, starts and status bits cross through two-flop synchronizers, and
# register data through a request and acknowledge handshake that holds it stable.
# mclk to clk: synchronizer inputs and held data, bounded by one clk period
set_max_delay -ignore_clock_latency $zfb_period(clk) -from [get_clocks mclk] -to $zfb_capture(clk)
# mclk to clk: unrelated clocks, or a deselected input in shift, so no hold check
set_false_path -hold -from [get_clocks mclk] -to $zfb_capture(clk)
# clk to mclk: synchronizer inputs and held data, bounded by one clk period
set_max_delay -ignore_clock_latency $zfb_period(clk) -from [get_clocks clk] -to $zfb_capture(mclk)
# clk to mclk: unrelated clocks, or a deselected input in shift, so no hold check
set_false_path -hold -from [get_clocks clk] -to $zfb_capture(mclk)

# Crossings between clk and tck
# The BIST request crosses into clk and its done and busy flags into tck, each
# through a two-flop synchronizer, and the fail flags are stable once done is seen.
# tck to clk: the request synchronizer, bounded by one clk period
set_max_delay -ignore_clock_latency $zfb_period(clk) -from [get_clocks tck] -to $zfb_capture(clk)
# tck to clk: unrelated clocks, or a deselected input in shift, so no hold check
set_false_path -hold -from [get_clocks tck] -to $zfb_capture(clk)
# clk to tck: flag synchronizers and stable fail flags, bounded by one clk period
set_max_delay -ignore_clock_latency $zfb_period(clk) -from [get_clocks clk] -to $zfb_capture(tck)
# clk to tck: unrelated clocks, or a deselected input in shift, so no hold check
set_false_path -hold -from [get_clocks clk] -to $zfb_capture(tck)
