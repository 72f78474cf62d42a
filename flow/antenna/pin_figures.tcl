# Antenna figures on abstract pins

# Read pin antenna figures from LEF files
# Gate areas are kept for OXIDE1 only, the one model of the kit's cells and
# memories.
proc read_antenna_models {lefs} {
  set models [dict create]
  foreach lef $lefs {
    set handle [open $lef]
    set macro ""
    set pin ""
    set oxide OXIDE1
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
          dict set models $macro {}
        }
        PIN {
          set pin [lindex $words 1]
          set oxide OXIDE1
          dict set models $macro $pin {}
        }
        END {
          if {[lindex $words 1] eq $pin} {
            set pin ""
          } elseif {[lindex $words 1] eq $macro} {
            set macro ""
          }
        }
        ANTENNAMODEL {
          set oxide [lindex $words 1]
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
          if {$pin eq ""} {
            continue
          }
          set keyword [lindex $words 0]
          if {$keyword eq "ANTENNAGATEAREA" && $oxide ne "OXIDE1"} {
            continue
          }
          set layer ""
          if {[lindex $words 2] eq "LAYER"} {
            set layer [lindex $words 3]
          }
          set entries {}
          if {[dict exists $models $macro $pin $keyword]} {
            set entries [dict get $models $macro $pin $keyword]
          }
          lappend entries [list [lindex $words 1] $layer]
          dict set models $macro $pin $keyword $entries
        }
      }
    }
    close $handle
  }
  return $models
}

# Sum one figure of a macro pin
proc model_figure {models master pin keyword} {
  set total 0.0
  set layers {}
  if {[dict exists $models $master $pin $keyword]} {
    foreach entry [dict get $models $master $pin $keyword] {
      lassign $entry area layer
      set total [expr {$total + $area}]
      lappend layers $layer
    }
  }
  return [list $total $layers]
}

# Place a master rectangle
proc place_rect {orient origin rect} {
  lassign $origin x y
  lassign $rect x0 y0 x1 y1
  set points {}
  foreach {u v} [list $x0 $y0 $x1 $y1] {
    switch $orient {
      R0 {lappend points $u $v}
      R90 {lappend points [expr {-$v}] $u}
      R180 {lappend points [expr {-$u}] [expr {-$v}]}
      R270 {lappend points $v [expr {-$u}]}
      MY {lappend points [expr {-$u}] $v}
      MX {lappend points $u [expr {-$v}]}
      MYR90 {lappend points [expr {-$v}] [expr {-$u}]}
      MXR90 {lappend points $v $u}
      default {error "pin_figures: unknown orientation $orient"}
    }
  }
  lassign $points a b c d
  return [list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]]
}

# Collect a net's routed shapes
proc routed_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getNumber] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getNumber] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $shapes
}

# Measure merged rectangle area
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    incr area [expr {($right - $left) * $covered}]
  }
  return $area
}

# Test two shapes for contact
proc shapes_touch {a b cut_layers} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
    return 0
  }
  if {$layer_a == $layer_b} {
    return 1
  }
  if {abs($layer_a - $layer_b) != 1} {
    return 0
  }
  if {$layer_a in $cut_layers || $layer_b in $cut_layers} {
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
  }
  return 0
}

