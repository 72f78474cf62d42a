# Top clock tree

source flow/session.tcl
source flow/config/back_end.tcl
open_stage 3_place {slow fast}
read_constraints func
source $platform_dir/setRC.tcl
# The top's wires are estimated with capacitances fitted to its extraction
source flow/config/rc_top.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports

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

# Return the mean late arrival at the top's own flops
proc flop_mean_arrival {} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [late_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Find the partitions' root gates
# Each partition's clock pin is driven by a clock gate at the spine, possibly
# through buffers that repair added in placement.
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  while {![string match $clock_gate_cell [[[$driver getInst] getMaster] getName]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    set driver [$upstream getFirstOutput]
  }
  set gate [$driver getInst]
  lappend root_gates [$inst getName] $gate
  puts "cts: [$inst getName] is clocked by [$gate getName]"
}
if {[llength $root_gates] != 8} {
  error "cts: found [expr {[llength $root_gates] / 2}] partition root gates, not 4"
}

# Put the root gates at the spine centre
# The four gates stand side by side, each beside its partition's clock pin corner.
set centre_x [expr {(2 * $margin_x + 2 * $part_width + $channel_width) / 2.0}]
set centre_y [expr {$margin_y + $part_height + $spine_height / 2.0}]
foreach {part gate} $root_gates {
  lassign [[$block findInst $part] getLocation] part_x part_y
  set side_x [expr {$part_x / double($dbu) < $centre_x ? -1 : 1}]
  set side_y [expr {$part_y / double($dbu) < $centre_y ? -1 : 1}]
  set x [expr {round(($centre_x + $side_x * $root_gate_offset_x) * $dbu)}]
  set y [expr {round(($centre_y + $side_y * $root_gate_offset_y) * $dbu)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# Take the root gates off the clock net
# The tree is built for the top's own flops and its other gates first. The
# partitions' gates then join it early by the partitions' insertion delay.
set clock_net [[$block findBTerm clk] getNet]
foreach {part gate} $root_gates {
  [$gate findITerm CLK] disconnect
}

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $top_cts_sink_buffer \
  -distance_between_buffers $top_cts_buffer_distance \
  -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the root gates on the clock port's net, ahead of the tree
foreach {part gate} $root_gates {
  [$gate findITerm CLK] connect $clock_net
}
estimate_parasitics -placement

# Buffer each partition's clock pin
# The root gate alone drove the partition's clock pin (0.16 pF) with a slew of
# about 1 ns at slow (run top-21). The partition's views and insertion record
# assume an ideal clock there, so flat timing put the partitions' flops 0.28 ns
# later than the views did. A strong buffer beside the pin gives the pin a
# tree's slew.
set part_clock_buffers 0
foreach {part gate} $root_gates {
  set net [[[$block findInst $part] findITerm clk] getNet]
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -load_pins [list $part/clk] \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name partition_clkbuf_$part_clock_buffers -net_name partition_clk_$part_clock_buffers
  set_dont_touch [get_cells partition_clkbuf_$part_clock_buffers]
  incr part_clock_buffers
}
puts "cts: $part_clock_buffers partition clock pins buffered"
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Split clock nets over the fanout limit
# The tree builder leaves some of its own nets above the limit of eight loads
# that the kit's sign-off applies to clocks too (run top-17: the tck root drove
# 16 leaf buffers, an mclk leaf nine). repair_design leaves clock nets alone.
# Every load of such a net gets one more buffer, in groups of at most a cluster
# ordered by x, so the net's sinks stay level with each other.
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock]} {
    error "cts: [$net getName] is driven by a block with [llength $loads] loads"
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y name
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::find_pin $name]
    }
    set location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
    incr split_buffers
    insert_buffer -buffer_cell [$master getName] -load_pins $pins -location $location -buffer_name clksplit_$split_buffers
  }
  puts "cts: [$net getName] split, [llength $loads] loads in $groups groups"
  incr split_nets
}
puts "cts: $split_nets clock nets split with $split_buffers buffers"
if {$split_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Read the partition's insertion delay from its slow timing view
set handle [open $part_insertion]
set insertion_text [read $handle]
close $handle
if {![regexp {mean_ns (\S+)} $insertion_text -> insertion]} {
  error "cts: no insertion delay in $part_insertion"
}
puts "cts: partition insertion delay $insertion ns at slow"

# Line the partitions' flops up with the top's
# Buffers go in on the side that is early: ahead of the root gates when the
# top's tree is slower than a partition's pin plus its own tree, else ahead of
# the top tree's root, behind the point where the root gates branch off.
# Return the clock nets from a pin up to the port, each with the load pin that leads down
proc upstream {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    lappend chain [list $net $iterm]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
  }
  return $chain
}

