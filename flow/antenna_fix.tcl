# Antenna repair by gate size, and guards at the partitions' pins, on the routed top

source flow/session.tcl
source flow/config/back_end.tcl
set source $::env(FIX_SOURCE)
set name $::env(FIX_NAME)
open_stage $source slow
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# Find the gates that still break the rule
# A diode helps only where the router joins it below the layer that breaks
# the rule. In release 1.3's ECO rounds eight diodes beside wire21649/A were
# joined through Metal3 and its Metal2 stayed at 206.8 against 200. A larger
# buffer has a larger gate, so the same wire reads less against it.
set start [check_antennas -report_file $reports/antenna_fix_start.txt]
puts "antenna_fix: $start nets break the antenna rule in $source"
set gates [dict create]
if {$start > 0} {
  set handle [open $reports/antenna_fix_start.txt]
  set text [read $handle]
  close $handle
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> instance port master]} {
      set pin [list $instance $master]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        error "antenna_fix: a violation without a pin in $reports/antenna_fix_start.txt"
      }
      dict set gates {*}$pin
    }
  }
  if {![dict size $gates]} {
    error "antenna_fix: no violated pin read from $reports/antenna_fix_start.txt"
  }
}

# Find the partitions' pins that the ECO rounds left without a diode beside
# them (flow/guard.tcl): a round's repair splits a net with a new buffer, and
# the new piece that reaches the pin has none
source flow/guard.tcl
set diode_master [[ord::get_db] findMaster $antenna_diode]
set unguarded [llength [unguarded_block_pins $block $diode_master [expr {int($guard_reach_um * [$block getDbUnitsPerMicron])}]]]
puts "antenna_fix: $unguarded pins of partitions have no diode beside them in $source"
if {$start == 0 && $unguarded == 0} {
  write_db $out/$name.odb
  exit
}

# An ECO on a released database names the cells that must keep their master
# in ECO_HOLD: stop rather than upsize one of them
if {[info exists ::env(ECO_HOLD)]} {
  set handle [open $::env(ECO_HOLD)]
  set held [split [string trim [read $handle]] \n]
  close $handle
  dict for {instance master} $gates {
    if {[lsearch -exact -sorted $held $instance] >= 0} {
      error "antenna_fix: $instance ($master) breaks the antenna rule and is held by $::env(ECO_HOLD)"
    }
  }
}

# Upsize each buffer whose input breaks the rule
remove_fillers
global_route -start_incremental
set nets [dict create]
set guards [guard_block_pins $block $diode_master fix_block_antenna]
foreach diode $guards {
  set net [[$diode findITerm A] getNet]
  dict set nets [$net getName] $net
}
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {instance master} $gates {
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    error "antenna_fix: $instance ($master) has no larger buffer to take"
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "antenna_fix: no instance $instance"
  }
  set bigger [lindex $sizes [expr {$index + 1}]]
  if {![$inst swapMaster [[ord::get_db] findMaster $bigger]]} {
    error "antenna_fix: $instance could not take $bigger"
  }
  puts "antenna_fix: $instance from $master to $bigger"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Legalize the resized cells and the new diodes with every other cell held
set moving [dict create]
foreach diode $guards {
  dict set moving [$diode getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $gates [$inst getName]] && ![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route the resized cells' nets again
dict for {net_name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/antenna_fix_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $reports/antenna_fix_violations.rpt -droute_end_iter $route_end_iteration -verbose 1

# Count what is left for sign-off to judge
set left [check_antennas -report_file $reports/antenna_fix.txt]
set markers 0
if {[file exists $reports/antenna_fix_violations.rpt]} {
  set handle [open $reports/antenna_fix_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "antenna_fix: [dict size $gates] buffers upsized, [llength $guards] diodes added, [dict size $nets] nets routed again, $left nets break the antenna rule, $markers routing violations"
write_db $out/$name.odb
