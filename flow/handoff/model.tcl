# Top timing model

source flow/session.tcl
set_thread_count 1
set corner $::env(CORNER)
set source $::env(SOURCE)
set lib $::env(LIB)
foreach view_corner $corners {
  set block_libs($view_corner) [list $::env(PART_VIEWS)/zfb_part_$view_corner.lib]
}

# Read the routed top at this corner alone, with its sign-off extraction
# With several corners loaded, the fast and typical models get the slow
# corner's delays.
puts "model: zfb_top $corner corner from $source and $::env(SPEF)"
read_timing $corner
read_db $source/6_final.odb
if {![read_spef $::env(SPEF)]} {
  error "model: $::env(SPEF) was not read"
}

# Constraints of the model's session
# write_timing_model counts an input's driving cell, the clock ports' included,
# into every arc from that input, and chip integration adds its own drivers, so
# the driving cells are dropped. The model's arcs start and end at the ports,
# so each input and output delay is set to 0 ns at its clock's port, without
# its reference pin: the derate pass below then measures the block's own paths
# alone, and the constraints name only ports and clocks, as the model check's
# wrapper has them. write_timing_model reads neither the port delays nor the
# derates (at fast on the release-1.1 top, the model came out byte for byte the
# same without them).
set handle [open $::env(SDC)]
set kept {}
set dropped 0
set zeroed 0
foreach line [split [read $handle] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line -> direction]} {
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
    if {![regsub {^(set_\w+_delay) \S+ } $line {\1 0 } line]} {
      error "model: unparsed port delay '$line' in $::env(SDC)"
    }
    incr zeroed
  }
  lappend kept $line
}
close $handle
if {$dropped == 0} {
  error "model: no set_driving_cell in $::env(SDC)"
}
if {$zeroed == 0} {
  error "model: no port delay in $::env(SDC)"
}
set sdc $out/model_$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
puts "model: $dropped driving cells dropped from $::env(SDC), $zeroed port delays set to 0 ns at their clock ports"

# Read the rest and stop on any warning
set log $out/model_${corner}_sdc.log
tee -file $log "read_sdc $sdc"
set handle [open $log]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} [read $handle]]
close $handle
if {$warnings > 0} {
  error "model: $warnings warnings while reading $sdc, see $log"
}

# Write the model
set raw $out/model_${corner}_raw.lib
write_timing_model -library_name zfb_top_$corner -cell_name zfb_top $raw
puts "model: wrote $raw"

# Measure what the derates take from each input's checks
# write_timing_model leaves out the derates (early 0.95, late 1.05), so a
# setup or hold arc of the model is the block's check without the derates on
# its clock tree and its paths from the port. At fast on the release-1.1 top
# that made the hold arcs 0.055 to 0.105 ns short. Each input's worst path is
# timed with the derates and without, from an input delay of 0 ns, and the
# difference of its slack is added to the input's arcs of that check.
proc worst_path {port check} {
  set worst {}
  foreach path [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name [get_property $path endpoint_clock]]]
    }
  }
  return $worst
}
proc worst_path_to {port check} {
  set worst {}
  foreach path [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name [get_property $path endpoint_clock]]]
    }
  }
  return $worst
}
set inputs [lsort [lmap port [get_ports -filter "direction == input"] {get_name $port}]]
set outputs [lsort [lmap port [get_ports -filter "direction == output"] {get_name $port}]]
foreach port $inputs {
  foreach check {max min} {
    set derated($port,$check) [worst_path [get_ports $port] $check]
  }
}
# The outputs are timed too, for the model check, but their arcs are delays,
# which the chip derates as it does any cell's, so nothing is added to them.
foreach port $outputs {
  foreach check {max min} {
    set derated($port,$check) [worst_path_to [get_ports $port] $check]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set record [open $out/model_${corner}_derates.csv w]
puts $record "port,check,clock,derated_slack_ns,plain_slack_ns,added_ns"
set added [dict create]
foreach port $inputs {
  foreach check {max min} {
    set plain [worst_path [get_ports $port] $check]
    if {![llength $derated($port,$check)] && ![llength $plain]} {
      continue
    }
    if {![llength $derated($port,$check)] || ![llength $plain]} {
      error "model: $port has a $check path only with[expr {[llength $plain] ? "out" : ""}] the derates"
    }
    lassign $derated($port,$check) derated_slack clock
    lassign $plain plain_slack plain_clock
    if {$clock ne $plain_clock} {
      error "model: the worst $check path from $port ends at $clock with the derates and at $plain_clock without"
    }
    set delta [expr {$plain_slack - $derated_slack}]
    dict set added $port $check [list $clock $delta]
    puts $record [format "%s,%s,%s,%.4f,%.4f,%.4f" $port $check $clock $derated_slack $plain_slack $delta]
  }
}
foreach port $outputs {
  foreach check {max min} {
    set plain [worst_path_to [get_ports $port] $check]
    if {![llength $derated($port,$check)] && ![llength $plain]} {
      continue
    }
    if {![llength $derated($port,$check)] || ![llength $plain]} {
      error "model: $port has a $check path only with[expr {[llength $plain] ? "out" : ""}] the derates"
    }
    lassign $derated($port,$check) derated_slack clock
    lassign $plain plain_slack
    puts $record [format "%s,%s,%s,%.4f,%.4f,%.4f" $port $check $clock $derated_slack $plain_slack 0.0]
  }
}
close $record

# Add the differences to the model's setup and hold arcs
# Each input has arcs to one clock. An arc without a measured difference, or
# against another clock than the measured path's, stops the model.
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle
set pin ""
set check ""
set related ""
set folded [dict create setup 0 hold 0]
set largest [dict create setup 0.0 hold 0.0]
set written {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set check ""
    if {[regexp {^(setup|hold)_} $type -> check]} {
      set sta_check [expr {$check eq "setup" ? "max" : "min"}]
      if {![dict exists $added $pin $sta_check]} {
        error "model: $pin has a $type arc but no $sta_check path was timed from it"
      }
      lassign [dict get $added $pin $sta_check] clock delta
      if {$clock ne $related} {
        error "model: $pin has a $type arc to $related but its worst $sta_check path ends at $clock"
      }
      dict incr folded $check
      dict set largest $check [expr {max([dict get $largest $check], $delta)}]
    }
  } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
    set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $delta}]}]
    set line "$head[join $shifted ,]$tail"
  }
  if {[regexp {^library \(} $line]} {
    lappend written "/* Generated by flow/handoff/model.tcl (make handoff, run $::env(RUN)): write_timing_model at the $corner corner,"
    lappend written "   with the block's derates added to each setup and hold arc, see $out/model_${corner}_derates.csv */"
  }
  lappend written $line
}
if {[dict get $folded setup] == 0 || [dict get $folded hold] == 0} {
  error "model: no setup or no hold arc in $raw"
}
set handle [open $lib w]
puts -nonewline $handle [join $written \n]
close $handle
puts [format "model: derates added to %d setup arcs (up to %.3f ns) and %d hold arcs (up to %.3f ns)" \
  [dict get $folded setup] [dict get $largest setup] [dict get $folded hold] [dict get $largest hold]]
puts "model: wrote $lib"
