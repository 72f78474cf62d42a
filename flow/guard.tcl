# Antenna guards at the pins of hardened blocks
#
# Neither the router's antenna check nor the kit's deck as shipped sees the
# metal and the gates inside a hardened block: a memory's own Metal2 behind an
# input takes up to 41% of the limit of 200, and a partition's driver joins its
# output pin only on the metal that the partition routed it on. A diode counts
# only from the metal that joins it, so each input of a hardened block, and
# each gate that a hardened block's output drives, gets a diode of its own
# beside it, on the same net:
#
# * memory inputs: a diode fixed in the first rows outside the macro's halo,
#   straight in front of the pin, made before global placement and joined to
#   the pin's net once each constant pin has its own tie cell, the clock pins
#   once the tree gives them their nets (reserve_memory_diodes,
#   join_memory_diodes);
# * gates driven by a memory, partition inputs and gates driven by a
#   partition: a diode put at the pin and legalized, wherever no diode on the
#   pin's net stands within reach (guard_block_pins).
#
# Repair that splits a net parts pins from their diodes, and a diode adds a
# load to its net. After the last repair that may rebuffer, global routing and
# each ECO round settle the guards (settle_guards): every memory diode back on
# its pin's net, a diode beside every pin left without one, and a leaf buffer
# for each run of pins and diodes on a net that the diodes put over the fanout
# limit. The final stage of each level stops if a pin is left without its
# diode (check_block_guards).

# A diode on the pin's net within this distance of the pin guards it.
# A memory's own diode stands its halo of 40 um and up to three rows from the
# pin; legalization in the top's crowded channels sets a diode up to 80 um
# from its pin.
set guard_reach_um 80

# Rows outside a memory's halo that hold its diodes, nearest first
set memory_diode_rows 4

# The leaf buffer of a run of pins and their diodes on a crowded net, sized by repair
set guard_leaf_buffer sg13g2_buf_2

# The name of the diode of a memory pin
proc memory_diode_name {inst pin_name} {
  return "antenna_[regsub -all {[^A-Za-z0-9]} [$inst getName]/$pin_name _]"
}

# The memories of the block, by name
proc block_memories {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The centre of an instance pin in database units
proc guard_pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Whether an instance pin is a signal or clock input
proc guard_is_input {iterm} {
  return [expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Make a fixed (FIRM), unconnected diode in front of every memory input
# The diodes go in the rows outside the halo on the pins' side, each at the
# free site nearest the pin, in the nearest row whose free site lies within
# two diode widths of the pin, else wherever the offset is least.
proc reserve_memory_diodes {block diode_master halo} {
  set dbu [$block getDbUnitsPerMicron]
  set width [$diode_master getWidth]
  set halo_dbu [expr {round($halo * $dbu)}]
  set made 0
  set record {}
  foreach inst [block_memories $block] {
    set box [$inst getBBox]
    set pins {}
    set below 0
    set above 0
    foreach iterm [$inst getITerms] {
      if {![guard_is_input $iterm]} {
        continue
      }
      lassign [guard_pin_centre $iterm] x y
      lappend pins [list $x $iterm]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        incr below
      } else {
        incr above
      }
    }
    if {$below && $above} {
      error "guard: [$inst getName] has inputs on both its north and south edges"
    }
    # The rows outside the halo on the pins' side, nearest first
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] - $halo_dbu || [$row_box xMin] >= [$box xMax] + $halo_dbu} {
        continue
      }
      if {$below && [$row_box yMax] <= [$box yMin] - $halo_dbu} {
        lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
      } elseif {$above && [$row_box yMin] >= [$box yMax] + $halo_dbu} {
        lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
      }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::memory_diode_rows * 8}]]
    # Keep the rows of the nearest few row heights; a row may be split by a
    # halo into segments
    set nearest {}
    set heights {}
    foreach entry $rows {
      lassign $entry distance row
      if {[lsearch -exact $heights $distance] < 0} {
        if {[llength $heights] == $::memory_diode_rows} {
          continue
        }
        lappend heights $distance
      }
      lappend nearest $entry
    }
    if {![llength $nearest]} {
      error "guard: no rows outside the halo of [$inst getName]"
    }
    # Taken intervals per row
    set taken [dict create]
    foreach entry $nearest {
      dict set taken [lindex $entry 1] {}
    }
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_x iterm
      set best ""
      foreach entry $nearest {
        lassign $entry distance row
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        # Candidate sites on either side of the pin, nearest first
        set want [expr {$pin_x - $width / 2}]
        set start [expr {$origin + round(double($want - $origin) / $site) * $site}]
        set found ""
        for {set step 0} {$step < 400} {incr step} {
          foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
              continue
            }
            set free 1
            foreach interval [dict get $taken $row] {
              lassign $interval low high
              if {$x < $high && $x + $width > $low} {
                set free 0
                break
              }
            }
            if {$free} {
              set found $x
              break
            }
          }
          if {$found ne ""} {
            break
          }
        }
        if {$found eq ""} {
          continue
        }
        set offset [expr {abs($found + $width / 2 - $pin_x)}]
        set cost [expr {$offset + $distance}]
        if {$offset <= 2 * $width} {
          set best [list $row $found $cost]
          break
        }
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best [list $row $found $cost]
        }
      }
      if {$best eq ""} {
        error "guard: no free site for the diode of [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best row x cost
      dict lappend taken $row [list $x [expr {$x + $width}]]
      set name [memory_diode_name $inst [[$iterm getMTerm] getName]]
      set diode [odb::dbInst_create $block $diode_master $name]
      if {$diode eq "NULL"} {
        error "guard: could not make $name"
      }
      $diode setOrient [$row getOrient]
      $diode setLocation $x [[$row getBBox] yMin]
      $diode setPlacementStatus FIRM
      $diode setSourceType TIMING
      lappend record [expr {$cost / double($dbu)}]
      incr made
    }
  }
  set record [lsort -real $record]
  if {$made} {
    puts [format "guard: %d memory diodes reserved, distance from the pin %.1f um median, %.1f um at most" $made [lindex $record [expr {$made / 2}]] [lindex $record end]]
  }
  return $made
}

