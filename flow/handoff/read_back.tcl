# Hand-off read-back

source checks/sta/design.tcl
set_thread_count 1
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
set out $::env(OUT)
file mkdir $out
puts "read-back: $level $mode mode from $views"

# Run one reading command and stop on any warning
proc quietly {name command} {
  global out
  set log $out/$name.log
  set result [tee -file $log $command]
  set handle [open $log]
  set text [read $handle]
  close $handle
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $text]
  if {$warnings > 0} {
    error "read-back: $warnings warnings while running '$command', see $log"
  }
  return $result
}

# Stop on two name lists that differ
proc compare_names {what names other_what other_names} {
  set missing {}
  set extra {}
  foreach name $names {
    if {$name ni $other_names} {
      lappend missing $name
    }
  }
  foreach name $other_names {
    if {$name ni $names} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "read-back: $other_what lacks [llength $missing] of the $what ([lrange $missing 0 4]) and has [llength $extra] more ([lrange $extra 0 4])"
  }
}

# Read the physical views
set lefs [concat [list $tech_lef $cell_lef] $sram_lefs]
if {$level eq "zfb_top"} {
  lappend lefs $::env(PART_VIEWS)/zfb_part.lef
}
lappend lefs $views/$level.lef
foreach lef $lefs {
  require $lef
  quietly lef_[file rootname [file tail $lef]] [list read_lef $lef]
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  error "read-back: $views/$level.lef defines no block $level"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "read-back: $level.lef has the supply pins {$supplies}, not VDD and VSS"
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
puts "read-back: $level.lef block $width x $height um, [llength $lef_pins] signal pins, VDD and VSS"

# Merge intervals and return them sorted
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Sweep a layer in slabs across the block
# Returns the obstructed area and stops on a window that an obstruction
# overlaps or on open ground outside every window.
proc sweep_layer {layer boxes windows block_width block_height} {
  set edges [list 0 $block_width]
  foreach box [concat $boxes [lmap window $windows {lrange $window 1 4}]] {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$left < 0 || $right > $block_width} {
      continue
    }
    set blocked {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend blocked [list $y0 $y1]
      }
    }
    set blocked [merge_intervals $blocked]
    foreach interval $blocked {
      set area [expr {$area + wide($right - $left) * ([lindex $interval 1] - [lindex $interval 0])}]
    }
    if {![llength $windows]} {
      continue
    }
    set open {}
    foreach window $windows {
      lassign $window name x0 y0 x1 y1
      if {$x0 > $left || $x1 < $right} {
        continue
      }
      foreach interval $blocked {
        if {[lindex $interval 0] < $y1 && $y0 < [lindex $interval 1]} {
          error "read-back: the $layer window of pin $name is obstructed at x [expr {$left / 1000.0}] um"
        }
      }
      lappend open [list $y0 $y1]
    }
    set cover [merge_intervals [concat $blocked $open]]
    if {[llength $cover] != 1 || [lindex $cover 0 0] > 0 || [lindex $cover 0 1] < $block_height} {
      error "read-back: $layer is open outside the pin windows at x [expr {$left / 1000.0}] um"
    }
  }
  return $area
}

