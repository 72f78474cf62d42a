# Top timing model against the block's own timing
# Reads the hand-off model of one corner as the only cell of a wrapper with the
# block's ports, puts the model session's constraints on the wrapper, and times
# the worst setup and hold path from each input and to each output. Each port's
# slack must equal, within the tolerance, the one that the model session timed
# on the routed block with the derates (model_CORNER_derates.csv).

set corner $::env(CORNER)
set model $::env(MODEL)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set record $::env(RECORD)
set out $::env(OUT)
set tolerance 0.002
file mkdir $out
puts "model-check: $model against $record"

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "model-check: cannot read $path"
  }
}
foreach path [list $model $netlist $sdc $record] {
  require $path
}

# Run one reading command and stop on any warning
proc quietly {name command} {
  global out
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  set handle [open $out/$name.log w]
  puts -nonewline $handle $text
  close $handle
  if {$code} {
    error "model-check: '$command' failed: $result"
  }
  if {[regexp -all -line {^\[?(WARNING|ERROR|Warning|Error)} $text] > 0} {
    error "model-check: warnings while running '$command', see $out/$name.log"
  }
  return $result
}

# Write a wrapper with the block's ports, taken from the netlist's declarations
set handle [open $netlist]
set text [read $handle]
close $handle
set header [string range $text 0 [string first ");" $text]]
if {![regexp {module zfb_top \(([^)]*)\)} $header -> names]} {
  error "model-check: no module zfb_top in $netlist"
}
set names [lmap name [split $names ,] {string trim $name}]
set found [dict create]
foreach {declaration direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  dict set found $name "$direction $range$name;"
}
set declarations {}
foreach name $names {
  if {![dict exists $found $name]} {
    error "model-check: no declaration of port $name in $netlist"
  }
  lappend declarations [dict get $found $name]
}
set wrapper $out/wrapper.v
set handle [open $wrapper w]
puts $handle "module zfb_top_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $handle "  $declaration"
}
puts $handle "  zfb_top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

quietly liberty [list read_liberty $model]
quietly verilog [list read_verilog $wrapper]
quietly link [list link_design zfb_top_wrapper]
# The constraints name zfb_top as the current design, which is now the wrapper
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set wrapper_sdc $out/wrapper.sdc
set handle [open $wrapper_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^current_design }] \n]
close $handle
quietly sdc [list read_sdc $wrapper_sdc]

# Inputs under a delay limit that ignores clock latency (the resets) are not
# compared: a Liberty arc has no such form, and the model's arc counts the
# block's clock tree, which the limit leaves out.
set limited {}
foreach command [split [string map [list "\\\n" " "] [join $lines \n]] \n] {
  if {[string match "set_max_delay *-ignore_clock_latency*" $command] && [regexp -- {-from (.*)} $command -> from]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend limited $port
    }
  }
}
set limited [lsort -unique $limited]
puts "model-check: [llength $limited] inputs under a delay limit that ignores clock latency, not compared: [join $limited {, }]"
puts "model-check: [llength $names] ports of zfb_top wrapped, constraints from $sdc"

# Read the block's own slacks
set handle [open $record]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines 0] ne "port,check,clock,derated_slack_ns,plain_slack_ns,added_ns"} {
  error "model-check: $record has an unknown header"
}
set block [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "model-check: unparsed line '$line' in $record"
  }
  lassign $fields port check clock derated plain added
  dict set block $port $check [list $clock $derated]
}
if {![dict size $block]} {
  error "model-check: $record lists no input"
}

# Time each input through the model and compare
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
set compared [dict create]
set worst_difference [dict create]
set worst_port [dict create]
foreach direction {input output} {
  foreach check {max min} {
    dict set compared $direction,$check 0
    dict set worst_difference $direction,$check 0.0
    dict set worst_port $direction,$check ""
  }
}
set failures 0
set report [open $out/comparison.csv w]
puts $report "port,check,clock,block_slack_ns,model_slack_ns,difference_ns"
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
set ports {}
foreach direction {input output} {
  foreach port [lsort [lmap port [get_ports -filter "direction == $direction"] {get_name $port}]] {
    lappend ports $port $direction
  }
}
foreach {port direction} $ports {
  foreach check {max min} {
    if {$port in $limited && $check eq "max"} {
      continue
    }
    if {$direction eq "input"} {
      set timed [worst_path [get_ports $port] $check]
    } else {
      set timed [worst_path_to [get_ports $port] $check]
    }
    set listed [dict exists $block $port $check]
    if {![llength $timed] && !$listed} {
      continue
    }
    if {![llength $timed] || !$listed} {
      puts "model-check: $port has a $check path [expr {$listed ? "in the block but not through the model" : "through the model but not in the block"}]"
      incr failures
      continue
    }
    lassign $timed model_slack model_clock
    lassign [dict get $block $port $check] block_clock block_slack
    if {$model_clock ne $block_clock} {
      puts "model-check: $port $check path ends at $model_clock through the model and at $block_clock in the block"
      incr failures
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    puts $report [format "%s,%s,%s,%.4f,%.4f,%+.4f" $port $check $model_clock $block_slack $model_slack $difference]
    dict incr compared $direction,$check
    if {abs($difference) > abs([dict get $worst_difference $direction,$check])} {
      dict set worst_difference $direction,$check $difference
      dict set worst_port $direction,$check $port
    }
    if {abs($difference) > $tolerance} {
      puts [format "model-check: %s %s slack %+.4f ns off the block's" $port $check $difference]
      incr failures
    }
  }
}
close $report
foreach direction {input output} {
  foreach check {max min} name {setup hold} {
    puts [format "model-check: %s %s, %d ports, largest difference %+.4f ns (model less block) at %s" $direction $name \
      [dict get $compared $direction,$check] [dict get $worst_difference $direction,$check] [dict get $worst_port $direction,$check]]
    if {[dict get $compared $direction,$check] == 0} {
      error "model-check: no $direction $name path compared"
    }
  }
}
if {$failures > 0} {
  error "model-check: $failures checks fail: a port's slack off the block's by more than $tolerance ns, or a path or clock that differs, see $out/comparison.csv"
}
puts "model-check: $corner PASS, every input's and output's setup and hold slack through the model within $tolerance ns of the block's"
