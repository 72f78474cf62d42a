# Timing model constraints and derates

# Rewrite resolved constraints for a timing model's session
# write_timing_model counts an input's driving cell, the clock ports' included,
# into every arc from that input, and the level above adds its own drivers, so
# the driving cells are dropped. The model's arcs start and end at the ports,
# so each input and output delay is set to 0 ns at its clock's port, without
# its reference pin: the derate pass then measures the block's own paths alone,
# and the constraints name only ports and clocks. write_timing_model reads
# neither the port delays nor the derates (at fast on the release-1.1 top, the
# model came out byte for byte the same without them).
proc write_model_sdc {source target} {
  set handle [open $source]
  set kept {}
  set dropped 0
  set zeroed 0
  foreach line [split [read $handle] \n] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
      if {![regsub {^(set_\w+_delay) \S+ } $line {\1 0 } line]} {
        error "model: unparsed port delay '$line' in $source"
      }
      incr zeroed
    }
    lappend kept $line
  }
  close $handle
  if {$zeroed == 0} {
    error "model: no port delay in $source"
  }
  set handle [open $target w]
  puts $handle [join $kept \n]
  close $handle
  return [list $dropped $zeroed]
}

# Read a model's constraints and stop on any warning
proc read_model_sdc {sdc log} {
  tee -file $log "read_sdc $sdc"
  set handle [open $log]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} [read $handle]]
  close $handle
  if {$warnings > 0} {
    error "model: $warnings warnings while reading $sdc, see $log"
  }
}

# Worst slack and capturing clock of the paths from or to a port
proc worst_port_path {direction port check} {
  set worst {}
  foreach path [find_timing_paths -$direction $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name [get_property $path endpoint_clock]]]
    }
  }
  return $worst
}

# Measure what the derates take from each input's checks
# write_timing_model leaves out the derates (early 0.95, late 1.05), so a
# setup or hold arc of the model is the block's check without the derates on
# its clock tree and its paths from the port. At fast on the release-1.1 top
# that made the hold arcs 0.055 to 0.105 ns short. Each input's worst path is
# timed with the derates and without, from an input delay of 0 ns, and the
# difference of its slack is to be added to the input's arcs of that check.
# The outputs are timed too, for the model check, but their arcs are delays,
# which the level above derates as it does any cell's, so nothing is added to
# them. The session is left without derates.
proc measure_derates {record} {
  set inputs [lsort [lmap port [get_ports -filter "direction == input"] {get_name $port}]]
  set outputs [lsort [lmap port [get_ports -filter "direction == output"] {get_name $port}]]
  set ports {}
  foreach port $inputs {
    lappend ports $port from
  }
  foreach port $outputs {
    lappend ports $port to
  }
  foreach {port direction} $ports {
    foreach check {max min} {
      set derated($port,$check) [worst_port_path $direction [get_ports $port] $check]
    }
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  set handle [open $record w]
  puts $handle "port,check,clock,derated_slack_ns,plain_slack_ns,added_ns"
  set added [dict create]
  foreach {port direction} $ports {
    foreach check {max min} {
      set plain [worst_port_path $direction [get_ports $port] $check]
      if {![llength $derated($port,$check)] && ![llength $plain]} {
        continue
      }
      if {![llength $derated($port,$check)] || ![llength $plain]} {
        error "model: $port has a $check path only with[expr {[llength $plain] ? "out" : ""}] the derates"
      }
      lassign $derated($port,$check) derated_slack clock
      lassign $plain plain_slack plain_clock
      if {$clock ne $plain_clock} {
        error "model: the worst $check path [expr {$direction eq "from" ? "from" : "to"}] $port ends at $clock with the derates and at $plain_clock without"
      }
      set delta 0.0
      if {$direction eq "from"} {
        set delta [expr {$plain_slack - $derated_slack}]
        dict set added $port $check [list $clock $delta]
      }
      puts $handle [format "%s,%s,%s,%.4f,%.4f,%.4f" $port $check $clock $derated_slack $plain_slack $delta]
    }
  }
  close $handle
  return $added
}

# Write the model with the derates added to its setup and hold arcs
# Each input has arcs to one clock. An arc without a measured difference, or
# against another clock than the measured path's, stops the session.
# Output pins are written without capacitance. write_timing_model gives each
# one the capacitance of the block's own net at the port, which its
# clock-to-output tables already count, and OpenSTA adds a driving pin's
# capacitance to the load of its arcs (0.040 ns late at slow on out_data[126]
# of the release-1.2 top).
proc fold_derates {raw lib added comment} {
  set handle [open $raw]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set direction ""
  set check ""
  set related ""
  set folded [dict create setup 0 hold 0]
  set largest [dict create setup 0.0 hold 0.0]
  set cleared 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set direction ""
      set check ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set check ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^(\s*capacitance : )[\d.]+;$} $line -> head]} {
      set line "${head}0.0000;"
      incr cleared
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
      lappend written "/* $comment */"
    }
    lappend written $line
  }
  if {[dict get $folded setup] == 0 || [dict get $folded hold] == 0} {
    error "model: no setup or no hold arc in $raw"
  }
  if {$cleared == 0} {
    error "model: no output pin capacitance in $raw"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $written \n]
  close $handle
  return [list [dict get $folded setup] [dict get $largest setup] [dict get $folded hold] [dict get $largest hold] $cleared]
}
