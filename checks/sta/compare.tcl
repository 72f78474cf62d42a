# Flat timing against the partition views

set folder [lindex $argv 0]
set modes {func shift mbist}
set corners {slow fast}
set groups {all top_to_part part_to_top clock_gates}
# Paths through the partitions' pins should read alike flat and through the
# views; a larger difference is reported for the flow notes, not failed
set agreement 0.020

# Read every session's summary
# A missing session or row fails, because the summary is written only when the
# session has read, linked, annotated and constrained the design.
proc read_summary {path} {
  if {![file readable $path]} {
    puts "compare: missing $path"
    exit 1
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set rows {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] view mode corner group check worst total violators
    dict set rows $group,$check [list $worst $total $violators]
  }
  return $rows
}

proc difference {flat abstract} {
  if {$flat eq "" || $abstract eq ""} {
    return "-"
  }
  return [format %+.3f [expr {$flat - $abstract}]]
}

set table [open $folder/comparison.csv w]
puts $table "mode,corner,group,check,flat_worst_ns,abstract_worst_ns,difference_ns,flat_tns_ns,abstract_tns_ns,flat_violators,abstract_violators"
puts [format "%-5s %-4s %-11s %-5s %9s %9s %8s %11s %11s %6s %6s" mode corn group check flat views diff flat_tns views_tns flat# views#]
set failed 0
set apart {}
foreach mode $modes {
  foreach corner $corners {
    set flat [read_summary $folder/flat_${mode}_$corner/summary.csv]
    set abstract [read_summary $folder/abstract_${mode}_$corner/summary.csv]
    foreach group $groups {
      foreach check {setup hold} {
        foreach rows [list $flat $abstract] {
          if {![dict exists $rows $group,$check]} {
            puts "compare: no $group $check row for $mode at $corner"
            exit 1
          }
        }
        lassign [dict get $flat $group,$check] flat_worst flat_total flat_count
        lassign [dict get $abstract $group,$check] views_worst views_total views_count
        set diff [difference $flat_worst $views_worst]
        puts $table [join [list $mode $corner $group $check $flat_worst $views_worst $diff $flat_total $views_total $flat_count $views_count] ,]
        puts [format "%-5s %-4s %-11s %-5s %9s %9s %8s %11s %11s %6s %6s" $mode $corner $group $check \
          $flat_worst $views_worst $diff $flat_total $views_total $flat_count $views_count]
        if {$group eq "all" && $flat_count > 0} {
          incr failed
        }
        if {$group in {top_to_part part_to_top} && $diff ne "-" && abs($diff) > $agreement} {
          lappend apart "$mode $corner $group $check $diff"
        }
      }
    }
  }
}
close $table
puts "compare: wrote $folder/comparison.csv"
puts [format "compare: %d partition pin rows differ by more than %.3f ns between flat timing and the views" [llength $apart] $agreement]
foreach row $apart {
  puts "compare: apart $row"
}

# Judge the flat run alone
if {$failed} {
  puts "compare: FAIL, flat timing has violators in $failed mode, corner and check combinations"
  exit 1
}
puts "compare: PASS, no flat violator in any mode or corner"
