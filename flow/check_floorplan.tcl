# Floorplan and scan targets of a placed partition

source flow/config/kit.tcl
source flow/config/zfb_part.tcl
set database $::env(DATABASE)
set chains_file $::env(CHAINS)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
set checks 0

# Report one check and count a failure
proc judge {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "check: pass $name: $detail"
  } else {
    incr failures
    puts "check: FAIL $name: $detail"
  }
}

# Outline and aspect
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
judge aspect [expr {abs($aspect - 1.5) <= 0.015}] [format "die %.1f x %.1f um, %.3f:1 (1.5:1 within 1%%)" $die_width $die_height $aspect]

# Utilization of standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge utilization [expr {$utilization <= 53.0 && $utilization >= 40.0}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; at most 53%%, at least 40%% before the tree and repair)" $utilization $cell_area $macro_area]

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# Macro count, side and orientation
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set banks 0
set turns 0
foreach macro $macros {
  set name [$macro getName]
  set master_name [[$macro getMaster] getName]
  set box [$macro getBBox]
  set x_low [expr {[$box xMin] / $dbu}]
  set y_low [expr {[$box yMin] / $dbu}]
  set x_middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y_high [expr {[$box yMax] / $dbu}]
  set orientation [$macro getOrient]
  if {$master_name eq $history_master} {
    incr banks
    set edge_gap [expr {[$core yMax] / $dbu - $y_high}]
    judge bank_side($name) [expr {$y_low > $core_middle_y && $edge_gap < 2 * $row_height}] [format "top edge %.2f um below the core's north edge" $edge_gap]
    judge bank_orientation($name) [expr {$orientation eq "R0"}] "$orientation, pins facing south (R0)"
  } elseif {$master_name eq $turn_master} {
    incr turns
    set offset [expr {$x_middle - $core_middle_x}]
    judge turn_side($name) [expr {$y_low - [$core yMin] / $dbu < $row_height && abs($offset) < 5.0}] [format "%.2f um from the core's south edge, %.2f um off the centre line" [expr {$y_low - [$core yMin] / $dbu}] $offset]
    judge turn_orientation($name) [expr {$orientation eq "MX"}] "$orientation, pins facing north (MX)"
  } else {
    judge macro_master($name) 0 "unexpected macro $master_name"
  }
}
judge macro_count [expr {$banks == 3 && $turns == 1}] "$banks history banks and $turns corner turns (3 and 1)"

# Keep-outs around the macros
set halo_violations 0
set halo_margin [expr {$macro_halo - 0.01}]
foreach macro $macros {
  set box [$macro getBBox]
  set x_low [expr {[$box xMin] / $dbu - $halo_margin}]
  set x_high [expr {[$box xMax] / $dbu + $halo_margin}]
  set y_low [expr {[$box yMin] / $dbu - $halo_margin}]
  set y_high [expr {[$box yMax] / $dbu + $halo_margin}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] / $dbu > $x_low && [$cell_box xMin] / $dbu < $x_high &&
        [$cell_box yMax] / $dbu > $y_low && [$cell_box yMin] / $dbu < $y_high} {
      incr halo_violations
    }
  }
}
judge keep_out [expr {$halo_violations == 0}] "$halo_violations standard cells inside the $macro_halo um keep-outs"

# Pin sides, layers and the clock pin's end
set off_edge 0
set high_layer 0
set signal_pins 0
set clock_x -1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        incr off_edge
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        incr high_layer
      }
      if {[$bterm getName] eq "clk"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
judge pin_side [expr {$off_edge == 0 && $signal_pins > 0}] "$off_edge of $signal_pins signal pins off the south edge"
judge pin_layers [expr {$high_layer == 0}] "$high_layer pin shapes above Metal5"
judge clock_pin [expr {$clock_x > $core_middle_x + $core_width / 4.0}] [format "clk at x = %.1f um, east end of the south edge" $clock_x]

# Signal wires and pins within the routing layers
if {[info exists max_routing_layer]} {
  judge routing_layers [expr {$max_routing_layer eq "Metal5"}] "maximum signal routing layer $max_routing_layer (Metal5)"
} else {
  judge routing_layers 0 "the flow's settings give no max_routing_layer"
}

# Scan chains
set handle [open $chains_file]
set lengths {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\d+)\s*$} $line -> chain length]} {
    lappend lengths $length
  } elseif {[string trim $line] ne ""} {
    judge chains_file 0 "unparsed line: $line"
  }
}
close $handle
set count [llength $lengths]
judge chain_count [expr {$count == 4}] "$count chains (4 per partition)"
if {$count > 0} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double($count)}]
  set spread 0.0
  foreach length $lengths {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
  }
  judge chain_balance [expr {$spread <= 0.10}] [format "lengths %s, at most %.1f%% from the mean (10%%)" $lengths [expr {100.0 * $spread}]]
}

puts "check: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
