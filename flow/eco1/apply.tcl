# ECO 1 patch on the routed top

package require json
source flow/session.tcl
source flow/config/back_end.tcl
set reports $out/reports
file mkdir $reports

# Read the plan and the released database
set plan_file [expr {[info exists ::env(ECO1_PLAN)] ? $::env(ECO1_PLAN) : "$out/plan.json"}]
set handle [open $plan_file]
set plan [json::json2dict [read $handle]]
close $handle
foreach key {source changed_registers remove nets add reconnect registers} {
  if {![dict exists $plan $key]} {
    error "apply: $plan_file has no \"$key\""
  }
}
puts "apply: plan $plan_file, computed from [dict get $plan source]"
set start build/zfb_top/6_final.odb
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "apply: start $start"

# Names
# The database holds a synthesized name's brackets escaped (u_framer.state\[0\])
# and a port bus bit's plain (scan_in[16]), and the plan may give either.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}
proc find_object {kind name} {
  global block
  foreach candidate [list $name [escaped $name] [string map {\\[ [ \\] ]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}
proc plan_inst {name} {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "apply: no instance $name in the database"
  }
  return $inst
}
proc plan_net {name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    error "apply: no net $name in the database or among the plan's new nets"
  }
  return $net
}

# Geometry
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net pins and loads
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}
proc has_driver {net} {
  if {[$net getFirstOutput] ne "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Scan chains
# A chain runs from scan_in through each flop's SCD and Q, lockup latches'
# D and Q, and the buffers and delay cells that repair put on its nets.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc is_latch {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

# Find the scan pins that a net reaches directly or through repeaters
# Each item is {ITERM-OR-BTERM FIRST}, FIRST being the pin on the net itself.
proc scan_successors {net} {
  set found {}
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current first
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set origin [expr {$first eq "" ? $iterm : $first}]
      if {$pin eq "SCD" || ([is_latch $inst] && $pin eq "D")} {
        lappend found [list $iterm $origin]
      } elseif {[is_repeater $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $origin]
        }
      }
    }
  }
  return $found
}

# Trace every top chain from its scan_in and return {PORT {FLOPS}} pairs
proc trace_chains {} {
  global block scan_chains
  set chains {}
  foreach port $scan_chains {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "apply: no net on scan_in\[$port\]"
    }
    set net [$bterm getNet]
    set flops {}
    set steps 0
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        error "apply: chain $port has [llength $next] successors after [llength $flops] flops, on [$net getName]"
      }
      set pin [lindex $next 0 0]
      if {[string match "*dbBTerm*" $pin]} {
        if {[$pin getName] ne "scan_out\[$port\]"} {
          error "apply: chain $port ends at [$pin getName]"
        }
        break
      }
      set inst [$pin getInst]
      if {![is_latch $inst]} {
        lappend flops $inst
      }
      set net [[$inst findITerm Q] getNet]
      if {[incr steps] > 100000} {
        error "apply: chain $port does not end"
      }
    }
    lappend chains $port $flops
  }
  return $chains
}

# Trace a clock pin back to its source through buffers, inverters and gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "apply: [[$iterm getInst] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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
  error "apply: clock of [[$iterm getInst] getName] is too deep"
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

# Check the chains against the mean, the partitions' four times over
proc chain_spread {chains} {
  global part_scan_record
  set lengths {}
  set handle [open $part_scan_record]
  foreach line [split [string trim [read $handle]] \n] {
    lappend lengths {*}[lrepeat 4 [lindex $line 1]]
  }
  close $handle
  foreach {port flops} $chains {
    lappend lengths [llength $flops]
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean)}]
  }
  return [list $mean $worst [llength $lengths]]
}

# Check the released chain record
set start_chains build/zfb_top/scan_chains.txt
set chains [trace_chains]
set handle [open $start_chains]
set recorded [string trim [read $handle]]
close $handle
set traced {}
foreach {port flops} $chains {
  lappend traced "$port [llength $flops]"
}
if {[join $traced \n] ne $recorded} {
  error "apply: the chains traced in $start ([join $traced {, }]) differ from $start_chains"
}
puts "apply: [llength $scan_chains] top chains traced as $start_chains records them"
set chain_of [dict create]
foreach {port flops} $chains {
  foreach inst $flops {
    dict set chain_of $inst $port
  }
}

# Record each instance's place and master, and each net's pins
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Open the routing to patch
remove_fillers
global_route -start_incremental

