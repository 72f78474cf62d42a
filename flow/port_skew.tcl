# Port register clock skew on the routed top

source flow/session.tcl
source flow/config/back_end.tcl
set skew_source $::env(SKEW_SOURCE)
set skew_name $::env(SKEW_NAME)
set reports $out/reports
file mkdir $reports

# Sign-off judges each port register's clock arrival against the mean arrival
# of its clock's registers at the slow corner, at most 0.5 ns apart. The tree
# builder can leave a register on a trunk net, a leaf buffer ahead of the rest
# (g_window[0].u_selector.doubled[115] read 0.59 ns early in release 1.5), so
# such a register gets a leaf buffer of its own. The arrivals here carry the
# late derate, so the stage acts from 0.5 ns on that scale (0.476 ns without).
set skew_limit 0.5
set skew_buffer sg13g2_buf_4
set skew_passes 3

# Time the extracted wires at the slow corner
exec env EXTRACT_SOURCE=$skew_source EXTRACT_SPEF=$out/skew_start.spef openroad -no_init -exit flow/extract.tcl > $out/skew_extract.log 2>@1
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT 1.12 PF/" $out/skew_start.spef > $out/skew_start_slow.spef
if {[catch {exec grep -c "^\\*C_UNIT 1.12 PF\$" $out/skew_start_slow.spef}]} {
  error "skew: no capacitance unit to scale in $out/skew_start.spef"
}
open_stage $skew_source slow
set ::clock_tree_built 1
read_constraints func 0
source $platform_dir/setRC.tcl
source flow/config/rc_top.tcl
set_propagated_clock [all_clocks]
read_spef $out/skew_start_slow.spef
set block [ord::get_db_block]

# Find the registers on each port's net, through buffers and inverters
proc passes_through {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc port_registers {} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
            dict set registers [$inst getName] 1
          }
        } elseif {[passes_through [$master getName]]} {
          set input [expr {[$bterm getIoType] eq "INPUT"}]
          if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
            continue
          }
          foreach other [$inst getITerms] {
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
              set next [$other getNet]
              if {$next ne "NULL"} {
                lappend todo $next
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# Measure each clock's port registers against the mean of all its registers
proc early_pins {registers} {
  global skew_limit
  set arrivals {}
  foreach name $registers {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend arrivals [get_name $clocks] [list $name $pin [get_property $pin arrival_max_rise]]
  }
  set early {}
  dict for {clock pins} $arrivals {
    set sum 0.0
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach sink $sinks {
      set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set least 1e9
    foreach item $pins {
      lassign $item name pin arrival
      set least [expr {min($least, $arrival)}]
      if {$mean - $arrival > $skew_limit} {
        lappend early [list $name $pin]
        puts [format "skew: %s %s at %.3f ns, mean %.3f ns" $clock [get_full_name $pin] $arrival $mean]
      }
    }
    puts [format "skew: %s %d port registers, mean %.3f ns, earliest %.3f ns" $clock [llength $pins] $mean $least]
  }
  return $early
}

# Record each instance's place and master, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Give each early register a leaf buffer beside it, again while it is early
set registers [port_registers]
puts "skew: [llength $registers] port registers"
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set added 0
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  set early [early_pins $registers]
  if {[llength $early] == 0} {
    break
  }
  foreach item $early {
    lassign $item name pin
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
    insert_buffer -buffer_cell $skew_buffer -load_pins [list $pin] -location $location -buffer_name skew_leaf_$added
    puts [format "skew: pass %d, skew_leaf_%d ahead of %s at (%.1f, %.1f)" $pass $added [get_full_name $pin] {*}$location]
  }
}
set still [llength [early_pins $registers]]
if {$still > 0} {
  error "skew: $still port register clock pins still more than $skew_limit ns early after $skew_passes passes"
}
puts "skew: $added leaf buffers added"

# Legalize the new buffers with every other instance in place
set held {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $held {
  if {$before([$inst getName]) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "skew: $moved unchanged instances moved in legalization"
}
global_connect

# Route the new and changed nets again
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set nets $name $net
  }
}
puts "skew: [dict size $nets] nets to route again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/skew_congestion.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $reports/skew_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
puts "skew: [check_antennas -report_file $reports/skew_antennas.txt] nets break the antenna rule"

# Count the router's markers
set markers 0
if {[file exists $reports/skew_violations.rpt]} {
  set handle [open $reports/skew_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "skew: $markers violations left"
write_db $out/$skew_name.odb