# Whether a tie cell drives the net
proc guard_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Join each memory diode to its pin's net
# Clock pins are left out until the tree gives them their nets, and constant
# pins until each has its own tie cell, if so asked. Returns the number of
# diodes joined or moved to another net.
proc join_memory_diodes {block {clocks 1} {constants 1}} {
  global sram_clock_pins
  set joined 0
  foreach inst [block_memories $block] {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set diode [$block findInst [memory_diode_name $inst $pin_name]]
      if {$diode eq "NULL"} {
        continue
      }
      if {!$clocks && $pin_name in $sram_clock_pins} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "guard: [$inst getName]/$pin_name is not connected"
      }
      if {!$constants && [guard_tied $net]} {
        continue
      }
      set diode_pin [$diode findITerm A]
      if {[$diode_pin getNet] eq $net} {
        continue
      }
      if {[$diode_pin getNet] ne "NULL"} {
        $diode_pin disconnect
      }
      $diode_pin connect $net
      incr joined
    }
  }
  return $joined
}

# Put a buffer between a net and some of its load pins
# The buffer takes the name given and its output net that name with _out, as
# Verilog keeps one name space for both; the buffer stands at
# x, y in database units until it is legalized. The database tells timing of
# each change.
proc guard_buffer {block net master iterms x y name} {
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "guard: could not make $name"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  set leaf [odb::dbNet_create $block ${name}_out]
  if {$leaf eq "NULL"} {
    error "guard: could not make the net ${name}_out"
  }
  $leaf setSigType SIGNAL
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      error "guard: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$net getName]"
    }
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $leaf
  return $buffer
}

# The loads of a net in units that must stay together
# Each unit is a load pin with the diodes that guard it: a memory pin with its
# own diode, any other pin with the diodes nearest to it. Returns the number
# of output ports on the net, which stay where they are, and the units, each
# a list of its cluster (the memory's name, or "" for a cell), its centre in
# database units and its instance pins.
proc guard_units {block net diode_master} {
  set ports 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr ports
    }
  }
  set diodes {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {![guard_is_input $iterm]} {
      continue
    }
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes $iterm
    } else {
      lappend pins $iterm
    }
  }
  set owned [dict create]
  set loose {}
  foreach diode $diodes {
    lassign [guard_pin_centre $diode] dx dy
    set owner ""
    set nearest ""
    foreach pin $pins {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] && [memory_diode_name $inst [[$pin getMTerm] getName]] eq [[$diode getInst] getName]} {
        set owner $pin
        break
      }
      lassign [guard_pin_centre $pin] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set owner $pin
      }
    }
    if {$owner eq ""} {
      lappend loose $diode
    } else {
      dict lappend owned $owner $diode
    }
  }
  set units {}
  foreach pin [concat $pins $loose] {
    set inst [$pin getInst]
    set cluster ""
    if {[[$inst getMaster] isBlock]} {
      set cluster [$inst getName]
    }
    lassign [guard_pin_centre $pin] x y
    set members [list $pin]
    if {[dict exists $owned $pin]} {
      lappend members {*}[dict get $owned $pin]
    }
    lappend units [list $cluster $x $y $members]
  }
  return [list $ports $units]
}

# The number of loads of a net's units and ports
proc guard_loads {ports units} {
  set loads $ports
  foreach unit $units {
    incr loads [llength [lindex $unit 3]]
  }
  return $loads
}

