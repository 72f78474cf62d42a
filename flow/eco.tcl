# Timing and fanout ECO on the routed database

source flow/session.tcl
source flow/config/back_end.tcl

# Rounds
# The stage runs in rounds, the first on the routed database and the second on
# the first's output. A round times its own new wires only by estimate, so the
# next round times them extracted: in release-1.1 the first round's rerouted
# clock trunk to clkbuf_leaf_33_g_window[3].u_selector.clk left a scan hold
# path into g_window[3].u_selector.win_valid at -0.002 ns at the fast corner.
# Clock nets are repaired in the first round only, so that a later round
# leaves the tree's wires as they are.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_3_eco"}]
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
set clock_round [expr {$eco_source eq "5_2_route"}]
puts "eco: round $tag from $eco_source to $eco_name"
set reports $out/reports
file mkdir $reports

# Report sign-off's reference pins at one corner
# This part runs alone, once for each corner (ECO_CORNER), on the round's
# source and its extraction scaled to that corner. Sign-off reads one corner in
# each session, the extraction ahead of the SDC, and the port budgets' helper
# picks the register clock pin nearest that corner's mean arrival. The round's
# own session reads the SDC before the extraction and holds both corners: in
# the second round of release-1.2 it picked
# g_window[3].u_selector.capture[0]$_DFF_PN0_/CLK for clk, which arrived at
# 1.931 ns at the fast corner against a mean of 1.578 ns. The first round
# picks ahead of its clock repairs, and the second picks again on its result.
if {[info exists ::env(ECO_CORNER)]} {
  set corner $::env(ECO_CORNER)
  open_stage $eco_source $corner
  read_spef $out/${tag}_start_$corner.spef
  set ::clock_tree_built 1

  # Read the constraints with test_mode and scan_en held, as sign-off does
  read_constraints func 0
  set handle [open $out/${tag}_reference_$corner.txt w]
  puts $handle "# Port budgets' reference pins at the $corner corner, written by flow/eco.tcl"
  # Time the design again, since the SDC's later delays left it untimed
  sta::worst_slack_cmd max
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock] || [dict size [dict get $times $clock]] != 1} {
      error "eco: no single arrival of $clock at $pin"
    }
    set arrival [expr {[lindex [dict get $times $clock] 1] * 1e9}]
    puts $handle [format "%s %s %.6f" $clock $pin $arrival]
    puts [format "eco: %s reference pin of %s is %s, %.3f ns" $corner $clock $pin $arrival]
  }
  close $handle
  # The netlist of the round's source, for the flat sessions below
  if {$corner eq "slow"} {
    write_verilog $out/${tag}_start.v
  }
  exit
}

# Time the extracted wires
# The extraction runs in a session of its own (flow/extract.tcl), so that the
# wires in this session stay as the router wrote them.
exec env EXTRACT_SOURCE=$eco_source EXTRACT_SPEF=$out/${tag}_start.spef openroad -no_init -exit flow/extract.tcl > $out/${tag}_extract.log 2>@1

# Scale the extraction to the sign-off corners
# Sign-off times the slow corner on 1.12 times the extracted capacitance and
# the fast one on 0.88 times (run top-19 missed setup there by 0.289 ns while
# the nominal extraction read +0.022 ns).
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled $out/${tag}_start_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $out/${tag}_start.spef > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $scaled}]} {
    error "eco: no capacitance unit to scale in $out/${tag}_start.spef"
  }
}

# Find the reference pins, one corner a session
# Each line of a reference file gives a clock, its pin and the pin's arrival
# in ns at the file's corner.
proc read_reference {path} {
  set found {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+)$} $line -> clock pin arrival]} {
      error "eco: unreadable line in $path: $line"
    }
    dict set found $clock [list $pin $arrival]
  }
  close $handle
  if {![dict size $found]} {
    error "eco: $path names no reference pin"
  }
  return $found
}
set reference_pins {}
set reference_arrivals {}
foreach corner {slow fast} {
  file delete $out/${tag}_reference_$corner.txt
  exec env ECO_CORNER=$corner ECO_SOURCE=$eco_source ECO_TAG=$tag \
    openroad -no_init -exit flow/eco.tcl > $out/${tag}_reference_$corner.log 2>@1
  dict for {clock entry} [read_reference $out/${tag}_reference_$corner.txt] {
    dict set reference_pins $corner $clock [lindex $entry 0]
    dict set reference_arrivals $corner $clock [lindex $entry 1]
  }
}

