# Partition floorplan

source flow/session.tcl
open_stage 2_scan slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set die and core
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Snap a coordinate in microns to the site or row grid of the core
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Find instances by master
proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set centre_x [expr {$die_width / 2.0}]

# Place the history banks in a row along the north edge, pins facing south
set banks [instances_of $block $history_master]
set bank_master [[ord::get_db] findMaster $history_master]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $macro_halo}]
set x [expr {$centre_x - $row_width / 2.0}]
set y [snap [expr {$core_top - $bank_height}] $core_bottom $row_height]
if {$y + $bank_height > $core_top} {
  set y [expr {$y - $row_height}]
}
foreach bank $banks {
  place_macro -macro_name $bank -location [list [snap $x $core_left $site_width] $y] -orientation R0
  set x [expr {$x + $bank_width + $macro_halo}]
}
puts "floorplan: [llength $banks] history banks at y = $y"

# Place the corner turn at the centre of the south edge, mirrored so its pins face north
set turns [instances_of $block $turn_master]
set turn_master_object [[ord::get_db] findMaster $turn_master]
set turn_width [expr {[$turn_master_object getWidth] / double($dbu)}]
set turn_left [snap [expr {$centre_x - $turn_width / 2.0}] $core_left $site_width]
set turn_right [expr {$turn_left + $turn_width}]
foreach turn $turns {
  place_macro -macro_name $turn -location [list $turn_left $core_bottom] -orientation MX
}
puts "floorplan: corner turn from x = $turn_left to $turn_right"

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Collect pins by name pattern
proc pins_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Place a list of pins along the south edge from x_start in steps of pitch
proc place_south_row {names x_start pitch} {
  global pin_layer
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.5] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Place window and broadcast pins west of the corner turn
set inputs [pins_matching $block $input_pins]
set span [expr {[llength $inputs] * $pin_pitch}]
set start [snap [expr {$turn_left - $macro_halo - $span}] 0 $site_width]
if {$start < $core_left + $macro_halo} {
  error "floorplan: [llength $inputs] input pins do not fit west of the corner turn"
}
place_south_row $inputs $start $pin_pitch
puts "floorplan: [llength $inputs] window and broadcast pins from x = $start"

# Place output, BIST, test and reset pins east of the corner turn, clk at the east end
set outputs [pins_matching $block $output_pins]
set start [snap [expr {$turn_right + $macro_halo}] 0 $site_width]
set end [place_south_row $outputs $start $pin_pitch]
if {$end > $core_right - $macro_halo} {
  error "floorplan: [llength $outputs] output pins do not fit east of the corner turn"
}
set clock_x [snap [expr {$core_right - $macro_halo / 2.0}] 0 $site_width]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0.5] -pin_size {0.3 1.0} -force_to_die_boundary
puts "floorplan: [llength $outputs] output pins from x = $start, clk at x = $clock_x"

# Check that every signal pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

# Report utilization
report_design_area
write_db $out/2_floorplan.odb
