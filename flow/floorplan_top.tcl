# Top-level floorplan

source flow/session.tcl
open_stage 2_scan slow
set block [ord::get_db_block]

# Set die and core
set die_width [expr {2 * $margin_x + 2 * $part_width + $channel_width}]
set die_height [expr {2 * $margin_y + 2 * $part_height + $spine_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
puts "floorplan: die $die_width x $die_height um"

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions in a 2x2 around the spine, pins facing it
set west_x $margin_x
set east_x [expr {$margin_x + $part_width + $channel_width}]
set south_y $margin_y
set north_y [expr {$margin_y + $part_height + $spine_height}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $part_places $name]} {
    error "floorplan: no place for partition $name"
  }
  lassign [dict get $part_places $name] row column orientation
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
if {$placed != 4} {
  error "floorplan: found $placed partitions, not 4"
}

# Remove rows under the partitions
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo

# Collect pins by name pattern
proc pins_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Place pins in a row centred on a point of an edge
proc place_row {names edge centre pitch layer} {
  global die_width die_height
  set position [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0.5 $position]; set size {1.0 0.3} }
      east  { set location [list [expr {$die_width - 0.5}] $position]; set size {1.0 0.3} }
      south { set location [list $position 0.5]; set size {0.3 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Put the coarse input, clk and rst_n on the west end of the spine, clk in the middle
set spine_centre [expr {$margin_y + $part_height + $spine_height / 2.0}]
set inputs [pins_matching $block $west_pins]
set half [expr {[llength $inputs] / 2}]
set west [concat [lrange $inputs 0 [expr {$half - 1}]] clk rst_n [lrange $inputs $half end]]
place_row $west west $spine_centre $edge_pin_pitch Metal3
puts "floorplan: [llength $west] pins on the west edge"

# Put the output lanes on the east end of the spine
set east [pins_matching $block $east_pins]
place_row $east east $spine_centre $edge_pin_pitch Metal3
puts "floorplan: [llength $east] pins on the east edge"

# Put the register port, TAP and test pins on the south edge under the channel
set south [pins_matching $block $south_pins]
set channel_centre [expr {$die_width / 2.0}]
place_row $south south $channel_centre $south_pin_pitch Metal2
puts "floorplan: [llength $south] pins on the south edge"

# Keep the margins beside the partitions free of cells
# The margins carry the edge rails. Repair buffers placed there pulled the
# coarse-input nets over the south-west partition's corner, so cells stay in
# the spine and the channels, and on the south edge beside its pins.
set south_span [expr {[llength $south] * $south_pin_pitch / 2.0 + $channel_width}]
set spine_bottom [expr {$margin_y + $part_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set keep_out [list \
  0 0 $margin_x $spine_bottom \
  0 $spine_top $margin_x $die_height \
  [expr {$die_width - $margin_x}] 0 $die_width $spine_bottom \
  [expr {$die_width - $margin_x}] $spine_top $die_width $die_height \
  0 [expr {$die_height - $margin_y}] $west_x $die_height \
  $margin_x [expr {$die_height - $margin_y}] [expr {$margin_x + $part_width}] $die_height \
  [expr {$east_x}] [expr {$die_height - $margin_y}] $die_width $die_height \
  $margin_x 0 [expr {$channel_centre - $south_span}] $margin_y \
  [expr {$channel_centre + $south_span}] 0 [expr {$die_width - $margin_x}] $margin_y]
set dbu [$block getDbUnitsPerMicron]
foreach {x0 y0 x1 y1} $keep_out {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
puts "floorplan: [expr {[llength $keep_out] / 4}] placement blockages over the margins"

# Leave the channels to repair buffers
# Global placement put logic deep into the south channel, whose nets then
# crossed the partitions' corners at its mouth. Soft blockages keep the
# placer out and let repair put buffers there.
set channel_left [expr {$margin_x + $part_width}]
foreach {y0 y1} [list $margin_y $spine_bottom $spine_top [expr {$die_height - $margin_y}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
puts "floorplan: soft placement blockages over both channels"

# Check that every signal pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

report_design_area
write_db $out/2_floorplan.odb