# Find where the top's tree leaves the root gates' net
# The delay for the top's flops goes in on the load pin that leads from that
# net down to them, whatever buffers repair put on the port's net.
set gate_nets {}
foreach link [upstream [[lindex $root_gates 1] findITerm CLK]] {
  lappend gate_nets [[lindex $link 0] getName]
}
set root_input ""
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  foreach link [upstream $iterm] {
    lassign $link net load
    if {[$net getName] in $gate_nets} {
      set root_input [[$load getInst] getName]/[[$load getMTerm] getName]
      lassign [$load getAvgXY] found root_x root_y
      break
    }
  }
  break
}
if {$root_input eq ""} {
  error "cts: the top's tree does not meet the root gates' clock"
}
set gate_inputs {}
foreach {part gate} $root_gates {
  lappend gate_inputs [$gate getName]/CLK
}
puts "cts: tree root input $root_input"

proc boundary_lead {} {
  global root_gates insertion
  set flops [flop_mean_arrival]
  set total 0.0
  foreach {part gate} $root_gates {
    set total [expr {$total + [late_arrival $part/clk]}]
  }
  set pins [expr {$total / 4.0}]
  return [list $flops $pins [expr {$flops - $pins - $insertion - $::partition_clock_lead}]]
}

set record [open $reports/cts_boundary.txt w]
puts $record [format "%-6s %-6s %10s %10s %10s %10s" step side flops_ns parts_ns insertion error_ns]
set step 0
lassign [boundary_lead] flops pins lead
puts $record [format "%-6d %-6s %10.3f %10.3f %10.3f %10.3f" $step none $flops $pins $insertion $lead]
puts "cts: top flops [format %.3f $flops] ns, partition pins [format %.3f $pins] ns, [format %.3f $lead] ns from the target lead"
while {abs($lead) > $delay_step_ns / 2.0 && $step < $max_delay_steps} {
  incr step
  if {$lead > 0} {
    set side gates
    set loads $gate_inputs
    set location [list $centre_x $centre_y]
  } else {
    set side root
    set loads [list $root_input]
    set location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  }
  set net [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getName]
  insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $loads -location $location \
    -buffer_name clkdelay_$step -net_name clkdelay_net_$step
  set_dont_touch [get_cells clkdelay_$step]
  estimate_parasitics -placement
  set previous $lead
  lassign [boundary_lead] flops pins lead
  puts $record [format "%-6d %-6s %10.3f %10.3f %10.3f %10.3f" $step $side $flops $pins $insertion $lead]
  puts "cts: delay step $step ahead of the $side, [format %.3f $lead] ns from the target lead"
  if {($previous > 0) != ($lead > 0)} {
    break
  }
  if {abs($previous - $lead) < $delay_step_ns / 4.0} {
    error "cts: delay step $step ahead of the $side moved the lead by [format %.3f [expr {$previous - $lead}]] ns"
  }
}
close $record
detailed_placement
estimate_parasitics -placement

# Record each partition's clock pin against the top's flops
proc boundary_report {file_name} {
  global root_gates insertion
  set flops [flop_mean_arrival]
  set handle [open $file_name w]
  puts $handle [format "%-8s %10s %10s %10s %10s" partition pin_ns flops_ns insertion skew_ns]
  foreach {part gate} $root_gates {
    set pin [late_arrival $part/clk]
    puts $handle [format "%-8s %10.3f %10.3f %10.3f %10.3f" $part $pin $flops $insertion [expr {$pin + $insertion - $flops}]]
  }
  close $handle
}
boundary_report $reports/cts_partition_clocks.txt

# Re-read the constraints against the built tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Guard the partitions' pins against antennas
# A partition's abstract carries no antenna figures, so the router can't see
# the gates behind its inputs, nor the drivers behind its outputs. A diode goes
# beside every partition input and beside every gate that a partition drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set guarded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set diode [odb::dbInst_create $block $diode_master partition_antenna_$guarded]
      $diode setLocation [expr {int($x)}] [expr {int($y)}]
      $diode setPlacementStatus PLACED
      $diode setSourceType TIMING
      [$diode findITerm A] connect $net
      incr guarded
    }
  }
}
if {$guarded > 0} {
  detailed_placement
  global_connect
  check_placement -verbose
  puts "cts: $guarded diodes guard the partitions' pins"
}

# Report by corner
boundary_report $reports/cts_partition_clocks_repaired.txt
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_corners cts
report_design_area
write_db $out/4_cts.odb
