# OpenROAD session setup

source flow/config/kit.tcl
source flow/config/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count $threads

# Read the physical views
proc read_physical {} {
  global tech_lef cell_lef sram_lefs block_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [concat $sram_lefs $block_lefs] {
    read_lef $lef
  }
}

# Read the timing views of the named corners
proc read_timing {names} {
  global cell_lib sram_libs block_libs
  if {[llength $names] > 1} {
    define_corners {*}$names
    foreach corner $names {
      foreach lib [concat $cell_lib($corner) $sram_libs($corner) $block_libs($corner)] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat $cell_lib($names) $sram_libs($names) $block_libs($names)] {
      read_liberty $lib
    }
  }
}

# Open a checkpoint of an earlier stage
proc open_stage {name corners} {
  global out
  read_timing $corners
  read_db $out/$name.odb
}

# Read the level's constraints in one mode and stop on any warning
# A warning while reading means a name that matches nothing or an ignored command.
# Placement leaves test_mode and scan_en free, so that their nets are buffered.
proc read_constraints {mode {test_free 1}} {
  global out design
  set ::sdc_mode $mode
  set ::test_ports_free $test_free
  set log $out/sdc_$mode.log
  tee -file $log "read_sdc constraints/$design.sdc"
  set handle [open $log]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} [read $handle]]
  close $handle
  if {$warnings > 0} {
    error "constraints: $warnings warnings while reading constraints/$design.sdc in $mode mode, see $log"
  }
}

# Stop on unconstrained endpoints
proc check_constraints {} {
  global out
  set report $out/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $text -> verb count]} {
    error "constraints: $count unconstrained endpoints, see $report"
  }
  if {[string trim $text] ne ""} {
    error "constraints: check_setup reports problems, see $report"
  }
  puts "constraints: every endpoint is constrained"
}

# Stop on a macro outside the core, off the grid, overlapping another or turned wrongly
proc check_macros {} {
  global macro_orientation
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macros: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    set master [[$inst getMaster] getName]
    foreach {pattern orientation} $macro_orientation {
      if {[string match $pattern $name] || [string match $pattern $master]} {
        if {[$inst getOrient] ne $orientation} {
          error "macros: $name is [$inst getOrient], not $orientation"
        }
        break
      }
    }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend macros $name $box
  }
  puts "macros: [expr {[llength $macros] / 2}] macros placed legally"
}

# Stop on a supply pin that no supply net reaches
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins are not connected"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
  puts "supplies: every supply pin is connected"
}