# Widen the port budgets to the flat top's reference as well
# Sign-off times the top on the partition's timing views, where the mean
# clock arrival counts the top's registers alone. The flat-timing check links
# the partitions' netlists, so its mean counts their registers too, and its
# reference pin can arrive earlier or later. Each corner's flat reference is
# found as that check finds it (flow/flat_reference.tcl, one sta session a
# corner, on the round's source and both levels' extractions), and each port
# delay below is widened by the difference between the two references, at
# whichever corner it is larger: a -min input and a -max output delay by an
# earlier flat reference, a -max input and a -min output delay by a later
# one. The port paths then meet both readings with the round's margins.
set reference_early {}
set reference_late {}
foreach corner {slow fast} {
  set flat_file $out/${tag}_flat_reference_$corner.txt
  file delete $flat_file
  exec env CORNER=$corner OUT=$out/${tag}_flat_$corner REFERENCE=$flat_file \
    TOP_NETLIST=$out/${tag}_start.v TOP_SPEF=$out/${tag}_start.spef \
    PART_NETLIST=$part_netlist PART_SPEF=$part_spef \
    sta -no_init -no_splash -threads 1 -exit flow/flat_reference.tcl > $out/${tag}_flat_reference_$corner.log 2>@1
  # The session's folder holds only its scaled copies of the extractions
  file delete -force $out/${tag}_flat_$corner
  dict for {clock entry} [read_reference $flat_file] {
    if {![dict exists $reference_arrivals $corner $clock]} {
      error "eco: flat timing has a reference pin for $clock, the views have none"
    }
    set difference [expr {[lindex $entry 1] - [dict get $reference_arrivals $corner $clock]}]
    puts [format "eco: %s flat reference of %s is %s, %.3f ns, %+.3f ns from the views' %s" $corner $clock [lindex $entry 0] [lindex $entry 1] $difference [dict get $reference_pins $corner $clock]]
    set early [expr {[dict exists $reference_early $clock] ? [dict get $reference_early $clock] : 0.0}]
    set late [expr {[dict exists $reference_late $clock] ? [dict get $reference_late $clock] : 0.0}]
    dict set reference_early $clock [expr {min($early, $difference)}]
    dict set reference_late $clock [expr {max($late, $difference)}]
  }
}
foreach clock [dict keys [dict get $reference_pins slow]] {
  if {![dict exists $reference_early $clock]} {
    error "eco: flat timing has no reference pin for $clock"
  }
  puts [format "eco: port budgets of %s widened by %.3f ns early and %.3f ns late" $clock [expr {-[dict get $reference_early $clock]}] [dict get $reference_late $clock]]
}

open_stage $eco_source {slow fast}
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
source flow/config/rc_top.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $out/${tag}_start_$corner.spef
}

