# Power of one workload at the typical corner

source checks/sta/design.tcl
set workload $::env(WORKLOAD)
set vcd $::env(VCD)
set out $::env(OUT)/$workload
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*]
puts "power: $workload from $vcd"
set figures [open $out/figures.txt w]

# Print a figure and keep it for the ratios
proc figure {name value} {
  puts "power: figure $::workload $name $value"
  puts $::figures "$name $value"
}

proc milliwatts {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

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
figure clk_period_ns [get_property [get_clocks clk] period]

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
figure pins $total
figure annotated_pct [format %.2f [expr {100 * $annotated}]]
if {$annotated < $::env(MIN_ANNOTATED)} {
  error [format "power: %s annotates only %.1f%% of the pins" $workload [expr {100 * $annotated}]]
}

# Read the groups of the design's report
# Every row must be there with its four columns, so a changed report format
# stops the session instead of leaving a figure out.
report_power -digits 6 > $out/power.rpt
set handle [open $out/power.rpt]
set report [read $handle]
close $handle
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $report -> internal switching leakage sum]} {
    error "power: no $group row in $out/power.rpt"
  }
  dict set groups $group [list $internal $switching $leakage $sum]
}

# Sum every leaf cell by partition, and the memories apart
set scene [sta::cmd_scene]
set parts_power [dict create top {0 0 0 0}]
set memory_power {0 0 0 0}
set memories 0
foreach part $parts {
  dict set parts_power $part {0 0 0 0}
  dict set parts_memory $part 0.0
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  if {![dict exists $parts_power $owner]} {
    set owner top
  }
  set values [sta::instance_power $cell $scene]
  dict set parts_power $owner [lmap sum [dict get $parts_power $owner] value $values {expr {$sum + $value}}]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    set memory_power [lmap sum $memory_power value $values {expr {$sum + $value}}]
    incr memories
    if {$owner ne "top"} {
      dict set parts_memory $owner [expr {[dict get $parts_memory $owner] + [lindex $values 3]}]
    }
  }
}
if {$memories != 16} {
  error "power: $memories memories found, not 16"
}

# Check the sums against the report
# The leaf sum must give the design's total, and the memories must be the
# whole macro group, or a figure below would count a cell twice or not at all.
set design [lindex [dict get $groups Total] 3]
set leaves 0.0
dict for {owner values} $parts_power {
  set leaves [expr {$leaves + [lindex $values 3]}]
}
foreach {what sum reference} [list "leaf cells" $leaves $design "memories" [lindex $memory_power 3] [lindex [dict get $groups Macro] 3]] {
  if {abs($sum - $reference) > 1e-3 * abs($reference) + 1e-9} {
    error [format "power: %s sum to %.6g W against %.6g W in the report" $what $sum $reference]
  }
}

# Print the figures
lassign [dict get $groups Total] internal switching leakage sum
figure total_mw [milliwatts $sum]
figure internal_mw [milliwatts $internal]
figure switching_mw [milliwatts $switching]
figure leakage_mw [milliwatts $leakage]
set names {internal switching leakage}
foreach kind $names index {0 1 2} {
  set value [expr {[lindex [dict get $groups Total] $index] - [lindex $memory_power $index]}]
  figure stdcell_${kind}_mw [milliwatts $value]
}
figure stdcell_mw [milliwatts [expr {$sum - [lindex $memory_power 3]}]]
foreach group {Sequential Combinational Clock} {
  set key [string tolower $group]
  foreach kind $names value [lrange [dict get $groups $group] 0 2] {
    figure ${key}_${kind}_mw [milliwatts $value]
  }
  figure ${key}_mw [milliwatts [lindex [dict get $groups $group] 3]]
}
figure sram_count $memories
foreach kind $names value [lrange $memory_power 0 2] {
  figure sram_${kind}_mw [milliwatts $value]
}
figure sram_mw [milliwatts [lindex $memory_power 3]]
foreach owner [concat $parts top] {
  figure ${owner}_mw [milliwatts [lindex [dict get $parts_power $owner] 3]]
  if {$owner ne "top"} {
    figure ${owner}_sram_mw [milliwatts [dict get $parts_memory $owner]]
  }
}
close $figures
puts [format "power: %s standard cells %.3f mW, memories %.3f mW, total %.3f mW" $workload \
  [expr {($sum - [lindex $memory_power 3]) * 1e3}] [expr {[lindex $memory_power 3] * 1e3}] [expr {$sum * 1e3}]]
