# Synthesis

yosys -import

source flow/config/kit.tcl
source flow/config/$::env(LEVEL).tcl
set out $::env(OUT)
file mkdir $out

# Read cells and memories as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}

# Elaborate the RTL
set slang_args [list --top $design --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
  lappend slang_args -G TAPS=$::env(TAPS)
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Map arrays to flops
# read_slang turns unpacked arrays and case tables into memories. Map them
# before the memory passes, which would widen them or fold their registers into
# read ports, so that each flop keeps the name of its RTL word.
yosys proc
memory_collect
memory_map

# Hold flops apart until mapping
# A merged flop loses its RTL name, and the RTL equivalence check cannot pair it
# again. Flops that the RTL marks keep are left as they are.
setattr -set hold_apart 1 {t:$*dff*} {a:keep} %d
setattr -set keep 1 a:hold_apart

# Run generic synthesis
synth -top $design -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full

# Map carry chains to Kogge-Stone adders
# The default Brent-Kung chains left the twiddle multipliers 1.7 ns slower at the
# slow corner, for 5% less cell area.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design -flatten -run fine:check
chformal -remove
opt -purge

# Release the held flops and drop the unused ones
setattr -unset keep a:hold_apart
opt_clean

# Name every flop after its output before mapping
splitnets
yosys rename -wire t:*DFF*

# Map flops and latches
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load 0.01"
close $handle
abc -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $clock_period_ps \
  -script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Drop parameters from black-box instances, which OpenROAD can't read
foreach module $black_boxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach parameter [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
    if {![string match "*parameter*" $parameter]} {
      setparam -unset $parameter t:$module
    }
  }
}

# Report and write
tee -o $out/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $cell_lib(slow) $sram_libs(slow)] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Count cells, leaving out the mapper's buffers
proc count {selection} {
  global stat_args
  set json [tee -q -s result.string stat -json {*}$stat_args {*}$selection]
  set cells 0
  set area 0
  regexp {"num_cells":\s+(\d+)} $json -> cells
  regexp {"area":\s+([\d.]+)} $json -> area
  return [list $cells [format %.0f $area]]
}
lassign [count {t:sg13g2_*}] cells
lassign [count {t:sg13g2_* t:sg13g2_buf_* %d}] logic_cells logic_area
lassign [count {t:sg13g2_df*}] registers
lassign [count {t:RM_*}] macros macro_area
set handle [open $out/synth_counts.txt w]
puts $handle "cells $cells logic_cells $logic_cells registers $registers logic_area $logic_area macros $macros macro_area $macro_area"
close $handle
puts "synth: $cells cells, $logic_cells without buffers, $registers registers, $logic_area um2 without buffers"