# Hold the cells of a signed-off database
# An ECO on a released database names that database's surviving instances in
# the file ECO_HOLD. They keep their place for the whole round: LOCKED keeps
# every legalization from moving them, the one too that repair_antennas runs
# over the whole block when it inserts diodes. In trial eco1-trial-1, whose
# rounds held cells only around their own legalization, that one moved 241
# unchanged cells and a clock buffer. Repair may upsize a held cell where it
# fits in place (below), and dont_touch keeps the other steps from changing
# them. The round stops if a held cell has moved, and writes them PLACED and
# free again.
set held_insts {}
if {[info exists ::env(ECO_HOLD)]} {
  set handle [open $::env(ECO_HOLD)]
  foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: held instance $name is not in $eco_source"
    }
    lappend held_insts $inst [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  close $handle
  puts "eco: [expr {[llength $held_insts] / 3}] instances of $::env(ECO_HOLD) held in master and place"
}
proc free_held {} {
  global held_insts
  set moved {}
  set resized 0
  foreach {inst state status} $held_insts {
    if {[lreplace $state 2 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved [$inst getName]
    } elseif {[lindex $state 2] ne [[$inst getMaster] getName]} {
      incr resized
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
  }
  if {[llength $moved]} {
    error "eco: [llength $moved] held instances moved: [join [lrange $moved 0 19] {, }]"
  }
  puts "eco: every held instance in its place, $resized of them larger"
}

# Keep the port delays that carry a reference pin
# OpenSTA holds one reference pin for a port's -min and -max delays, so the
# ports are timed against one corner's pins at a time: setup against the slow
# corner's and hold against the fast corner's. While hold is repaired, the
# setup guard on port paths reads the fast corner's pins, whose arrival at the
# slow corner is printed below. Each delay is set again as the timer holds it,
# with its clock edge and value, because an input delay with a reference pin
# must not be unset.
write_sdc -no_timestamp -digits 6 $out/${tag}_constraints.sdc
set handle [open $out/${tag}_constraints.sdc]
set port_delays {}
foreach line [split [read $handle] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{[^\}]+\}\]} $line -> direction clock]} {
    if {![dict exists $reference_pins slow $clock] || ![dict exists $reference_pins fast $clock]} {
      error "eco: no reference pin for $clock at each corner, see $out/${tag}_reference_slow.log and $out/${tag}_reference_fast.log"
    }
    lappend port_delays $clock $line
  }
}
close $handle
if {![llength $port_delays]} {
  error "eco: no port delay with a reference pin in $out/${tag}_constraints.sdc"
}

# Print each clock's reference pins and their arrivals at both corners
sta::worst_slack_cmd max
foreach clock [lsort [dict keys [dict get $reference_pins slow]]] {
  set arrivals {}
  foreach corner {slow fast} {
    set pin [dict get $reference_pins $corner $clock]
    set times [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] $clock]
    lappend arrivals [format "%s %s (%.3f ns slow, %.3f ns fast)" $corner $pin [expr {[dict get $times slow] * 1e9}] [expr {[dict get $times fast] * 1e9}]]
  }
  puts "eco: $clock reference pins [join $arrivals {, }]"
}

# Set the port delays against one corner's reference pins
# A delay written for both sides is set once for each, since the widening
# differs between them.
proc use_reference_pins {corner} {
  global port_delays reference_pins reference_early reference_late
  foreach {clock line} $port_delays {
    set pin [dict get $reference_pins $corner $clock]
    regexp -indices { -reference_pin \[get_pins \{[^\}]+\}\]} $line span
    set line [string replace $line {*}$span " -reference_pin \[get_pins {$pin}\]"]
    if {![regexp {^(set_(input|output)_delay) (-?[0-9.]+)( .*)$} $line -> command direction value rest]} {
      error "eco: unreadable port delay: $line"
    }
    set sides {}
    foreach side {min max} {
      if {[regexp " -${side}( |\$)" $rest]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    set early [dict get $reference_early $clock]
    set late [dict get $reference_late $clock]
    foreach side $sides {
      set widened [dict get {input,min early input,max late output,min late output,max early} $direction,$side]
      set shift [expr {$direction eq "input" ? [set $widened] : -[set $widened]}]
      set flag [expr {[llength $sides] == 2 ? " -$side" : ""}]
      uplevel #0 [format "%s %.6f%s%s" $command [expr {$value + $shift}] $flag $rest]
    }
  }
  puts "eco: [expr {[llength $port_delays] / 2}] port delays against the $corner corner's reference pins, widened to the flat top's"
}

# Report each corner against its own reference pins
proc report_signoff_corners {stage} {
  foreach corner {slow fast} {
    use_reference_pins $corner
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      puts [format "%s: %s %s wns %.3f tns %.3f" $stage $corner $check [expr {min(0.0, $worst * 1e9)}] [expr {$total * 1e9}]]
      puts [format "%s: %s %s worst slack %.3f" $stage $corner $check [expr {$worst * 1e9}]]
      set path [lindex [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner] 0]
      puts [format "%s: %s %s worst slack at output ports %.3f" $stage $corner $check [get_property $path slack]]
    }
  }
}
report_signoff_corners eco_start
use_reference_pins slow
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/${tag}_start_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_start_electrical.txt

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

# Open the routing to repair
remove_fillers
global_route -start_incremental