# Hold every released cell in place for the whole stage
# LOCKED keeps each legalization from moving them, the one too that
# repair_antennas runs over the whole block when it inserts diodes: in trial
# eco1-trial-1, whose first repair round held cells only around its own
# legalization, that one moved 241 unchanged cells and a clock buffer.
# The fillers are out at this point, and new ones go in after routing.
array set status_before {}
foreach inst [$block getInsts] {
  set status_before([$inst getName]) [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Check that no released cell has moved or changed, set their status back and
# write the names of those that remain, for the repair rounds to hold
proc free_released {} {
  global block before status_before out
  set changed {}
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists status_before($name)]} {
      continue
    }
    if {$before($name) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      lappend changed $name
    }
    $inst setPlacementStatus $status_before($name)
    lappend names $name
  }
  if {[llength $changed]} {
    error "apply: [llength $changed] released cells moved or changed: [join [lrange $changed 0 19] {, }]"
  }
  set handle [open $out/held.txt w]
  puts $handle [join [lsort $names] \n]
  close $handle
  puts "apply: [llength $names] released cells unchanged, listed in $out/held.txt"
}

# Make the new nets
set new_nets 0
foreach name [dict get $plan nets] {
  if {[find_object Net $name] ne "NULL"} {
    error "apply: new net $name is already in the database"
  }
  odb::dbNet_create $block [escaped $name]
  incr new_nets
}

# Add the new cells, the flops as their scan twins
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set registers {}
foreach name [dict get $plan registers] {
  lappend registers [escaped $name]
}
set added {}
set added_flops {}
foreach entry [dict get $plan add] {
  set name [escaped [dict get $entry name]]
  set master_name [dict get $entry master]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "apply: no master $master_name for $name"
  }
  if {$name in $registers} {
    if {![dict exists $scan_twin $master_name]} {
      error "apply: no scan twin for $name ($master_name)"
    }
    set master [$db findMaster [dict get $scan_twin $master_name]]
    lappend added_flops $name
  } elseif {[$master isSequential]} {
    error "apply: $name ($master_name) is a flop that the plan's registers leave out"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "apply: $name is already in the database"
  }
  dict for {pin net_name} [dict get $entry connections] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "apply: $master_name has no pin $pin ($name)"
    }
    $iterm connect [plan_net $net_name]
  }
  lappend added $inst
}
if {[llength $added_flops] != [llength $registers]} {
  error "apply: the plan's registers name [llength $registers] flops, of which [llength $added_flops] are added"
}
puts "apply: [llength $added] cells added, [llength $added_flops] of them flops made scan flops"

# Reconnect the kept cells' pins
foreach entry [dict get $plan reconnect] {
  set inst [plan_inst [dict get $entry inst]]
  set iterm [$inst findITerm [dict get $entry pin]]
  if {$iterm eq "NULL"} {
    error "apply: [$inst getName] has no pin [dict get $entry pin]"
  }
  $iterm disconnect
  $iterm connect [plan_net [dict get $entry net]]
}
puts "apply: [llength [dict get $plan reconnect]] pins reconnected"

# Remove the old cells, closing each chain around a removed scan flop
set touched [dict create]
set removed 0
set bypassed 0
foreach name [dict get $plan remove] {
  set inst [plan_inst $name]
  if {[lsearch -exact $added $inst] >= 0} {
    error "apply: $name is both added and removed"
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set previous [$scan_in getNet]
    foreach item [scan_successors [[$inst findITerm Q] getNet]] {
      lassign $item pin first
      set driver [$previous getFirstOutput]
      if {([string match "*dbBTerm*" $pin] || [is_latch [$pin getInst]]) && $driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] && ![may_end_segment [$driver getInst]]} {
        error "apply: removing $name would end a segment on [[$driver getInst] getName], which may be a synchronizer's first stage"
      }
      $first disconnect
      $first connect $previous
      incr bypassed
    }
    if {[dict exists $chain_of $inst]} {
      set port [dict get $chain_of $inst]
      dict unset chain_of $inst
      puts "apply: [$inst getName] taken out of chain $port"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "apply: $removed cells removed, $bypassed scan pins moved around removed scan flops"

# Drop the nets that nothing uses, and stop on a net left undriven or unread
set dropped 0
set broken {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  if {![has_driver $net]} {
    lappend broken "$name has no driver"
  } elseif {[load_count $net] == 0} {
    lappend broken "$name has no load"
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" && ($pin ne "SCD" && $pin ne "SCE" || [$inst getName] ni $added_flops)} {
      lappend broken "[$inst getName]/$pin is not connected"
    }
  }
}
foreach name [dict get $plan nets] {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    continue
  }
  if {![has_driver $net]} {
    lappend broken "[$net getName] has no driver"
  } elseif {[load_count $net] == 0} {
    lappend broken "[$net getName] has no load"
  }
}
if {[llength $broken]} {
  error "apply: the patched netlist is broken: [join [lsort -unique $broken] {; }]"
}
puts "apply: $dropped nets left unused and dropped"

