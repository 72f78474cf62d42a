# Flat timing of zfb_top

source checks/sta/design.tcl
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*]
puts "flat: $view view, $mode mode, $corner corner"

if {$view ni {flat abstract}} {
  error "flat: unknown view $view"
}
if {$corner ni {slow fast}} {
  error "flat: corner $corner has no timing run, only slow and fast"
}

# Read, link and annotate the design
read_design $view $corner
check_parasitics $out $::env(UNANNOTATED_LIMIT)
read_mode $mode

# Stop on unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $out/check_setup.txt
set handle [open $out/check_setup.txt]
set text [string trim [read $handle]]
close $handle
if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
  error "flat: $count unconstrained endpoints, see $out/check_setup.txt"
}
if {$text ne ""} {
  error "flat: check_setup reports problems, see $out/check_setup.txt"
}
puts "flat: every endpoint is constrained"

# Collect the path groups
set part_inputs {}
set part_outputs {}
foreach pin [get_pins -of_objects [get_cells $parts]] {
  set direction [get_property $pin direction]
  set name [get_property $pin lib_pin_name]
  if {$name in {clk VDD VSS}} {
    continue
  }
  if {$direction eq "input"} {
    lappend part_inputs $pin
  } elseif {$direction eq "output"} {
    lappend part_outputs $pin
  }
}
set gate_enables {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" u_clock_ctrl*] {
  lappend gate_enables [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
}
if {![llength $part_inputs] || ![llength $part_outputs]} {
  error "flat: no partition pins found"
}
if {[llength $gate_enables] != 10} {
  error "flat: [llength $gate_enables] root clock gates found, not 10"
}
set groups [list \
  all {} \
  top_to_part [list -through $part_inputs] \
  part_to_top [list -through $part_outputs] \
  clock_gates [list -to $gate_enables]]
puts "flat: [llength $part_inputs] partition inputs, [llength $part_outputs] outputs, [llength $gate_enables] root clock gates"

# Report each group and check
set summary [open $out/summary.csv w]
puts $summary "view,mode,corner,group,check,worst_ns,tns_ns,violators"
foreach {group filter} $groups {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 5 -sort_by_slack]
    set worst ""
    if {[llength $ends]} {
      set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
      set ends [lrange $ends 0 4]
      set worst [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    set options {-format full_clock_expanded -fields {slew cap fanout}}
    sta::redirect_file_begin $out/${group}_$check.rpt
    sta::parse_report_path_options report options full 0
    sta::report_path_ends $ends
    sta::redirect_file_end

    set total 0.0
    set violators 0
    foreach path_end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1000000 -slack_max 0.0] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$slack < 0.0} {
        set total [expr {$total + $slack}]
        incr violators
      }
    }
    set line [format "%s,%s,%s,%s,%s,%s,%.3f,%d" $view $mode $corner $group $check $worst $total $violators]
    puts $summary $line
    puts [format "flat: %-11s %-5s worst %8s ns  tns %9.3f ns  violators %d" $group $check [expr {$worst eq "" ? "none" : $worst}] $total $violators]
  }
}
close $summary
puts "flat: wrote $out/summary.csv"