# Clock nets, in the first round only
if {$clock_round} {
  # Split clock nets over the fanout limit
  # repair_design leaves clock nets alone. Every load of such a net gets one more
  # buffer, in groups of at most a cluster ordered by x, so the net's sinks stay
  # level with each other.
  set split_nets 0
  set split_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $cts_cluster_size} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load x y name
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::find_pin $name]
      }
      set location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
      incr split_buffers
      insert_buffer -buffer_cell [$master getName] -load_pins $pins -location $location -buffer_name ${tag}_split_$split_buffers
    }
    incr split_nets
  }
  puts "eco: $split_nets clock nets split with $split_buffers buffers"

  # Upsize the clock drivers of slow clock pins
  # Sign-off holds every register's clock pin to 150 ps at the typical corner.
  # The slow corner reads 1.24 to 1.64 times the typical slew on the top's clock
  # pins: about 1.64 where the driver sets the slew (run top-19), and down to
  # 1.24 where the wire does (release-1.0: bc_coef[38] at 204.4 ps slow and
  # 163.6 ps typical, over the limit, while a threshold of 220 ps at the slow
  # corner let it pass). Drivers are upsized above 170 ps at the slow corner,
  # which holds a wire-bound pin to about 137 ps at the typical corner.
  set clock_slew_limit 0.17e-9
  set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set reach [expr {100 * $dbu}]
  set far_buffers 0

  # Repeat until no clock pin is over the limit
  # An upsized driver can leave its farthest pins over the limit: in release
  # 1.3 clkbuf_leaf_33_g_window[3].u_selector.clk went from sg13g2_buf_4 to
  # sg13g2_buf_8 and g_window[3].u_selector.capture[2], 560 um away, still
  # read 152.9 ps at typical. The next pass upsizes again or buffers beside the
  # pin. New nets carry no extraction here, so a pass reads them without wire.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set slow_drivers {}
    set far_pins {}
    sta::worst_slack_cmd max
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
      if {$slew > $clock_slew_limit} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq [lindex $clock_sizes end]} {
          dict lappend far_pins [[$iterm getNet] getName] $iterm
        } else {
          dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }

    if {![dict size $slow_drivers] && ![dict size $far_pins]} {
      puts "eco: clock slew pass $pass finds every clock pin within the limit"
      break
    }

    # Buffer slow clock pins beside them where the driver is already the largest
    # There the wire, not the driver, sets the slew: a sg13g2_buf_16 drove
    # g_window[3].u_selector.win_valid at 209 ps typical (run top-20). One net's
    # slow pins can lie far apart, so each buffer takes only the pins within
    # 100 um of the first one it took: in run top-23 a buffer at the mean of four
    # pins drove u_tap.data_shift[14] 1.2 mm away at 424 ps typical.
    dict for {name iterms} $far_pins {
      set placed {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $x $y $iterm]
      }
      set clusters {}
      foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry x y
        set index -1
        for {set i 0} {$i < [llength $clusters]} {incr i} {
          lassign [lindex $clusters $i 0] seed_x seed_y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
            set index $i
            break
          }
        }
        if {$index < 0} {
          lappend clusters [list $entry]
        } else {
          lset clusters $index [linsert [lindex $clusters $index] end $entry]
        }
      }
      foreach cluster $clusters {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach entry $cluster {
          lassign $entry x y iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set location [list [expr {$sum_x / double([llength $cluster]) / $dbu}] [expr {$sum_y / double([llength $cluster]) / $dbu}]]
        incr far_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location -buffer_name ${tag}_clkslew_$far_buffers
        puts [format "eco: %s buffered beside %d slow clock pins at (%.1f, %.1f)" $name [llength $pins] {*}$location]
      }
    }

    set upsized 0
    dict for {name inst} $slow_drivers {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $clock_sizes $master]
      if {$index < 0} {
        puts "eco: clock driver $name ($master) left as it is"
        continue
      }
      set bigger [lindex $clock_sizes [expr {$index + 1}]]
      if {![$inst swapMaster [[ord::get_db] findMaster $bigger]]} {
        error "eco: $name could not take $bigger"
      }
      puts "eco: $name from $master to $bigger"
      incr upsized
    }
    puts "eco: $upsized clock drivers upsized for slew"
  }
} else {
  puts "eco: clock nets left as the first round routed them"
}

