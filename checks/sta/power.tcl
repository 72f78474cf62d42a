# Workload power against the idle and one-window targets

set out $::env(OUT)
set sta $::env(STA)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $out
set failed 0

# Find the first and last time stamp of a VCD, in ns
# The last change block of a gate-level dump can be megabytes long, so the
# tail is read in growing pieces until it holds a time stamp.
proc vcd_window {path} {
  set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
  set handle [open $path]
  set header ""
  set first ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^#(\d+)\s*$} $line -> first]} {
      break
    }
    if {![string match "#*" $line]} {
      append header "$line "
    }
  }
  if {$first eq ""} {
    close $handle
    error "no time stamp in $path"
  }
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> scale unit]} {
    close $handle
    error "no \$timescale in $path"
  }
  set size [file size $path]
  set last ""
  for {set piece 1000000} {$last eq ""} {set piece [expr {4 * $piece}]} {
    seek $handle [expr {max(0, $size - $piece)}]
    set stamps [regexp -all -inline -line {^#(\d+)\s*$} [read $handle]]
    if {[llength $stamps]} {
      set last [lindex $stamps end]
    } elseif {$piece >= $size} {
      break
    }
  }
  close $handle
  if {$last eq ""} {
    error "no last time stamp in $path"
  }
  set factor [expr {$scale * [dict get $units $unit]}]
  return [list [expr {$first * $factor}] [expr {$last * $factor}]]
}

# Read the full-load window that the bench printed in the dump's own log
proc load_window {log} {
  if {![file readable $log]} {
    error "no log $log beside the dump"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set window {}
  foreach name {load_from_ns load_to_ns} {
    set values [regexp -all -inline -line "^FIGURE $name (\\d+)\\s*\$" $text]
    if {[llength $values] != 2} {
      error "[expr {[llength $values] / 2}] lines 'FIGURE $name' in $log, expected one"
    }
    lappend window [lindex $values 1]
  }
  return $window
}

# Name the inputs
foreach {name variable} {top_netlist TOP_NETLIST top_spef TOP_SPEF part_netlist PART_NETLIST part_spef PART_SPEF} {
  puts "power: input $name $::env($variable)"
}

# Run one sta session for each workload
set figures {}
foreach entry $::env(WORKLOADS) {
  lassign [split $entry =] workload vcd
  puts "power: input $workload $vcd"
  if {![file readable $vcd] || [file size $vcd] == 0} {
    puts "power: $workload has no activity file $vcd"
    incr failed
    continue
  }

  # Take the window from the dump itself
  if {[catch {vcd_window $vcd} window]} {
    puts "power: $workload activity file is unreadable: $window"
    incr failed
    continue
  }
  lassign $window from to

  # Hold the full load to the window that sign-off takes from the bench
  # The dump opens on the first clk edge after load_from_ns and closes on an
  # edge, so each end may lie up to one clk period (8.695 ns) off, and 10 ns
  # is allowed.
  if {$workload eq "workload"} {
    set log [file rootname $vcd].log
    if {[catch {load_window $log} load]} {
      puts "power: workload has no full-load window: $load"
      incr failed
      continue
    }
    lassign $load load_from load_to
    puts "power: figure workload load_from_ns $load_from"
    puts "power: figure workload load_to_ns $load_to"
    if {$from < $load_from || $from - $load_from > 10.0 || abs($to - $load_to) > 10.0} {
      puts [format "power: workload dump covers %.3f to %.3f ns, not the full load from %d to %d ns in %s" \
        $from $to $load_from $load_to $log]
      incr failed
      continue
    }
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

  # Read the session's figures and add the window
  set values [dict create]
  set handle [open $out/$workload/figures.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 2} {
      close $handle
      error "power: unreadable line '$line' in $out/$workload/figures.txt"
    }
    dict set values {*}$line
  }
  close $handle
  if {$workload eq "workload"} {
    dict set values load_from_ns $load_from
    dict set values load_to_ns $load_to
  }
  set period [dict get $values clk_period_ns]
  foreach {name value} [list window_from_ns [format %.3f $from] window_to_ns [format %.3f $to] \
                          window_ns [format %.3f [expr {$to - $from}]] window_cycles [format %.2f [expr {($to - $from) / $period}]]] {
    puts "power: figure $workload $name $value"
    dict set values $name $value
  }
  dict set figures $workload $values
}

# Write the figures
set table [open $out/figures.csv w]
puts $table "workload,figure,value"
dict for {workload values} $figures {
  dict for {name value} $values {
    puts $table "$workload,$name,$value"
  }
}
close $table

# Compare each ratio with its target
# The idle SRAM bound is strict (under 5%), the two others allow equality.
set targets {
  idle_stdcell       idle       stdcell_mw 15.0 <=
  one_window_stdcell one_window stdcell_mw 40.0 <=
  idle_sram          idle       sram_mw    5.0  <
}
set table [open $out/power.csv w]
puts $table "ratio,workload,full_load,ratio_pct,limit_pct,result"
foreach {ratio workload figure limit relation} $targets {
  if {![dict exists $figures workload] || ![dict exists $figures $workload]} {
    puts "power: $ratio not computed, a workload is missing"
    puts $table "$ratio,,,,$limit,NOT RUN"
    incr failed
    continue
  }
  set part [dict get $figures $workload $figure]
  set full [dict get $figures workload $figure]
  if {$full <= 0.0} {
    puts "power: $ratio not computed, full load draws no power"
    puts $table "$ratio,$part,$full,,$limit,NOT RUN"
    incr failed
    continue
  }
  set percent [expr {100.0 * $part / $full}]
  set met [expr {$relation eq "<=" ? $percent <= $limit : $percent < $limit}]
  set result [expr {$met ? "PASS" : "FAIL"}]
  if {!$met} {
    incr failed
  }
  puts $table [format "%s,%.4f,%.4f,%.3f,%.1f,%s" $ratio $part $full $percent $limit $result]
  puts [format "power: ratio %s %.4f %.4f %.3f %s %.1f %s" $ratio $part $full $percent $relation $limit $result]
}
close $table
puts "power: wrote $out/figures.csv and $out/power.csv"

if {$failed} {
  puts "power: FAIL, $failed problems"
  exit 1
}
puts "power: PASS"
