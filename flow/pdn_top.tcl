# Top-level power grid

source flow/session.tcl
open_stage 2_floorplan slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, TopMetal1 in the spine, channels and margins, TopMetal2 across the die
# pdngen keeps the TopMetal1 straps off the partitions, whose own TopMetal1 pins
# carry the supply there.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$margin_y + $top_strap_pitch / 4.0 - $core_bottom}] \
  -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -extend_to_boundary

# Run a TopMetal2 rail of each net along the north and south edges
# pdngen draws only the south VDD rail in full. The north rails overlap the
# last straps of the other net and are left out, and the south VSS rail comes
# out 5 um wide with a gap at the channel (run top-19). flow/taps.tcl puts the
# supply taps on the outermost straps that cross the die.
set south_vdd [expr {$core_bottom + $edge_rail_width / 2.0 + 6.0}]
set south_vss [expr {$south_vdd + $edge_rail_width + 2.0}]
set north_vdd [expr {$die_height - $south_vdd}]
set north_vss [expr {$die_height - $south_vss}]
foreach {net y} [list VDD $south_vdd VSS $south_vss VDD $north_vdd VSS $north_vss] {
  add_pdn_stripe -grid core -layer TopMetal2 -width $edge_rail_width -offset [expr {$y - $core_bottom}] \
    -pitch $die_height -number_of_straps 1 -nets $net -extend_to_boundary
}
# Keep the rail vias two cuts wide
# Full-width via stacks under every 4 um strap took about 40% of the Metal2 and
# Metal4 tracks in the channels, and the south channel's nets went round the
# partitions. A row's current needs only a few cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 pins from TopMetal2
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Bridge the partitions' supply pins to the edge rails
# The edge rails run in the margin between the die edge and the north and
# south partitions, and the core grid's TopMetal1 there reaches only the
# rails, so their current had to run along the rails to the side margins and
# the centre channel (1.49% drop on VDD, run top-20). Each pin strap of those
# partitions is carried on TopMetal1 across the margin instead, and the core
# grid's own TopMetal1 and vias in that margin are taken out.
set bridge_overlap [expr {round(10.0 * $dbu)}]

# Find the margins between the partitions and the die edge
set margins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$die yCenter]} {
    lappend margins [list $inst [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  } else {
    lappend margins [list $inst [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
}

# Find the TopMetal1 to TopMetal2 vias that pdngen made, by their TopMetal2 height
set rail_vias {}
foreach via [$block getVias] {
  if {[regexp {^via6_7_(\d+)_(\d+)_} [$via getName] -> width height] && $width <= 6000} {
    dict set rail_vias $height $via
  }
}

# Take the core grid's straps and via stacks out of each margin
# Its Metal1 rails and the TopMetal2 edge rails stay.
set doomed {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal2}} {
        continue
      }
      foreach margin $margins {
        lassign $margin inst x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend doomed $box
          break
        }
      }
    }
  }
}

foreach box $doomed {
  odb::dbSBox_destroy $box
}

# Take out the block pin shapes that those straps had at the die edge
set pins_removed 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set inside 0
        foreach margin $margins {
          lassign $margin inst x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set inside 1
          }
        }
        if {$inside} {
          incr pins_removed
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept] > 0} {
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
      }
    }
  }
}

# Carry each supply pin strap across its margin and join it to its net's rails
set bridges 0
set joints 0
foreach margin $margins {
  lassign $margin inst x0 y0 x1 y1
  set box [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set rails {}
    foreach swire [$net getSWires] {
      foreach rail [$swire getWires] {
        if {![$rail isVia] && [[$rail getTechLayer] getName] eq "TopMetal2" && [$rail yMin] < $y1 && [$rail yMax] > $y0} {
          lappend rails $rail
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set left [$shape xMin]
        set right [$shape xMax]
        if {$orient eq "MY" || $orient eq "R180"} {
          lassign [list [expr {[$master getWidth] - $right}] [expr {[$master getWidth] - $left}]] left right
        }
        set left [expr {[$box xMin] + $left}]
        set right [expr {[$box xMin] + $right}]
        if {$y1 == [$box yMin]} {
          set bottom $y0
          set top [expr {$y1 + $bridge_overlap}]
        } else {
          set bottom [expr {$y0 - $bridge_overlap}]
          set top $y1
        }
        odb::dbSBox_create $wire [$shape getTechLayer] $left $bottom $right $top STRIPE
        incr bridges
        foreach rail $rails {
          if {[$rail xMin] > $left || [$rail xMax] < $right} {
            continue
          }
          set height [expr {[$rail yMax] - [$rail yMin]}]
          if {![dict exists $rail_vias $height]} {
            error "pdn: no TopMetal1 to TopMetal2 via for a rail [expr {$height / double($dbu)}] um high"
          }
          odb::dbSBox_create $wire [dict get $rail_vias $height] [expr {($left + $right) / 2}] \
            [expr {([$rail yMin] + [$rail yMax]) / 2}] STRIPE
          incr joints
        }
      }
    }
  }
}
puts "pdn: [llength $doomed] margin shapes and $pins_removed edge pin shapes removed, $bridges pin bridges, $joints rail vias"

check_supplies -floorplanning
write_db $out/2_pdn.odb
