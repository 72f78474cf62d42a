# Power of one workload at the typical corner

source checks/sta/design.tcl
set workload $::env(WORKLOAD)
set vcd $::env(VCD)
set out $::env(OUT)/$workload
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*]
puts "power: $workload from $vcd"

# Read, link and annotate the design in its functional mode
read_design flat typ
check_parasitics $out $::env(UNANNOTATED_LIMIT)
read_mode func

# Read the activity
# The core clock must run at the SDC's period, so a VCD taken at another rate
# would scale every figure.
require $vcd
lassign [captured {read_vcd -scope $::env(SCOPE) $vcd}] result text
if {[regexp -line {clock clk vcd period (\S+) differs from SDC clock period (\S+)} $text -> vcd_period sdc_period]} {
  if {abs($vcd_period - $sdc_period) > 0.01 * $sdc_period} {
    error "power: clk runs at $vcd_period ns in $vcd, not at $sdc_period ns"
  }
}

# Count the annotated pins
lassign [captured {report_activity_annotation}] result text
set total 0
set unannotated ""
foreach line [split $text "\n"] {
  if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
    incr total $count
    if {$origin eq "unannotated"} {
      set unannotated $count
    }
  }
}
if {$total == 0 || $unannotated eq ""} {
  error "power: no pin counts in the activity annotation report"
}
set annotated [expr {1.0 - double($unannotated) / $total}]
puts [format "power: %s annotates %.1f%% of %d pins (least %.1f%%)" $workload [expr {100 * $annotated}] $total [expr {100 * $::env(MIN_ANNOTATED)}]]
if {$annotated < $::env(MIN_ANNOTATED)} {
  error [format "power: %s annotates only %.1f%% of the pins" $workload [expr {100 * $annotated}]]
}

# Split the power between the memories and the standard cells
report_power -digits 4 > $out/power.rpt
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage design
set memory 0.0
set memories 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set memory [expr {$memory + [lindex [sta::instance_power $cell $scene] 3]}]
  incr memories
}
if {$memories != 16} {
  error "power: $memories memories found, not 16"
}
set standard [expr {$design - $memory}]
set figures [open $out/figures.txt w]
puts $figures [format "%s %.6f %.6f %.6f %.6f" $workload $annotated [expr {$standard * 1e3}] [expr {$memory * 1e3}] [expr {$design * 1e3}]]
close $figures
puts [format "power: %s standard cells %.3f mW, memories %.3f mW, total %.3f mW" $workload [expr {$standard * 1e3}] [expr {$memory * 1e3}] [expr {$design * 1e3}]]