# Find the metal that joins each instance pin
# The shapes up to each metal in turn are grown from the port's own shapes,
# as the wafer stands after that metal.
proc join_layers {pin_shapes wire terms metals cut_layers} {
  set joined [dict create]
  foreach metal $metals {
    set pool {}
    foreach shape $wire {
      if {[lindex $shape 0] <= $metal} {
        lappend pool $shape
      }
    }
    set reached {}
    foreach shape $pin_shapes {
      if {[lindex $shape 0] <= $metal} {
        lappend reached $shape
      }
    }
    set front $reached
    while {[llength $front]} {
      set next {}
      set rest {}
      foreach shape $pool {
        set hit 0
        foreach seed $front {
          if {[shapes_touch $seed $shape $cut_layers]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          lappend next $shape
        } else {
          lappend rest $shape
        }
      }
      set pool $rest
      lappend reached {*}$next
      set front $next
    }
    dict for {term term_shapes} $terms {
      if {[dict exists $joined $term]} {
        continue
      }
      foreach shape $term_shapes {
        if {[lindex $shape 0] > $metal} {
          continue
        }
        foreach seed $reached {
          if {[shapes_touch $seed $shape $cut_layers]} {
            dict set joined $term $metal
            break
          }
        }
        if {[dict exists $joined $term]} {
          break
        }
      }
    }
    if {[dict size $joined] == [dict size $terms]} {
      break
    }
  }
  return $joined
}

# Work out one port's figures
# A macro pin on the net adds the partial metal and cut areas of its LEF, so
# that a memory's or a partition's own wiring counts at the level above.
proc net_figures {bterm net models} {
  set tech [[ord::get_db] getTech]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set metals {}
  set cut_layers {}
  set names [dict create]
  set numbers [dict create]
  foreach layer [$tech getLayers] {
    dict set names [$layer getNumber] [$layer getName]
    dict set numbers [$layer getName] [$layer getNumber]
    if {[$layer getType] eq "ROUTING"} {
      lappend metals [$layer getNumber]
    } elseif {[$layer getType] eq "CUT"} {
      lappend cut_layers [$layer getNumber]
    }
  }
  set pin_name [$bterm getName]

  # Collect the level's own shapes
  set wire [routed_shapes $net]
  set pin_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_shapes [list [[$box getTechLayer] getNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach other [$net getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        lappend wire [list [[$box getTechLayer] getNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Sum the instance pins' figures
  set gate 0.0
  set diffusion 0.0
  set partial [dict create]
  set terms [dict create]
  set own_layers [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    set term "[$inst getName]/$mterm"
    if {![dict exists $models $master $mterm]} {
      error "pin_figures: $pin_name: no LEF pin $master/$mterm for $term"
    }
    lassign [model_figure $models $master $mterm ANTENNAGATEAREA] term_gate gate_layers
    lassign [model_figure $models $master $mterm ANTENNADIFFAREA] term_diffusion diffusion_layers
    if {$term_gate == 0 && $term_diffusion == 0} {
      error "pin_figures: $pin_name: $term ([$iterm getIoType]) has neither gate nor diffusion area in the LEF"
    }
    set gate [expr {$gate + $term_gate}]
    set diffusion [expr {$diffusion + $term_diffusion}]
    foreach keyword {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} {
      if {[dict exists $models $master $mterm $keyword]} {
        foreach entry [dict get $models $master $mterm $keyword] {
          lassign $entry area layer
          if {![dict exists $partial $layer]} {
            dict set partial $layer 0.0
          }
          dict set partial $layer [expr {[dict get $partial $layer] + $area}]
        }
      }
    }

    # Note the macro's own joining layer
    set own 0
    foreach layer [concat $gate_layers $diffusion_layers] {
      if {$layer ne "" && [dict exists $numbers $layer]} {
        set own [expr {max($own, [dict get $numbers $layer])}]
      }
    }
    dict set own_layers $term [list $term_gate $term_diffusion $own]

    set shapes {}
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend shapes [list [$layer getNumber] {*}[place_rect $orient $origin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
      }
    }
    dict set terms $term $shapes
  }
  if {[dict size $terms] && ![llength $wire]} {
    error "pin_figures: $pin_name: net [$net getName] has instance pins but no routed wire"
  }

  # Find the first gate and diffusion layers
  set joined [join_layers $pin_shapes [concat $wire $pin_shapes] $terms $metals $cut_layers]
  set gate_layer ""
  set diffusion_layer ""
  dict for {term figures} $own_layers {
    lassign $figures term_gate term_diffusion own
    if {![dict exists $joined $term]} {
      error "pin_figures: $pin_name: the routed wire of [$net getName] does not reach $term"
    }
    set layer [expr {max($own, [dict get $joined $term])}]
    if {$term_gate > 0 && ($gate_layer eq "" || $layer < $gate_layer)} {
      set gate_layer $layer
    }
    if {$term_diffusion > 0 && ($diffusion_layer eq "" || $layer < $diffusion_layer)} {
      set diffusion_layer $layer
    }
  }

  # Measure the wiring per layer
  set by_layer [dict create]
  foreach shape [concat $wire $pin_shapes] {
    dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
  }
  set metal_areas {}
  set cut_areas {}
  foreach number [lsort -integer [dict keys $by_layer]] {
    set name [dict get $names $number]
    set area [expr {[union_area [dict get $by_layer $number]] / double($scale * $scale)}]
    if {[dict exists $partial $name]} {
      set area [expr {$area + [dict get $partial $name]}]
      dict unset partial $name
    }
    if {$number in $cut_layers} {
      lappend cut_areas $name $area
    } else {
      lappend metal_areas $name $area
    }
  }
  dict for {name area} $partial {
    if {[dict get $numbers $name] in $cut_layers} {
      lappend cut_areas $name $area
    } else {
      lappend metal_areas $name $area
    }
  }

  set figures [dict create gate $gate diffusion $diffusion metal $metal_areas cut $cut_areas]
  dict set figures gate_layer [expr {$gate_layer eq "" ? "" : [dict get $names $gate_layer]}]
  dict set figures diffusion_layer [expr {$diffusion_layer eq "" ? "" : [dict get $names $diffusion_layer]}]
  return $figures
}

# Write one pin's LEF statements
proc figure_lines {figures} {
  set lines {}
  foreach {layer area} [dict get $figures metal] {
    lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
  }
  foreach {layer area} [dict get $figures cut] {
    lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $layer]
  }
  if {[dict get $figures diffusion] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $figures diffusion] [dict get $figures diffusion_layer]]
  }
  if {[dict get $figures gate] > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $figures gate] [dict get $figures gate_layer]]
  }
  return $lines
}

# Add antenna figures to an abstract LEF
# The loaded database must be the routed level that the LEF abstracts, and
# lefs the LEF files of its cells, memories and blocks.
proc add_pin_figures {lef lefs} {
  set block [ord::get_db_block]
  set models [read_antenna_models $lefs]
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {[string first ANTENNA $text] >= 0} {
    error "pin_figures: $lef already holds antenna figures"
  }

  # Rewrite each pin block
  set out {}
  set pins 0
  set gates 0
  set diffusions 0
  set pin ""
  set use ""
  set record [dict create]
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      set use ""
      lappend out $line
      continue
    }
    if {$pin ne "" && [regexp {^    USE (\S+) ;$} $line -> use]} {
      lappend out $line
      if {$use in {POWER GROUND}} {
        continue
      }
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "pin_figures: LEF pin $pin has no port in [$block getName]"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        error "pin_figures: port $pin has no net"
      }
      set figures [net_figures $bterm $net $models]
      set lines [figure_lines $figures]
      lappend out {*}$lines
      puts "pin_figures: $pin [string map {ANTENNA "" PARTIAL "" " LAYER" ""} [join [lmap line [lsearch -all -inline -not $lines *ANTENNAMODEL*] {string trim $line { ;}}] {, }]]"
      dict set record $pin $figures
      incr pins
      if {[dict get $figures gate] > 0} {
        incr gates
      }
      if {[dict get $figures diffusion] > 0} {
        incr diffusions
      }
      continue
    }
    if {$pin ne "" && $line eq "  END $pin"} {
      if {$use eq ""} {
        error "pin_figures: LEF pin $pin has no USE statement"
      }
      set pin ""
    }
    lappend out $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "pin_figures: $pins signal pins in $lef, $gates with gate area, $diffusions with diffusion area"
  return $record
}
