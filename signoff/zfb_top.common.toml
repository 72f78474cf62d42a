# zfb_top sign-off settings shared by the release and its ECOs

# The hardened partition, placed four times
[[macro]]
name = "zfb_part"
lef = "build/zfb_part/abstract/zfb_part.lef"
gds = "build/zfb_part/6_final.gds"
lib = { slow = "build/zfb_part/abstract/zfb_part_slow.lib", typical = "build/zfb_part/abstract/zfb_part_typ.lib", fast = "build/zfb_part/abstract/zfb_part_fast.lib" }

# Modes
# The SDC takes its mode from sdc_mode. Shift holds test_mode and scan_en high
# and runs every clock at 20 MHz, func and mbist hold both low.
[[mode]]
name = "func"
sdc = ["constraints/zfb_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfb_top.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/zfb_top.sdc"]
vars = { sdc_mode = "mbist" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the top's own chains are inserted and stitched after synthesis, so the RTL ties the top chains' outputs low"

# Scan ports: the tester's budget at the pins, 3 ns each way
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

# TAP ports: the board's JTAG chain and pads take 30% of the tck period each way
[[timing.port]]
name = "tdi"
input_ns = [0.0, 15.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 15.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 15.0]

# Functional ports keep their budgets in shift, where every clock runs at 20 MHz
[[timing.port]]
name = "cin_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock's flops to another's"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[26]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines bits 31 to 16 but ID, and these are the zero bits of its block code 0x5A46"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits above 15"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_window[*].u_sequencer.running", "g_window[0].u_sequencer.locked", "bist_busy"]
to = ["u_regs.*"]
reason = "the window run states, the framer lock and the BIST busy flag are clk levels that STATUS reads through two-flop synchronizers in mclk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "bist_done"]
to = ["u_tap.*"]
reason = "BIST busy and done are clk levels that MBIST_STATUS reads through two-flop synchronizers in tck"

[[crossing]]
scheme = "synchroniser"
from = ["bist_request"]
to = ["u_mbist.*"]
reason = "the MBIST_START request is a tck level that changes only in Update-DR, and the BIST controller acts on its rising edge after a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_window[*].u_sequencer.enable_request"]
to = ["g_window[*].u_sequencer.*"]
reason = "each CTRL enable bit is an mclk level, and its sequencer reads it only through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["request", "answer"]
reason = "request and answer are the two levels of the four-phase handshake to the clk registers, and each side changes its own level only after it has seen the other one through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.*"]
reason = "rst_n is asserted asynchronously and released through its own two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_manage_reset.*"]
reason = "mrst_n is asserted asynchronously and released through its own two-flop synchronizer in mclk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_test_reset.*"]
reason = "trst_n is asserted asynchronously and released through its own two-flop synchronizer in tck"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_addr", "held_wdata"]
reason = "the held direction, address and data stop following the port on the mclk edge that raises request and stay put until the answer has been seen, and the clk side loads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["answer_data"]
reason = "answer_data is loaded on the clk edge that raises answer and holds until the next request, and reg_rdata takes it only on the synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["bist_flags"]
reason = "the fail flags are loaded four clk cycles before done rises and hold until the next run, which clears done first, and Capture-DR of MBIST_STATUS passes them only while the synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["g_window[*].u_sequencer.start_request"]
reason = "a START write is refused while its CTRL enable is set and waits while the window runs, and the sequencer loads the start only on the way from off to starting, which needs the synchronized enable. A START write follows the enable clear by at least two mclk cycles (40 ns), while the synchronized enable falls within 26 ns (the crossing's maximum delay and two clk cycles)"

# Supply taps
# Three TopMetal2 taps per rail on each of the north and south edges, where the
# chip's core ring feeds the block, on the outermost straps that cross the die.
# The points are the ones that flow/taps.tcl writes to
# build/zfb_top/power_sources.toml, and make's signoff target compares the two.
# Power and IR are judged at full load: the window covers only the sustained
# four-window traffic of the workload run, whose bounds the bench prints.
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"
sources.VDD = [["TopMetal2", 552.08, 15.78], ["TopMetal2", 1656.24, 15.78], ["TopMetal2", 2760.40, 15.78], ["TopMetal2", 552.08, 2575.30], ["TopMetal2", 1656.24, 2575.30], ["TopMetal2", 2760.40, 2575.30]]
sources.VSS = [["TopMetal2", 552.08, 50.30], ["TopMetal2", 1656.24, 50.30], ["TopMetal2", 2760.40, 50.30], ["TopMetal2", 552.08, 2600.30], ["TopMetal2", 1656.24, 2600.30], ["TopMetal2", 2760.40, 2600.30]]
