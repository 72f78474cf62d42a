# ECO 1: buffer the long wires on paths that miss setup, on the routed
# database after the repair rounds
#
# Run eco1-1's second round ended at -0.020 ns slow setup, on
# u_coef_store.word[2] to answer_data[3]: the held sg13g2_nand3b_1 _38021_
# drove 0.09 pF of wire to the new cell eco1__38078_ with a 1.20 ns slew. The
# rounds may not move or, where it does not fit, upsize a held cell, and
# rebuffering fails on the incremental global routes (RSZ-0075). This stage
# times the slow corner as sign-off does (the extraction in a session of its
# own, scaled by 1.12, and the constraints with test_mode and scan_en held),
# and for every path within the margin it puts a buffer beside each driver,
# other than a buffer, whose wire to a far load is long: for a held driver only
# the ECO's cells among its loads move to the buffer. In the fifth attempt the
# second round started at -0.380 ns on the new sg13g2_a221oi_1 eco1__39928_,
# which drove 0.09 pF at a 1.86 ns slew. Only the new buffers move in
# legalization, and only their nets are routed again. The stage stops if a
# cell that it started with has moved or changed.

source flow/session.tcl
source flow/config/back_end.tcl
set source $::env(FIX_SOURCE)
set name $::env(FIX_NAME)
set margin 0.05
set reach_um 60.0
set reports $out/reports
file mkdir $reports

# Extract in a session of its own and scale to the slow corner
exec env EXTRACT_SOURCE=$source EXTRACT_SPEF=$out/fix_start.spef openroad -no_init -exit flow/extract.tcl > $out/fix_extract.log 2>@1
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT 1.12 PF/" $out/fix_start.spef > $out/fix_start_slow.spef
if {[catch {exec grep -c "^\\*C_UNIT 1.12 PF\$" $out/fix_start_slow.spef}]} {
  error "fix: no capacitance unit to scale in $out/fix_start.spef"
}

open_stage $source slow
read_spef $out/fix_start_slow.spef
set ::clock_tree_built 1
read_constraints func 0
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The held cells
set handle [open $::env(ECO_HOLD)]
array set held {}
foreach held_name [split [string trim [read $handle]] \n] {
  set held($held_name) 1
}
close $handle
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc report_setup {stage} {
  set worst [sta::worst_slack_cmd max]
  puts [format "fix: %s slow setup worst slack %.3f" $stage [expr {$worst * 1e9}]]
  return $worst
}
set worst [report_setup start]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/fix_start_setup.txt

# Find the held drivers with a long wire to the ECO's cells on the paths within the margin
set candidates [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
puts "fix: [llength $paths] paths within $margin ns of the limit"
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set driver [$iterm getInst]
    set driver_held [info exists held([$driver getName])]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ($driver_held && [info exists held([[$load getInst] getName])])} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) > $reach_um} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      dict set candidates [$net getName] [list $iterm $far]
    }
  }
}
puts "fix: [dict size $candidates] drivers with a wire of over $reach_um um to the loads they may lose"

if {[dict size $candidates] == 0} {
  write_db $out/$name.odb
  exit
}

# Put a buffer beside each driver for its far ECO loads
remove_fillers
global_route -start_incremental
set count 0
dict for {net_name entry} $candidates {
  lassign $entry iterm far
  lassign [$iterm getAvgXY] found x y
  set pins {}
  foreach load $far {
    lappend pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  incr count
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco1_fix_$count
  puts [format "fix: eco1_fix_%d beside %s for %d loads on %s" $count [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [llength $pins] $net_name]
}

# Legalize the new buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[info exists before($inst_name)] && $before($inst_name) ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    lappend moved $inst_name
  }
}
if {[llength $moved]} {
  error "fix: [llength $moved] cells moved or changed: [join [lrange $moved 0 19] {, }]"
}
global_connect

# Route the new buffers' nets
set nets [dict create]
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {net_name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "fix: $count buffers added, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $reports/fix_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
set antennas [check_antennas -report_file $reports/fix_antennas.txt]
set markers 0
if {[file exists $reports/fix_violations.rpt]} {
  set handle [open $reports/fix_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "fix: $markers routing violations, $antennas nets over the antenna rule (the antenna stage follows)"
write_db $out/$name.odb
