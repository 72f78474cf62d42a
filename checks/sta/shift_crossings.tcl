# Scan chain crossings in shift

source checks/sta/design.tcl
set corner $::env(CORNER)
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
set sdc $::env(SDC)
set out $::env(OUT)
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*]
set_thread_count 1
puts "shift: $corner corner, $database, $sdc"

if {![dict exists $cell_corner $corner] || $corner eq "typ"} {
  error "shift: corner $corner has no timing run, only slow and fast"
}

# Run a command, keep what it prints, and stop on a warning
# The logger takes OpenROAD's warnings past the timer's own redirection, so
# they are read back from the copy that tee writes.
proc clean {what command} {
  global out
  set log $out/read.log
  tee -append -file $log $command
  set handle [open $log]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } [read $handle]]
  close $handle
  if {$warnings > 0} {
    error "shift: $warnings warnings so far, the last while $what, see $log"
  }
}

# Read the views of the corner
foreach lib [concat $cell_lib($corner) $sram_libs($corner) [format $::env(PART_LIB) $corner]] {
  require $lib
  clean "reading $lib" [list read_liberty $lib]
}
require $database
read_db $database
set block [ord::get_db_block]
puts "shift: read [llength [$block getInsts]] instances of [$block getName]"

# Check that sign-off extracted this database
# Sign-off extracts its own copy of the final database, kept beside its parasitics.
set extracted [file dirname $parasitics]/layout/final.odb
require $extracted
if {[catch {exec cmp -s $extracted $database}]} {
  error "shift: $parasitics were extracted from $extracted, which differs from $database"
}
set spef $parasitics/[dict get $cell_corner $corner].spef
require $spef

# Read the parasitics, the constraints in shift and the parasitics again
# The SDC's port budgets ask for clock arrivals, after which the timer keeps
# each net's reduced model, so the SPEF is read once more afterwards, as
# sign-off does.
clean "reading $spef" [list read_spef $spef]
check_parasitics $out 0
set ::sdc_mode shift
set ::clock_tree_built 1
require $sdc
clean "reading $sdc in shift mode" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
clean "reading $spef again" [list read_spef $spef]
puts "shift: read $spef before and after the constraints"

# Check that the tester's clocks share one waveform
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {$clocks ne {clk mclk tck}} {
  error "shift: clocks $clocks, not clk, mclk and tck"
}
set waveforms {}
foreach clock $clocks {
  set waveform [lmap time [list [[get_clocks $clock] period] {*}[[get_clocks $clock] waveform]] {format %.3f [sta::time_sta_ui $time]}]
  puts "shift: $clock period and edges $waveform ns"
  lappend waveforms $waveform
}
if {[llength [lsort -unique $waveforms]] != 1} {
  error "shift: the clocks differ in period or edges, but the tester drives them from one source"
}

# Map every register and latch to its clock, by its name in the database
set clock_of [dict create]
foreach clock $clocks {
  foreach cell [all_registers -clock $clock] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $clock_of $name]} {
      error "shift: $name is clocked by [dict get $clock_of $name] and $clock"
    }
    dict set clock_of $name $clock
  }
}
puts "shift: [dict size $clock_of] registers and latches on [join $clocks {, }]"

# Trace a pin's driver back through buffers and delay cells
proc source_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "shift: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "shift: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
      return [list instance [$inst getName]]
    }
    set iterm [$inst findITerm A]
  }
  error "shift: more than 32 buffers before [[$iterm getInst] getName]"
}

# Collect the chain links that change clock
# Each scan input is traced back to the register, latch or port that drives it.
set links {}
set latches {}
set scan_inputs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dl[lh]rq_} $master]} {
    lappend latches [$inst getName]
  }
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  incr scan_inputs
  lassign [source_of $scan_input] kind source
  if {$kind eq "port"} {
    continue
  }
  set sink [$inst getName]
  foreach name [list $source $sink] {
    if {![dict exists $clock_of $name]} {
      error "shift: $name, in a chain, has no clock"
    }
  }
  if {[dict get $clock_of $source] ne [dict get $clock_of $sink]} {
    lappend links $source $sink
  }
}
puts "shift: $scan_inputs scan inputs, [expr {[llength $links] / 2}] links that change clock, [llength $latches] latches"
if {$scan_inputs == 0} {
  error "shift: no scan flop has a connected scan input"
}

# Check that each latch locks up exactly one link
foreach latch $latches {
  if {![string match scan_lockup_* $latch]} {
    error "shift: latch $latch is not a lockup latch"
  }
  set count 0
  foreach {source sink} $links {
    incr count [expr {$source eq $latch}]
  }
  if {$count != 1} {
    error "shift: lockup latch $latch does not lead one chain from one clock to another"
  }
}

# Report the worst path of a check, or the lack of one
proc worst {check args} {
  set side [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list "" "no $check check"]
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    return [list "" "$check bounded by a maximum delay, not timed against the capture clock"]
  }
  if {![$end is_check] && ![$end is_latch_check]} {
    return [list "" "no $check check against the capture clock"]
  }
  set slack [sta::time_sta_ui [$end slack]]
  if {$slack > 1.0e6} {
    return [list "" "$check unconstrained"]
  }
  return [list [format %.3f $slack] [get_full_name [get_property $end startpoint]]]
}

# Time each link, into the latch and out of it
set handle [open $out/links.csv w]
puts $handle "corner,from,from_clock,latch,to,to_clock,endpoint,check,slack_ns,startpoint"
set failures 0
set items 0
set report $out/paths.rpt
close [open $report w]
foreach {source sink} $links {
  set to [get_pins $sink/SCD]
  if {$source in $latches} {
    set latch $source
    lassign [source_of [[$block findInst $latch] findITerm D]] kind from
    if {$kind ne "instance" || ![dict exists $clock_of $from]} {
      error "shift: lockup latch $latch is driven by $kind $from, not a register"
    }
    set endpoints [list [get_pins $latch/D] [list -to [get_pins $latch/D]] \
      [get_pins $sink/SCD] [list -through [get_pins $latch/Q] -to $to]]
  } else {
    set latch ""
    set from $source
    set endpoints [list $to [list -to $to]]
  }
  set names [lmap name [list $from $latch $sink] {expr {$name eq "" ? "" : [get_full_name [get_cells $name]]}}]
  foreach {endpoint filter} $endpoints {
    foreach check {setup hold} {
      lassign [worst $check {*}$filter] slack startpoint
      set line [format "%s,%s,%s,%s,%s,%s,%s,%s,%s,%s" $corner [lindex $names 0] [dict get $clock_of $from] [lindex $names 1] \
        [lindex $names 2] [dict get $clock_of $sink] [get_full_name $endpoint] $check $slack $startpoint]
      puts $handle $line
      incr items
      if {$slack eq ""} {
        puts "shift: FAIL [get_full_name $endpoint] $check: $startpoint"
        incr failures
        continue
      }
      set verdict [expr {$slack < 0.0 ? "FAIL" : "pass"}]
      if {$slack < 0.0} {
        incr failures
      }
      puts [format "shift: %-4s %-5s %8s ns at %s from %s" $verdict $check $slack [get_full_name $endpoint] $startpoint]
      report_checks -path_delay [dict get {setup max hold min} $check] {*}$filter -format full_clock_expanded >> $report
    }
  }
}
close $handle
if {$items == 0} {
  error "shift: no chain changes clock, so there is nothing to time"
}
puts "shift: wrote $out/links.csv and $out/paths.rpt"
if {$failures > 0} {
  error "shift: $failures of $items checks fail or are missing at the $corner corner"
}
puts "shift: all $items checks met at the $corner corner"
