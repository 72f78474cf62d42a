# Workload power against the idle and one-window targets

set out $::env(OUT)
set sta $::env(STA)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $out
set failed 0

# Run one sta session for each workload
set figures {}
foreach entry $::env(WORKLOADS) {
  lassign [split $entry =] workload vcd
  if {![file readable $vcd] || [file size $vcd] == 0} {
    puts "power: $workload has no activity file $vcd"
    incr failed
    continue
  }
  puts "power: $workload running, log in $out/$workload.log"
  set start [clock seconds]

  # Rename the identifier codes that read_vcd takes for time stamps
  set renamed $out/$workload.vcd
  if {[catch {exec $python checks/sta/vcd_ids.py $vcd $renamed 2>@1} message]} {
    puts "power: $workload activity file could not be rewritten: $message"
    incr failed
    continue
  }
  puts $message
  set code [catch {exec env WORKLOAD=$workload VCD=$renamed {*}$sta checks/sta/power_session.tcl > $out/$workload.log 2>@1}]
  file delete $renamed
  set handle [open $out/$workload.log]
  set log [read $handle]
  close $handle
  foreach line [split $log "\n"] {
    if {[string match "power: *" $line] || [string match "Error*" $line]} {
      puts $line
    }
  }
  puts "power: $workload took [expr {[clock seconds] - $start}] s"
  if {$code} {
    puts "power: $workload FAILED, see $out/$workload.log"
    incr failed
    continue
  }
  set handle [open $out/$workload/figures.txt]
  lassign [read $handle] name annotated standard memory total
  close $handle
  dict set figures $workload [list $annotated $standard $memory $total]
}

# Write the figures
set table [open $out/power.csv w]
puts $table "workload,annotated_pct,stdcell_mw,sram_mw,total_mw"
dict for {workload values} $figures {
  lassign $values annotated standard memory total
  puts $table [format "%s,%.1f,%.3f,%.3f,%.3f" $workload [expr {100 * $annotated}] $standard $memory $total]
}

# Compare each ratio with its target
# The idle SRAM bound is strict (under 5%), the two others allow equality.
set targets {
  idle_stdcell       idle       1 15.0 le
  one_window_stdcell one_window 1 40.0 le
  idle_sram          idle       2 5.0  lt
}
puts $table ""
puts $table "ratio,workload,full_load,ratio_pct,limit_pct,result"
foreach {ratio workload index limit relation} $targets {
  if {![dict exists $figures workload] || ![dict exists $figures $workload]} {
    puts "power: $ratio not computed, a workload is missing"
    puts $table "$ratio,,,,$limit,NOT RUN"
    incr failed
    continue
  }
  set part [lindex [dict get $figures $workload] $index]
  set full [lindex [dict get $figures workload] $index]
  if {$full <= 0.0} {
    puts "power: $ratio not computed, full load draws no power"
    incr failed
    continue
  }
  set percent [expr {100.0 * $part / $full}]
  set met [expr {$relation eq "le" ? $percent <= $limit : $percent < $limit}]
  set result [expr {$met ? "PASS" : "FAIL"}]
  if {!$met} {
    incr failed
  }
  puts $table [format "%s,%.3f,%.3f,%.2f,%.1f,%s" $ratio $part $full $percent $limit $result]
  puts [format "power: %-18s %8.3f of %8.3f mW = %6.2f%% (limit %s %.1f%%) %s" $ratio $part $full $percent \
    [expr {$relation eq "le" ? "<=" : "<"}] $limit $result]
}
close $table
puts "power: wrote $out/power.csv"

if {$failed} {
  puts "power: FAIL, $failed problems"
  exit 1
}
puts "power: PASS"