# Split each net whose loads, its diodes among them, pass the fanout limit
# A diode adds a load to its net. The units of a crowded net (guard_units)
# are packed, by cluster and then from west to east, into runs of at most
# max_fanout loads, and each run of two or more loads gets a leaf buffer of
# its own at its centre, so that no pin is parted from its diode. A net still
# over the limit is split again, each time one level nearer the driver, up to
# five levels. Returns the number of buffers made; the caller legalizes them.
proc split_crowded_nets {block diode_master max_fanout buffer_cell prefix} {
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} {
    error "guard: no cell $buffer_cell"
  }
  set made 0
  set crowded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [guard_tied $net]} {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[guard_is_input $iterm]} {
        incr loads
      }
    }
    if {$loads > $max_fanout} {
      lappend crowded [$net getName]
    }
  }
  foreach name $crowded {
    for {set pass 1} {$pass <= 5} {incr pass} {
      set net [$block findNet $name]
      lassign [guard_units $block $net $diode_master] ports units
      if {[guard_loads $ports $units] <= $max_fanout} {
        break
      }
      set units [lsort -index 0 [lsort -integer -index 1 $units]]
      set groups {}
      set group {}
      set size 0
      set cluster ""
      foreach unit $units {
        lassign $unit unit_cluster x y pins
        if {[llength $group] && ($unit_cluster ne $cluster || $size + [llength $pins] > $max_fanout)} {
          lappend groups $group
          set group {}
          set size 0
        }
        set cluster $unit_cluster
        lappend group $unit
        incr size [llength $pins]
      }
      lappend groups $group
      foreach group $groups {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $group {
          lassign $unit unit_cluster x y unit_pins
          lappend pins {*}$unit_pins
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        if {[llength $pins] < 2} {
          continue
        }
        set buffer_name ${prefix}_leaf_$made
        while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_out] ne "NULL"} {
          append buffer_name _
        }
        guard_buffer $block $net $buffer_master $pins [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}] $buffer_name
        incr made
      }
    }
    set loads [guard_loads {*}[guard_units $block [$block findNet $name] $diode_master]]
    if {$loads > $max_fanout} {
      puts "guard: $name still drives $loads loads after five levels of buffers"
    }
  }
  return $made
}

# Settle the guards of every pin of a hardened block after the stage's repair
# Repair that splits a net may leave a memory diode on the other piece, and a
# buffer that repair puts in front of a pin leaves the pin without a diode.
# Each memory diode joins its pin's net again (the clock pins' too, if clocks
# is set), a diode goes beside each pin left without one, and each net that
# the diodes put over the fanout limit is split with its pins and diodes kept
# together. Later repair in the stage must not rebuffer these nets, so it only
# sizes cells. The caller legalizes the new cells.
proc settle_guards {block diode_master clocks prefix} {
  set joined [join_memory_diodes $block $clocks]
  set added [llength [guard_block_pins $block $diode_master $prefix]]
  set buffers [split_crowded_nets $block $diode_master $::max_fanout $::guard_leaf_buffer $prefix]
  puts "guard: $joined memory diodes joined again, $added diodes put beside pins, $buffers leaf buffers for nets over the fanout limit"
  return [list $joined $added $buffers]
}

# Return the pins of hardened blocks that have no diode on their net within reach
# Each is a list of the pin, its net and its centre.
proc unguarded_block_pins {block diode_master reach} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
      }
      set diodes {}
      foreach sink [$net getITerms] {
        if {[[$sink getInst] getMaster] eq $diode_master} {
          lappend diodes [guard_pin_centre $sink]
        }
      }
      if {[$iterm getIoType] eq "INPUT"} {
        set pins [list $iterm]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set pins {}
        foreach sink [$net getITerms] {
          if {[guard_is_input $sink]} {
            if {![[[$sink getInst] getMaster] isBlock] && [[$sink getInst] getMaster] ne $diode_master} {
              lappend pins $sink
            }
          }
        }
      } else {
        continue
      }
      foreach pin $pins {
        lassign [guard_pin_centre $pin] x y
        set guarded 0
        foreach diode $diodes {
          lassign $diode dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            set guarded 1
            break
          }
        }
        if {!$guarded} {
          lappend targets [list $pin $net $x $y]
        }
      }
    }
  }
  return $targets
}

# Put a diode at each unguarded pin and return the new instances
# They are placed at the pin and must be legalized.
proc guard_block_pins {block diode_master prefix} {
  set reach [expr {int($::guard_reach_um * [$block getDbUnitsPerMicron])}]
  set diodes {}
  foreach target [unguarded_block_pins $block $diode_master $reach] {
    lassign $target pin net x y
    set name ${prefix}_[llength $diodes]
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    $diode setSourceType TIMING
    [$diode findITerm A] connect $net
    lappend diodes $diode
  }
  return $diodes
}

# Stop if any pin of a hardened block is left without its diode
# Writes each guarded pin's nearest diode on its net to the report.
proc check_block_guards {block diode_master report} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($::guard_reach_um * $dbu)}]
  set left [unguarded_block_pins $block $diode_master $reach]
  set handle [open $report w]
  puts $handle "# Pins of hardened blocks without a diode on their net within $::guard_reach_um um"
  foreach target $left {
    lassign $target pin net x y
    puts $handle [format "%s/%s %s %.2f %.2f" [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $handle "# [llength $left] pins"
  close $handle
  if {[llength $left]} {
    error "guard: [llength $left] pins of hardened blocks have no diode within $::guard_reach_um um on their net, see $report"
  }
  puts "guard: every pin of a hardened block has a diode within $::guard_reach_um um on its net"
}
