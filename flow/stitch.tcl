# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin back to its source through buffers, inverters and gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$net getName] $inverted]
    }
  }
  error "scan: clock of [[$iterm getInst] getName] is too deep"
}

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose output feeds exactly one other flop's data input may be a
# synchronizer's first stage, which must not end a chain or a domain segment.
proc may_end_segment {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 1
  }
  set load [lindex $loads 0]
  return [expr {!([[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D")}]
}

# Order instances by nearest neighbour from a start point
proc nearest_order {insts start} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[centre $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set point [lindex $points $best]
    lappend order [lindex $point 0]
    lassign [lrange $point 1 2] x y
    set points [lreplace $points $best $best]
  }
  return $order
}

# Location of a port's first pin
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect scan flops by clock domain
set domains [dict create]
set edge [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  dict lappend domains $source $inst
  dict set edge $inst [expr {$inverted ? "fall" : "rise"}]
}
set total 0
set main ""
dict for {source members} $domains {
  puts "scan: [llength $members] flops on $source"
  incr total [llength $members]
  if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
    set main $source
  }
}
set chain_count [llength $scan_chains]

# Cut the block into strips of equal flop count, one per chain
set by_x {}
dict for {source members} $domains {
  foreach inst $members {
    lappend by_x [list $inst [lindex [centre $inst] 0]]
  }
}
set by_x [lsort -integer -index 1 $by_x]
for {set k 0} {$k < $chain_count} {incr k} {
  set target($k) [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  set first [expr {$k * ($total / $chain_count) + min($k, $total % $chain_count)}]
  set strip_end($k) [lindex $by_x [expr {$first + $target($k) - 1}] 1]
  set extra($k) {}
}

# Put each other domain in the middle of the chain whose strip holds its centre
dict for {source members} $domains {
  if {$source eq $main} {
    continue
  }
  set sum 0
  foreach inst $members {
    incr sum [lindex [centre $inst] 0]
  }
  set mean_x [expr {$sum / [llength $members]}]
  set k 0
  while {$k < $chain_count - 1 && $mean_x > $strip_end($k)} {
    incr k
  }
  lappend extra($k) $source
}

# Fill the chains with main-domain flops in strip order
set main_flops {}
foreach item [lsort -integer -index 1 [lmap inst [dict get $domains $main] {list $inst [lindex [centre $inst] 0]}]] {
  lappend main_flops [lindex $item 0]
}
set next 0
for {set k 0} {$k < $chain_count} {incr k} {
  set capacity $target($k)
  foreach source $extra($k) {
    incr capacity -[llength [dict get $domains $source]]
  }
  if {$capacity < 2} {
    error "scan: chain [lindex $scan_chains $k] has no room for its main-domain flops"
  }
  set main_part($k) [lrange $main_flops $next [expr {$next + $capacity - 1}]]
  incr next $capacity
}

# Order a segment, falling-edge flops first, and keep a safe flop at its end
proc order_segment {insts start} {
  global edge
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[dict get $edge $inst] eq "fall"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [nearest_order $falling $start]
  if {[llength $order] > 0} {
    set start [centre [lindex $order end]]
  }
  set order [concat $order [nearest_order $rising $start]]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[may_end_segment $inst] && [dict get $edge $inst] eq [dict get $edge [lindex $order $last]]} {
      set order [lreplace $order $index $index]
      lappend order $inst
      return $order
    }
  }
  error "scan: no flop may end the segment that starts at [[lindex $insts 0] getName]"
}

# Find or make the net on a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch every chain, with a lockup latch wherever the clock changes
set latches 0
set handle [open $out/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set port_index [lindex $scan_chains $k]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]

  # Build the segments: main flops split around the other domains
  set start [port_location $scan_in]
  set main_order [order_segment $main_part($k) $start]
  set half [expr {[llength $main_order] / 2}]
  set segments [list [order_segment [lrange $main_order 0 [expr {$half - 1}]] $start]]
  foreach source $extra($k) {
    set start [centre [lindex $segments end end]]
    lappend segments [order_segment [dict get $domains $source] $start]
  }
  if {[llength $segments] > 1} {
    set start [centre [lindex $segments end end]]
    lappend segments [order_segment [lrange $main_order $half end] $start]
  } else {
    set segments [list $main_order]
  }

  # Connect scan_in, the flops and the latches
  set source_net [port_net $block [$scan_in getName]]
  set length 0
  set segment_index 0
  foreach segment $segments {
    if {$segment_index > 0} {
      set tail [lindex $segments [expr {$segment_index - 1}] end]
      set latch_master [expr {[dict get $edge $tail] eq "fall" ? "sg13g2_dlhrq_1" : "sg13g2_dllrq_1"}]
      set gate_pin [expr {[dict get $edge $tail] eq "fall" ? "GATE" : "GATE_N"}]
      set name "scan_lockup_${port_index}_$segment_index"
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] $name]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
      lassign [centre $tail] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source_net
      [$latch findITerm $gate_pin] connect [[$tail findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source_net
      incr latches
    }
    foreach inst $segment {
      [$inst findITerm SCD] connect $source_net
      set source_net [[$inst findITerm Q] getNet]
      incr length
    }
    incr segment_index
  }

  # Move scan_out from its tie to the last flop
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain $port_index has $length flops in [llength $segments] segments"
  puts $handle "$port_index $length"
}
close $handle
puts "scan: $total flops in $chain_count chains, $latches lockup latches"

# Compare every chain of the block with the mean, the partitions' four times over
if {[info exists part_scan_record]} {
  set lengths {}
  set handle [open $part_scan_record]
  foreach line [split [string trim [read $handle]] "\n"] {
    lappend lengths {*}[lrepeat 4 [lindex $line 1]]
  }
  close $handle
  set handle [open $out/scan_chains.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    lappend lengths [lindex $line 1]
  }
  close $handle
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean)}]
  }
  set verdict [expr {$worst <= 0.10 ? "within" : "OUTSIDE"}]
  puts [format "scan: %d chains, mean %.1f flops, worst %.1f%% from the mean, %s 10%%" [llength $lengths] $mean [expr {100 * $worst}] $verdict]
}
