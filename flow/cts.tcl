# Clock tree

source flow/session.tcl
source flow/config/back_end.tcl
open_stage 3_place {slow fast}
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the memory clock pins off the clock net
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set clock_net ""
foreach inst $memories {
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin_name is not connected"
    }
    set clock_net $net
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $memories] * [llength $sram_clock_pins]}] memory clock pins taken off [$clock_net getName]"

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return a pin's late clock arrival at the slow corner in ns
proc late_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock (prop|ideal)\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Return the centre of an instance pin in microns
proc pin_centre {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Write each memory clock pin's arrival against the mean of its neighbouring flops
proc memory_arrivals {file_name} {
  global memories sram_clock_pins neighbour_sets block dbu
  set flops {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      set name [get_full_name $pin]
      lappend flops [list $name {*}[pin_centre [sta::sta_to_db_pin $pin]]]
    }
  }
  set record [open $file_name w]
  puts $record [format "%-36s %-12s %10s %10s %8s" memory pin arrival_ns flops_ns lead_ns]
  foreach inst $memories {
    set name [$inst getName]
    lassign [dict get $neighbour_sets $name] left right bottom top
    set total 0.0
    set count 0
    foreach flop $flops {
      lassign $flop flop_name x y
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set total [expr {$total + [late_arrival $flop_name]}]
        incr count
      }
    }
    set neighbours [expr {$total / $count}]
    foreach pin_name $sram_clock_pins {
      set arrival [late_arrival $name/$pin_name]
      set line [format "%-36s %-12s %10.3f %10.3f %8.3f" $name $pin_name $arrival $neighbours [expr {$neighbours - $arrival}]]
      puts $record $line
      puts "memory clock: $line"
    }
  }
  close $record
}

# Collect flop clock pins and tree buffer outputs
sta::worst_slack_cmd max
set flop_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [late_arrival $name]
  if {$arrival eq ""} {
    continue
  }
  lappend flop_pins [list $name {*}[pin_centre [sta::sta_to_db_pin $pin]] $arrival]
}
set taps {}
set neighbour_sets {}
set memory_taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getSourceType] ne "TIMING" || ![string match sg13g2_buf_* $master]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [late_arrival [$inst getName]/X]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list [$net getName] {*}[pin_centre $output] $arrival [llength [$net getITerms]]]
}
puts "cts: [llength $flop_pins] flop clock pins, [llength $taps] tree nets"

# Hang each memory's clock pins on a branch ahead of its neighbours
set reports $out/reports
file mkdir $reports
set record [open $reports/cts_memory_clocks.txt w]
puts $record [format "%-40s %-36s %10s %10s %10s" memory tap neighbours target tap_ns]
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins $iterm
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]

  # Average the flops within reach of the macro's outline
  set left [expr {[$box xMin] / double($dbu) - $sram_neighbour_radius}]
  set right [expr {[$box xMax] / double($dbu) + $sram_neighbour_radius}]
  set bottom [expr {[$box yMin] / double($dbu) - $sram_neighbour_radius}]
  set top [expr {[$box yMax] / double($dbu) + $sram_neighbour_radius}]
  set total 0.0
  set count 0
  foreach flop $flop_pins {
    lassign $flop flop_name x y arrival
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no flops near $name"
  }
  set neighbours [expr {$total / $count}]
  dict set neighbour_sets $name [list $left $right $bottom $top]
  set target [expr {$neighbours - $sram_clock_lead}]

  # Pick the tree net whose driver is closest to the target, allowing for wire
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net_name x y arrival fanout
    if {$fanout >= $cts_cluster_size} {
      continue
    }
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set estimate [expr {$arrival + 0.22 + 0.0004 * $distance}]
    set cost [expr {abs($estimate - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best net_name x y arrival fanout
  set label [regsub -all {[^A-Za-z0-9]} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_memory_$label]
  set x [expr {round($centre_x * $dbu)}]
  # Put the buffer just outside the halo on the pins' side
  set box_bottom [expr {[$box yMin] / double($dbu)}]
  set box_top [expr {[$box yMax] / double($dbu)}]
  if {$centre_y - $box_bottom < $box_top - $centre_y} {
    set y [expr {round(($box_bottom - $macro_halo - 4.0) * $dbu)}]
  } else {
    set y [expr {round(($box_top + $macro_halo + 4.0) * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect [$block findNet $net_name]
  set memory_net [odb::dbNet_create $block clknet_memory_$label]
  $memory_net setSigType CLOCK
  [$buffer findITerm X] connect $memory_net
  foreach iterm $pins {
    $iterm connect $memory_net
  }
  dict set memory_taps $name [list $buffer $target $arrival $centre_x $centre_y]
  puts $record [format "%-40s %-36s %10.3f %10.3f %10.3f" $name $net_name $neighbours $target $arrival]
  puts "cts: $name on $net_name ($arrival ns), neighbours at $neighbours ns, $count flops"
}
close $record

# Join the memory clock pins' diodes to the new nets (flow/guard.tcl)
source flow/guard.tcl
puts "cts: [join_memory_diodes $block] memory diodes joined"

# Legalize the new buffers
detailed_placement
global_connect
estimate_parasitics -placement

# Move each memory buffer to the branch that gives the lead once placed
# The first choice guesses the buffer's wire and delay. The measured delay
# from the tap to the macro pin then sets the second choice.
sta::worst_slack_cmd max
foreach inst $memories {
  set name [$inst getName]
  lassign [dict get $memory_taps $name] buffer target tap_arrival centre_x centre_y
  set added [expr {[late_arrival $name/[lindex $sram_clock_pins 0]] - $tap_arrival}]
  set input [$buffer findITerm A]
  set current [[$input getNet] getName]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net_name x y arrival fanout
    if {$fanout >= $cts_cluster_size && $net_name ne $current} {
      continue
    }
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set cost [expr {abs($arrival + $added - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net_name
    }
  }
  if {$best ne $current} {
    $input disconnect
    $input connect [$block findNet $best]
    puts "cts: $name moved from $current to $best"
  }
}
estimate_parasitics -placement

# Re-read the constraints against the built tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Record the memories' clock arrivals against their neighbours
sta::worst_slack_cmd max
memory_arrivals $reports/cts_memory_arrivals.txt

# Repair setup, then hold with both corners loaded
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies
estimate_parasitics -placement

# Report by corner
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_corners cts
report_design_area
write_db $out/4_cts.odb