# Size the buffers that repair inserts on their nets' estimated load
# A net that repair makes carries no parasitics in this session, so repair
# sizes its buffer on the pins alone. In the first ECO of release-1.1,
# repair_design split a net of ten loads with a sg13g2_buf_1 that came to drive
# 0.142 pF of wire and pins: this session then read answer_data[8] at +0.22 ns
# and sign-off at -0.614 ns, and the same extraction in a session of its own
# agreed with sign-off. Each new buffer outside the clock nets is sized here on
# its load pins' capacitance and on its net's half perimeter at the signal
# wire's capacitance of flow/config/rc_top.tcl, and is never made smaller.
set new_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Largest load in pF for each size, at about 0.25 ns of delay at the slow corner
set new_buffer_loads {sg13g2_buf_1 0.015 sg13g2_buf_2 0.03 sg13g2_buf_4 0.06 sg13g2_buf_8 0.12}
set wire_cap_pf_per_um 1.93345e-04
array set sized_buffers {}
proc size_new_buffers {} {
  global block dbu before sized_buffers new_buffer_sizes new_buffer_loads wire_cap_pf_per_um tag
  set resized 0
  set checked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] || [info exists sized_buffers($name)]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $new_buffer_sizes $master]
    if {$index < 0 || [string match "${tag}_clkslew_*" $name] || [string match "${tag}_split_*" $name]} {
      continue
    }
    set sized_buffers($name) 1
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    # Pins' capacitance and the net's half perimeter
    set pin_cap 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL"} {
          set port [$pin liberty_port]
          if {$port ne "NULL"} {
            set pin_cap [expr {$pin_cap + [get_property $port capacitance]}]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span 0.0
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    }
    set load [expr {$pin_cap + $span * $wire_cap_pf_per_um}]
    incr checked
    # The smallest size that drives the load, never below the present one
    set wanted [lindex $new_buffer_sizes end]
    foreach {size limit} $new_buffer_loads {
      if {$load <= $limit} {
        set wanted $size
        break
      }
    }
    if {[lsearch -exact $new_buffer_sizes $wanted] > $index} {
      if {![$inst swapMaster [[ord::get_db] findMaster $wanted]]} {
        error "eco: $name could not take $wanted"
      }
      puts [format "eco: new buffer %s from %s to %s for %.3f pF (%.0f um of net)" $name $master $wanted $load $span]
      incr resized
    }
  }
  puts "eco: $checked new buffers sized on their load, $resized made larger"
}

