# Top abstract

source flow/session.tcl
set_thread_count 1
set source $::env(SOURCE)
set lef $::env(LEF)

# Write the abstract of the final database
# -bloat_occupied_layers obstructs every layer that the top draws on over the
# whole block, the edge pins included.
read_db $source/6_final.odb
write_abstract_lef -bloat_occupied_layers $lef
puts "lef: wrote $lef from $source/6_final.odb"
set handle [open $lef]
set text [read $handle]
close $handle
set obstructions [string first "  OBS" $text]
set head [string range $text 0 [expr {$obstructions - 1}]]
set tail [string range $text $obstructions end]

# Collect the signal pin windows by layer and edge
# Each window is the pin widened along its edge by the spacing that the
# technology LEF gives for the pin's width and depth, so that only the pin's
# own net can enter it.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "lef: the die does not start at the origin"
}
set windows [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 == 0 || $x1 == $width} {
        set edge [expr {$x0 == 0 ? "west" : "east"}]
        set spacing [[$box getTechLayer] getSpacing [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
        set window [list $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
      } elseif {$y0 == 0 || $y1 == $height} {
        set edge [expr {$y0 == 0 ? "south" : "north"}]
        set spacing [[$box getTechLayer] getSpacing [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        set window [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
      } else {
        error "lef: pin [$bterm getName] on $layer does not reach the block edge"
      }
      dict lappend windows $layer $edge $window
      dict set spacings $layer $spacing
    }
  }
}
if {[regexp -all {USE SIGNAL} $head] != $signal_pins} {
  error "lef: $lef has [regexp -all {USE SIGNAL} $head] signal pins, the database $signal_pins"
}

# Take the part of a strip between two points along it
proc strip_part {along strip low high} {
  lassign $strip left bottom right top
  if {$along} {
    return [list $left $low $right $high]
  }
  return [list $low $bottom $high $top]
}

# Cut the windows out of the strip along each edge
# The strip is as deep as the pins on that edge. The west and east strips run
# the full height and the south and north strips fit between them.
proc cut_strip {windows edge width height depths} {
  global scale
  set west [dict get $depths west]
  set east [dict get $depths east]
  set south [dict get $depths south]
  set north [dict get $depths north]
  set depth [dict get $depths $edge]
  switch $edge {
    west {set strip [list 0 0 $depth $height]}
    east {set strip [list [expr {$width - $depth}] 0 $width $height]}
    south {set strip [list $west 0 [expr {$width - $east}] $depth]}
    north {set strip [list $west [expr {$height - $depth}] [expr {$width - $east}] $height]}
  }
  set along [expr {$edge in {west east} ? 1 : 0}]
  set start [lindex $strip $along]
  set end [lindex $strip [expr {$along + 2}]]
  set rects {}
  foreach window [lsort -integer -index $along $windows] {
    set low [lindex $window $along]
    set high [lindex $window [expr {$along + 2}]]
    if {$low < $start} {
      error "lef: pin windows overlap or leave the $edge strip at [expr {$low / double($scale)}] um"
    }
    if {$low > $start} {
      lappend rects [strip_part $along $strip $start $low]
    }
    set start $high
  }
  if {$start > $end} {
    error "lef: a pin window leaves the $edge strip at [expr {$start / double($scale)}] um"
  }
  if {$start < $end} {
    lappend rects [strip_part $along $strip $start $end]
  }
  return $rects
}

# Obstruct each pin layer everywhere but its windows
set new_layers [dict create]
foreach layer [dict keys $windows] {
  set depths [dict create west 0 east 0 south 0 north 0]
  foreach {edge window} [dict get $windows $layer] {
    lassign $window x0 y0 x1 y1
    set depth [expr {$edge in {west east} ? $x1 - $x0 : $y1 - $y0}]
    if {[dict get $depths $edge] && [dict get $depths $edge] != $depth} {
      error "lef: $layer pins of different depths on the $edge edge"
    }
    dict set depths $edge $depth
  }
  lassign [list [dict get $depths west] [dict get $depths south] [dict get $depths east] [dict get $depths north]] west south east north
  set rects [list [list $west $south [expr {$width - $east}] [expr {$height - $north}]]]
  foreach edge {west east south north} {
    if {[dict get $depths $edge] == 0} {
      continue
    }
    set edge_windows {}
    foreach {window_edge window} [dict get $windows $layer] {
      if {$window_edge eq $edge} {
        lappend edge_windows $window
      }
    }
    lappend rects {*}[cut_strip $edge_windows $edge $width $height $depths]
    puts "lef: $layer [llength $edge_windows] pin windows on the $edge edge, [format %.3f [expr {[dict get $depths $edge] / double($scale)}]] um deep, spacing [format %.3f [expr {[dict get $spacings $layer] / double($scale)}]] um"
  }
  if {![regexp "\n    LAYER $layer ;\n     RECT  0 0 [expr {$width / double($scale)}] [expr {$height / double($scale)}] ;\n" $tail]} {
    error "lef: $lef does not obstruct $layer over the whole block"
  }
  set lines {}
  foreach rect $rects {
    lappend lines "     RECT  [join [lmap value $rect {format %.3f [expr {$value / double($scale)}]}]] ;"
  }
  dict set new_layers $layer [join $lines \n]
}

# Write the obstructions, the pin layers replaced
# Every other layer keeps the written obstruction, the supply pins' layers included.
set obs "  OBS\n"
set kept {}
foreach {match layer rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT[^\n]*\n)+)} $tail] {
  if {[dict exists $new_layers $layer]} {
    append obs "    LAYER $layer ;\n[dict get $new_layers $layer]\n"
    dict unset new_layers $layer
  } else {
    append obs "    LAYER $layer ;\n$rects"
    lappend kept $layer
  }
}
if {[dict size $new_layers]} {
  error "lef: no written obstruction on [dict keys $new_layers]"
}
append obs "  END\nEND zfb_top\nEND LIBRARY\n"
set handle [open $lef w]
puts -nonewline $handle "$head$obs"
close $handle
puts "lef: $signal_pins signal pins in windows, the written obstruction kept on $kept"

# Add the pins' antenna figures to the abstract
# A partition's pin counts with the figures of the partition's abstract.
source flow/antenna/pin_figures.tcl
add_pin_figures $lef [concat [list $cell_lef] $sram_lefs $block_lefs]