# Check that a router reaches each signal pin from outside the block
# Each pin must touch the block edge and lie in a window free of obstruction on
# its layer, the pin widened along the edge by the technology LEF's spacing for
# its width and depth. No window may reach another pin's shape, and the rest of
# a pin layer must be obstructed.
set block_width [$master getWidth]
set block_height [$master getHeight]
set shapes {}
foreach mterm [$master getMTerms] {
  set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [list [$mterm getName] $signal $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
      }
    }
  }
  if {$signal && !$count} {
    error "read-back: signal pin [$mterm getName] has no shape in $level.lef"
  }
}
set windows [dict create]
foreach shape $shapes {
  lassign $shape name signal layer x0 y0 x1 y1
  if {!$signal} {
    continue
  }
  if {$x0 == 0 || $x1 == $block_width} {
    set spacing [$layer getSpacing [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
    set window [list $name $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
  } elseif {$y0 == 0 || $y1 == $block_height} {
    set spacing [$layer getSpacing [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set window [list $name [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
  } else {
    error "read-back: pin $name on [$layer getName] does not touch the edge of $level"
  }
  lassign $window - wx0 wy0 wx1 wy1
  if {$wx0 < 0 || $wy0 < 0 || $wx1 > $block_width || $wy1 > $block_height} {
    error "read-back: the [$layer getName] window of pin $name leaves the block"
  }
  foreach other $shapes {
    lassign $other other_name - other_layer ox0 oy0 ox1 oy1
    if {$other_layer eq $layer && $other_name ne $name && $ox0 < $wx1 && $wx0 < $ox1 && $oy0 < $wy1 && $wy0 < $oy1} {
      error "read-back: the [$layer getName] window of pin $name reaches pin $other_name"
    }
  }
  dict lappend windows [$layer getName] $window
  dict set spacings [$layer getName] $spacing
}
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set covers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set layer_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
  set area [sweep_layer $name $boxes $layer_windows $block_width $block_height]
  if {[llength $layer_windows]} {
    puts "read-back: $level.lef $name [llength $layer_windows] pin windows free of obstruction, [format %.2f [expr {[dict get $spacings $name] / 1000.0}]] um spacing, reaching no other pin, obstructed elsewhere"
  }
  lappend covers [format "%s %.1f%%" $name [expr {100.0 * $area / (wide($block_width) * $block_height)}]]
}
if {![dict size $windows]} {
  error "read-back: $level.lef has no signal pin windows"
}
puts "read-back: $level.lef obstruction cover [join $covers {, }]"

# Read the timing views of every corner
define_corners slow typ fast
foreach corner {slow typ fast} {
  set libs [concat $cell_lib($corner) $sram_libs($corner)]
  if {$level eq "zfb_top"} {
    lappend libs $::env(PART_VIEWS)/zfb_part_$corner.lib
  }
  lappend libs $views/${level}_$corner.lib
  foreach lib $libs {
    require $lib
    quietly lib_[file rootname [file tail $lib]] [list read_liberty -corner $corner $lib]
  }
}

# Check each model's pins, operating point and delays
set tree_delays {}
foreach corner {slow typ fast} {
  set lib $views/${level}_$corner.lib
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    error "read-back: $lib has no cell $level in a library ${level}_$corner"
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    set name [get_name $pin]
    if {![$pin is_bus] && $name ni {VDD VSS}} {
      lappend lib_pins $name
    }
  }
  compare_names "LEF signal pins" $lef_pins "the $corner Liberty" $lib_pins

  set handle [open $lib]
  set text [read $handle]
  close $handle
  regexp {(\d+)p(\d+)V_(m?)(\d+)C} [dict get $cell_corner $corner] -> volts fraction sign degrees
  set voltage [expr {double("$volts.$fraction")}]
  set temperature [expr {($sign eq "m" ? -1 : 1) * $degrees}]
  if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> lib_voltage] || $lib_voltage != $voltage ||
      ![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> lib_temperature] || $lib_temperature != $temperature} {
    error "read-back: $lib is not at $voltage V and $temperature C"
  }
  set delays [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text]
  set delays [lmap {match value} $delays {set value}]
  if {![llength $delays]} {
    error "read-back: $lib has no clock tree delay"
  }
  dict set tree_delays $corner $delays
  puts "read-back: ${level}_$corner.lib [llength $lib_pins] signal pins as the LEF, $voltage V $temperature C, clock tree [join $delays {, }] ns"
}

# Stop on a model that is not slower than the next faster corner
# With several corners loaded, write_timing_model gives every view the slow
# corner's delays.
foreach {slower faster} {slow typ typ fast} {
  set slow_delays [dict get $tree_delays $slower]
  set fast_delays [dict get $tree_delays $faster]
  if {[llength $slow_delays] != [llength $fast_delays]} {
    error "read-back: the $slower and $faster models have different clock inputs"
  }
  foreach slow_delay $slow_delays fast_delay $fast_delays {
    if {$slow_delay <= $fast_delay} {
      error "read-back: clock tree delay $slow_delay ns at $slower is not above $fast_delay ns at $faster"
    }
  }
}

# Link the netlist against the cells, memories and partition
set netlist $views/$level.v
require $netlist
quietly verilog [list read_verilog $netlist]
quietly link [list link_design $level]
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
compare_names "LEF signal pins" $lef_pins "the netlist's ports" $ports
set masters {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  if {[$master isBlock]} {
    lappend blocks [$master getName]
  }
}
foreach name [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$name]]} {
    error "read-back: [dict get $masters $name] instances of $name have no Liberty cell"
  }
}
set blocks [lsort $blocks]
if {$level eq "zfb_top" && $blocks ne {zfb_part zfb_part zfb_part zfb_part}} {
  error "read-back: the top places the blocks {$blocks}, not four partitions"
}
if {$level eq "zfb_part" && [llength [lsort -unique [concat $blocks $sram_masters]]] != [llength $sram_masters]} {
  error "read-back: the partition places the blocks {[lsort -unique $blocks]}, not only memories"
}
puts "read-back: $level.v linked, [llength [$block getInsts]] instances of [dict size $masters] masters, each with a Liberty cell, blocks [lsort -unique $blocks]"