# Legalize with the given instances held where they are
# Left free, detailed placement also moves unchanged cells beside the new ones,
# and their nets are routed again. In the first ECO of release-1.1 it moved a
# clock tree's dummy load by 4 um, the leaf net that it shares with
# bc_coef[2] was routed again with 10% more wire, and that clock pin went
# from 167 ps at the slow corner before the ECO to 239 ps at sign-off (197 ps
# at typical, against 150 ps).
proc unchanged_instances {} {
  global block before
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      lappend held $inst
    }
  }
  return $held
}
proc legalize_holding {insts} {
  set held {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized with [llength $held] unchanged instances held in place"
}

# Repair fanout, slew and load, then setup and hold
# Nets that repair makes carry no parasitics in this session, and
# repair_design sized its long-wire buffers on that: in the first ECO of run
# top-20, a buf_1 came to drive 0.11 pF and its path missed setup by 0.17 ns.
# The routed wires are timed by extraction here, so long wires are left to
# setup repair (a limit above the die's size).
set eco_setup_margin 0.1
set eco_wire_length 10000
#
# With cells held, repair may upsize a held cell only where the larger cell
# fits in its place: after each pass, a held cell whose new size would overlap
# another held cell, a block or the row's end gets its master back, and the
# round prints how many it kept larger and how many it gave back. Any cell
# that the round started with counts, since legalization holds those too.
# Buffering
# that rebuilds a net's tree from the incremental global routes fails here
# (RSZ-0075 on every net of the worst path in run eco1-1's first round, and
# RSZ-0074, which stopped its second), so setup repair sizes, clones and splits
# loads only. A last sizing pass with the held cells dont_touch lets the
# ECO's own cells make up for the sizes given back.
proc hold_dont_touch {on} {
  global held_insts
  foreach {inst state status} $held_insts {
    $inst setDoNotTouch $on
  }
}
proc fit_held_masters {step} {
  global held_insts block before
  # The held cells and blocks, by row, at their present size
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Every cell that the round started with stays where it is in legalization
  set boxes {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    } elseif {[info exists before([$inst getName])]} {
      set box [$inst getBBox]
      dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set kept 0
  set restored 0
  foreach {inst state status} $held_insts {
    set master [lindex $state 2]
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    set box [$inst getBBox]
    set fits [expr {[list {*}[$inst getLocation]] eq [lrange $state 0 1] && [dict exists $rows [$box yMin]]}]
    if {$fits} {
      lassign [dict get $rows [$box yMin]] row_min row_max
      set fits [expr {[$box xMin] >= $row_min && [$box xMax] <= $row_max && [$box yMax] - [$box yMin] == [[[ord::get_db] findMaster $master] getHeight]}]
    }
    if {$fits && [dict exists $boxes [$box yMin]]} {
      foreach other [dict get $boxes [$box yMin]] {
        lassign $other x_min x_max other_inst
        if {$other_inst ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
          set fits 0
          break
        }
      }
    }
    if {$fits} {
      foreach other $blocks {
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
          set fits 0
          break
        }
      }
    }
    if {$fits} {
      incr kept
      continue
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "eco: [$inst getName] could not take back $master"
    }
    incr restored
  }
  puts "eco: after $step, $kept held instances larger in their place, $restored given back their masters"
}
if {[llength $held_insts]} {
  hold_dont_touch 0
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $eco_wire_length
  fit_held_masters repair_design
  size_new_buffers
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -sequence sizeup,clone,split
  fit_held_masters "setup repair"
  hold_dont_touch 1
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -sequence sizeup
  hold_dont_touch 0
  size_new_buffers
  use_reference_pins fast
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_buffer_removal
  fit_held_masters "hold repair"
  hold_dont_touch 1
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $eco_wire_length
  size_new_buffers
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  size_new_buffers
  use_reference_pins fast
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}
report_signoff_corners eco_repaired

# Settle the diodes beside the partitions' pins on the nets that repair split
# (flow/guard.tcl): the new piece that reaches a pin has none
source flow/guard.tcl
settle_guards $block [[ord::get_db] findMaster $antenna_diode] 1 ${tag}_block_antenna

# Mend the antennas that detailed routing's rounds left
# The diodes are new instances, so their nets are routed again below.
set antenna_start [check_antennas -report_file $reports/${tag}_antennas_start.txt]
if {$antenna_start > 0} {
  puts "eco: $antenna_start nets break the antenna rule after detailed routing"
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
}
legalize_holding [unchanged_instances]
global_connect

# Take the wires off every new net, every net whose pins changed, and every net
# of a new, moved or resized instance. The other nets keep the router's wires
# and patches as written.
set changed 0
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $changed instances new, moved or resized, [dict size $nets] nets to route again"
if {$changed == 0 && [dict size $nets] == 0} {
  # Nothing to route: the routed database goes on as it is
  global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  puts "eco: no change, 0 violations left"
  free_held
  write_db $out/$eco_name.odb
  exit
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

# Route the changed nets, then mend antennas as detailed routing does
filler_placement $filler_cells
global_connect
check_placement -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $reports/${tag}_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
set round 0
while {[set antenna_nets [check_antennas -report_file $reports/${tag}_antennas_$round.txt]] > 0 && $round < $antenna_route_rounds} {
  incr round
  puts "eco: antenna round $round for $antenna_nets nets"
  remove_fillers
  set routed [$block getInsts]
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  legalize_holding $routed
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/${tag}_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
}
puts "eco: $antenna_nets nets break the antenna rule after $round rounds"

# Count the router's markers
set markers 0
if {[file exists $reports/${tag}_violations.rpt]} {
  set handle [open $reports/${tag}_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers violations left"
free_held
write_db $out/$eco_name.odb