# Check that every changed register is in the database
foreach name [dict get $plan changed_registers] {
  set inst [find_object Inst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "apply: changed register $name is not a flop in the patched database"
  }
}

# Place each new cell at the mean of its neighbours
# Only nets of a few pins count, so that a clock, a reset or the scan enable
# does not pull a cell towards its root. A cell whose neighbours are all new is
# placed once they are.
set placed [dict create]
set waiting $added
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists before([$neighbour getName])] || [dict exists $placed $neighbour]} {
          lappend points [centre $neighbour]
        }
      }
    }
    if {![llength $points]} {
      lappend still $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "apply: no placed neighbour for [join [lmap inst $still {$inst getName}] {, }]"
  }
  set waiting $still
}

# Hang each new load on the nearest branch of its net's buffer tree
# Buffers repeat a net without changing it, so a new pin may take any net of
# the tree below the net's source, and no net takes more than the library's
# fanout of 8. A data pin that finds no room stays on the plan's net for repair
# to buffer. A clock pin takes a leaf, whose loads are all sinks, below the
# plan's net, or below the nearest net above it that has one with room, so
# that it stays in the same part of the tree: the tree above clk_regs also
# feeds the partitions' clock gates, ahead of the top's flops.
set max_fanout 8
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set parent [tree_parent $net]
    if {$parent eq "NULL"} {
      return $net
    }
    set net $parent
  }
  error "apply: buffer tree above [$net getName] is too deep"
}
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}
# Each net is listed once: where a buffer reads a net below itself the walk
# would otherwise go round that loop for ever, and the stop on such a buffer
# below could never fire (its test hung there, see flow/eco1/stops_test.tcl).
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}
proc is_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      return 0
    }
    if {[[$inst getMaster] isSequential]} {
      incr sinks
    }
  }
  return [expr {$sinks > 0}]
}

# Find the nearest net with room among the candidates, or ""
proc nearest_net {iterm candidates clock} {
  global max_fanout
  set inst [$iterm getInst]
  set here [centre $inst]
  set best ""
  set best_distance Inf
  foreach candidate $candidates {
    set loads [load_count $candidate]
    if {$candidate ne [$iterm getNet]} {
      incr loads
    }
    if {$loads > $max_fanout || ($clock && ![is_leaf $candidate])} {
      continue
    }
    foreach other [$candidate getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set gap [distance $here [centre [$other getInst]]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $candidate
      }
    }
  }
  return [list $best $best_distance]
}
# The nets that a buffer drives, directly or through more buffers
# A new buffer on a released net is itself part of that net's tree, so its
# own nets are never a branch for its input: run eco1-1's fourth attempt hung
# each of the plan's 45 load buffers on its own output, and the gate-level
# four-state check read reg_ack as unknown throughout.
proc nets_below {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return {}
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  return [tree_nets $output]
}
proc branches {inst nets} {
  set below [nets_below $inst]
  set kept {}
  foreach net $nets {
    if {[lsearch -exact $below $net] < 0} {
      lappend kept $net
    }
  }
  return $kept
}
proc nearest_branch {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  set clock [expr {[$net getSigType] eq "CLOCK" || ([[$inst getMaster] isSequential] && $pin in {CLK GATE GATE_N})}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {!$clock} {
    lassign [nearest_net $iterm [branches $inst [tree_nets [tree_root $net]]] 0] best gap
    if {$best eq ""} {
      return [list $net ""]
    }
    return [list $best [expr {$gap / double($dbu)}]]
  }
  for {set top $net} {$top ne "NULL"} {set top [tree_parent $top]} {
    lassign [nearest_net $iterm [branches $inst [tree_nets $top]] 1] best gap
    if {$best ne ""} {
      return [list $best [expr {$gap / double($dbu)}]]
    }
  }
  error "apply: no clock leaf with room below [$net getName] for [$inst getName]/$pin"
}
set moved_loads 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![info exists pins_before([$net getName])]} {
      continue
    }
    lassign [nearest_branch $iterm] branch gap
    if {$branch ne $net} {
      $iterm disconnect
      $iterm connect $branch
      incr moved_loads
    }
    if {$gap eq ""} {
      puts "apply: [$inst getName]/[[$iterm getMTerm] getName] on [$branch getName], over the fanout limit until repair"
    } else {
      puts [format "apply: %s/%s on %s, %.1f um from its nearest pin" [$inst getName] [[$iterm getMTerm] getName] [$branch getName] $gap]
    }
  }
}
puts "apply: $moved_loads new loads moved down their nets' buffer trees"

