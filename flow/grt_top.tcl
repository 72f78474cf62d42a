# Top-level global routing setup

# Estimate the top's wires with capacitances fitted to its extraction
# With the kit's values, global routing read the worst window selector path at
# +0.98 ns and extraction after detailed routing at -0.70 ns (run top-17):
# the kit's Metal5 capacitance is 0.086 fF/um, the extracted 0.210 fF/um, and
# the long spine nets run on Metal5 (runs/top-19.rst).
source flow/config/rc_top.tcl

# Repair setup with a margin for what the estimate still misses: detours of
# the detailed route and its coupling on the busiest spine nets.
set setup_margin 0.15

# Buffer the south edge's nets at the channel mouth
# Repair buffers long wires along each net's Steiner tree, which runs from the
# south pins straight over a partition or down a margin to the spine. A buffer
# at the south channel's mouth splits such a net into a run up the channel and
# a run along the spine, so repair's buffers land on rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_limit [expr {$margin_y * $dbu}]
set spine_bottom [expr {($margin_y + $part_height) * $dbu}]
set mouth_x [expr {($margin_x + $part_width + $channel_width / 2.0)}]
set mouth_y [expr {$margin_y + $part_height + 2 * $part_halo}]
set mouth_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver_y ""
  set north_loads {}
  set south_loads {}
  set other_loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set y [[[$iterm getInst] getBBox] yMin]
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "grt: no timing pin for $name"
    }
    if {[$iterm isOutputSignal]} {
      set driver_y $y
    } elseif {$y < $south_limit} {
      lappend south_loads $pin
    } elseif {$y >= $spine_bottom} {
      lappend north_loads $pin
    } else {
      incr other_loads
    }
  }
  set south_ports 0
  foreach bterm [$net getBTerms] {
    set y [[$bterm getBBox] yMin]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_y $y
    } elseif {$y < $south_limit} {
      incr south_ports
    }
  }
  if {$driver_y eq ""} {
    continue
  }
  set location [list $mouth_x $mouth_y]
  set buffer_name mouth_[expr {$mouth_buffers + 1}]
  if {$driver_y < $south_limit && [llength $north_loads] > 0} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $north_loads -location $location -buffer_name $buffer_name
  } elseif {$driver_y >= $spine_bottom && $south_ports > 0} {
    # Buffer the whole net when it drives a south port, which cannot be a load pin
    if {[llength $north_loads] > 0 || $other_loads > 0} {
      puts "grt: [$net getName] drives a south port and the spine, left as it is"
      continue
    }
    insert_buffer -buffer_cell $delay_buffer -net [sta::find_net [$net getName]] -location $location -buffer_name $buffer_name
  } elseif {$driver_y >= $spine_bottom && [llength $south_loads] > 0} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $south_loads -location $location -buffer_name $buffer_name
  } else {
    continue
  }
  incr mouth_buffers
}
puts "grt: $mouth_buffers buffers at the south channel's mouth"
detailed_placement

# Reduce the layers' capacity
# The spine's east half carries the broadcast, the lanes and the coarse input
# across, at about 90% of Metal3 and Metal5 with reductions of 0.25 and 0.1,
# and the nets that found no room went round the partitions through the
# margins. The spine's reductions replace those of the horizontal layers.
foreach {layer adjustment} [concat $top_layer_adjustments $spine_layer_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
