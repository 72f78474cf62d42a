# Pin access trial

source flow/config/kit.tcl
set_thread_count 1
set level $::env(LEVEL)
set lef $::env(LEF)
set out $::env(OUT)
file mkdir $out
puts "route: $level pins from outside, abstract $lef"

# Place the block in a die with a margin on every side
# The margin is a whole number of Metal2 and Metal3 pitches, so the block pins
# stay on their tracks.
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  error "route: $lef defines no $level"
}
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] ${level}_route]
set margin 40320
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# Give each signal pin a net from a die pin across the margin
# The die pin is on the die edge nearest the block pin, five tracks along it,
# so that every route turns inside the margin before it enters the pin window.
set targets {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set pitch [$layer getPitch]
  set half [expr {[$layer getWidth] / 2}]
  set x0 [expr {$margin + [$box xMin]}]
  set y0 [expr {$margin + [$box yMin]}]
  set x1 [expr {$margin + [$box xMax]}]
  set y1 [expr {$margin + [$box yMax]}]
  set along_x [expr {(($x0 + $x1) / 2 / $pitch + 5) * $pitch}]
  set along_y [expr {(($y0 + $y1) / 2 / $pitch + 5) * $pitch}]
  set distances [list west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
    south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  switch $edge {
    west {set die_pin [list 0 [expr {$along_y - $half}] [expr {4 * $half}] [expr {$along_y + $half}]]}
    east {set die_pin [list [expr {$width - 4 * $half}] [expr {$along_y - $half}] $width [expr {$along_y + $half}]]}
    south {set die_pin [list [expr {$along_x - $half}] 0 [expr {$along_x + $half}] [expr {4 * $half}]]}
    north {set die_pin [list [expr {$along_x - $half}] [expr {$height - 4 * $half}] [expr {$along_x + $half}] $height]}
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block net_$name]
  $iterm connect $net
  set bterm [odb::dbBTerm_create $net pin_$name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$die_pin
  $bpin setPlacementStatus PLACED
  lappend targets $net [$layer getName] $die_pin [list $x0 $y0 $x1 $y1]
}
puts "route: [expr {[llength $targets] / 4}] nets from die pins to the pins of $level"

# Route the nets
make_tracks
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 0
set violations [drt::detailed_route_num_drvs]
write_def $out/${level}_route.def

# Collect the wire shapes of a net by layer
# A segment ends at each point with the point's extension, by default half the
# layer's width. A via is counted as a square of the wire's width.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set half [expr {[$layer getWidth] / 2}]
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        lassign [$decoder getPoint] x y
        set extension $half
      }
      set point [list $x $y $extension]
      if {$previous eq ""} {
        lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      } else {
        lassign [lsort -integer -index 0 [lsort -integer -index 1 [list $previous $point]]] low high
        lassign $low lx ly le
        lassign $high hx hy he
        if {$ly == $hy} {
          lappend shapes [list [$layer getName] [expr {$lx - $le}] [expr {$ly - $half}] [expr {$hx + $he}] [expr {$hy + $half}]]
        } else {
          lappend shapes [list [$layer getName] [expr {$lx - $half}] [expr {$ly - $le}] [expr {$hx + $half}] [expr {$hy + $he}]]
        }
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    }
  }
  return $shapes
}

# Tell whether two boxes overlap or share a stretch of edge
proc touching {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  set across [expr {min($x1, $ox1) - max($x0, $ox0)}]
  set up [expr {min($y1, $oy1) - max($y0, $oy0)}]
  return [expr {$across >= 0 && $up >= 0 && $across + $up > 0}]
}

# Stop on a net whose wire misses its die pin or its block pin
set missed {}
set entering 0
foreach {net layer die_pin block_pin} $targets {
  set shapes [wire_shapes $net]
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    lassign $block_pin px0 py0 px1 py1
    if {$shape_layer eq $layer && $x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
      incr entering
      break
    }
  }
  set reached {}
  foreach target [list $die_pin $block_pin] {
    set hit 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer && [touching [lrange $shape 1 4] $target]} {
        set hit 1
        break
      }
    }
    lappend reached $hit
  }
  if {$reached ne {1 1}} {
    lappend missed [string range [$net getName] 4 end]
  }
}
puts "route: $violations violations, [llength $missed] nets without a wire on both pins, $entering wires overlap their block pin and the rest meet it at the block edge"
if {$violations || [llength $missed]} {
  error "route: $level pins not reached cleanly, $violations violations in $out/drc.rpt, missed [lrange $missed 0 4]"
}
puts "route: $level PASS"