# Read the parasitics of each corner
foreach corner {slow typ fast} {
  set spef $views/${level}_$corner.spef
  require $spef
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN "([^"]*)"} $header -> spef_design] || $spef_design ne $level} {
    error "read-back: $spef is not a SPEF of $level"
  }
  quietly spef_$corner [list read_spef -corner $corner $spef]
}

# Check each corner's annotation and the corner order of the wire capacitance
# The sum runs over the first hundred nets with wires, in name order.
set sample {}
foreach name [lsort [lmap net [get_nets *] {get_full_name $net}]] {
  sta::redirect_string_begin
  report_net -scene typ -digits 6 $name
  set text [sta::redirect_string_end]
  if {[regexp {Wire capacitance: ([\d.]+)} $text -> cap] && $cap > 0} {
    lappend sample $name
  }
  if {[llength $sample] == 100} {
    break
  }
}
if {[llength $sample] < 100} {
  error "read-back: only [llength $sample] nets with wires in the typical SPEF"
}
set wire_caps {}
foreach corner {slow typ fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  file mkdir $out/$corner
  puts "read-back: ${level}_$corner.spef annotation"
  check_parasitics $out/$corner $::env(UNANNOTATED_LIMIT)
  set total 0.0
  foreach name $sample {
    sta::redirect_string_begin
    report_net -scene $corner -digits 6 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([\d.]+)} $text -> cap]} {
      error "read-back: no wire capacitance for $name at $corner"
    }
    set total [expr {$total + $cap}]
  }
  dict set wire_caps $corner $total
}
sta::set_cmd_scene [sta::find_scene slow]
foreach {slower faster} {slow typ typ fast} {
  if {[dict get $wire_caps $slower] <= [dict get $wire_caps $faster]} {
    error "read-back: the $slower SPEF has no more wire capacitance than the $faster one"
  }
}
set typical [dict get $wire_caps typ]
puts [format "read-back: %s_slow.spef, _typ.spef and _fast.spef read, wire capacitance of %d nets %.3f, 1 and %.3f times typical" \
  $level [llength $sample] [expr {[dict get $wire_caps slow] / $typical}] [expr {[dict get $wire_caps fast] / $typical}]]

# Check that the constraints stand alone
set sdc $views/${level}_$mode.sdc
require $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|read_sdc|include)\M.*$} $text line]} {
  error "read-back: $sdc reads another file: $line"
}
quietly sdc_$mode [list read_sdc $sdc]
set clocks [all_clocks]
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    error "read-back: clock [get_name $clock] is ideal in $sdc"
  }
}
set report $out/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report
set handle [open $report]
set problems [string trim [read $handle]]
close $handle
if {$problems ne ""} {
  error "read-back: check_setup reports problems with $sdc, see $report"
}
puts "read-back: ${level}_$mode.sdc read, [llength $clocks] propagated clocks ([lsort [lmap clock $clocks {get_name $clock}]]), every endpoint constrained"

# Compare each corner's worst slack with the sign-off constraints'
set handle [open $::env(RECORD)]
set records [split [string trim [read $handle]] \n]
close $handle
if {[llength $records] != 3} {
  error "read-back: $::env(RECORD) has [llength $records] corners, not 3"
}
foreach record $records {
  lassign $record corner setup hold
  set scene [sta::find_scene $corner]
  set read_setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set read_hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set line [format "%s %s setup %.4f ns (sign-off constraints %.4f), hold %.4f ns (%.4f)" $mode $corner $read_setup $setup $read_hold $hold]
  if {abs($read_setup - $setup) > 0.001 || abs($read_hold - $hold) > 0.001} {
    error "read-back: slack differs by more than 1 ps, $line"
  }
  puts "read-back: $line"
}
puts "read-back: $level $mode PASS"