# Stop on a new buffer that reads a net below itself
foreach inst $added {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    if {[lsearch -exact [nets_below $inst] $input] >= 0} {
      error "apply: [$inst getName] reads [$input getName], which it drives"
    }
  }
}

# Stitch each new flop into the nearest top chain of its clock
# The new flop goes ahead of the nearest chain flop of the same clock and edge.
# It takes over that flop's scan input and feeds it, so no segment changes its
# end and no lockup latch is needed.
set scan_enable_root [tree_root [[$block findBTerm scan_en] getNet]]
set domains [dict create]
dict for {flop port} $chain_of {
  dict set domains $flop [clock_source [$flop findITerm CLK]]
}
foreach name $added_flops {
  set inst [$block findInst $name]
  set domain [clock_source [$inst findITerm CLK]]
  set here [centre $inst]
  set best ""
  set best_distance Inf
  dict for {flop port} $chain_of {
    if {[dict get $domains $flop] ne $domain} {
      continue
    }
    set gap [distance $here [centre $flop]]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $flop
    }
  }
  if {$best eq ""} {
    error "apply: no top chain flop on [lindex $domain 0] for $name"
  }
  set port [dict get $chain_of $best]
  set previous [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  [$inst findITerm SCD] connect $previous
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set chain_of $inst $port
  dict set domains $inst $domain

  # Take the scan enable from the nearest branch of its tree
  set enable [$inst findITerm SCE]
  $enable connect $scan_enable_root
  lassign [nearest_branch $enable] branch gap
  $enable disconnect
  $enable connect $branch
  puts [format "apply: %s stitched into chain %s ahead of %s, %.1f um away, scan enable on %s" \
    $name $port [$best getName] [expr {$best_distance / double($dbu)}] [$branch getName]]
}

# Check the chains' ends and lengths
set chains [trace_chains]
set handle [open $out/scan_chains.txt w]
foreach {port flops} $chains {
  if {![may_end_segment [lindex $flops end]]} {
    error "apply: chain $port ends on [[lindex $flops end] getName], which may be a synchronizer's first stage"
  }
  puts $handle "$port [llength $flops]"
  puts "apply: chain $port has [llength $flops] flops"
}
close $handle
lassign [chain_spread $chains] mean worst count
puts [format "apply: %d chains, mean %.1f flops, worst %.2f%% from the mean" $count $mean [expr {100 * $worst}]]
if {$worst > 0.10} {
  error "apply: a chain lies more than 10% from the mean"
}

# Legalize with the given cells held where they are
proc legalize_holding {insts} {
  set held {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "apply: legalized with [llength $held] cells held in place"
}

# Legalize the new cells, every released cell being held
detailed_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "apply: %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# Take the wires off every net whose pins changed and every net of a new or moved cell
set nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set nets $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    continue
  }
  if {$before($name) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
if {$moved > 0} {
  error "apply: $moved unchanged cells moved in legalization"
}
puts "apply: [dict size $nets] nets to route again: [join [lsort [dict keys $nets]] {, }]"
if {[dict size $nets] == 0} {
  # Nothing to route: the routed database goes on as it is
  global_route -end_incremental -congestion_report_file $reports/apply_congestion.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  puts "apply: no change, 0 violations left"
  free_released
  write_db $out/5_1_apply.odb
  exit
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/apply_congestion.rpt

# Route the changed nets, then mend antennas as detailed routing does
filler_placement $filler_cells
global_connect
check_placement -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/apply_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
set round 0
while {[set antenna_nets [check_antennas -report_file $reports/apply_antennas_$round.txt]] > 0 && $round < $antenna_route_rounds} {
  incr round
  puts "apply: antenna round $round for $antenna_nets nets"
  remove_fillers
  set routed [$block getInsts]
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  legalize_holding $routed
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/apply_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
}
puts "apply: $antenna_nets nets break the antenna rule after $round rounds"

# Count the router's markers
set markers 0
if {[file exists $reports/apply_violations.rpt]} {
  set handle [open $reports/apply_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "apply: $markers violations left"
free_released
write_db $out/5_1_apply.odb
