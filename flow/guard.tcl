# Antenna guards at the partitions' pins
# A partition's abstract carries no antenna figures, so the router can't see
# the gates behind its inputs, nor the drivers behind its outputs. A diode goes
# beside every partition input and beside every gate that a partition drives.
# The tree stage guards the nets that it finds; repair at global routing and
# the ECO split nets again with new buffers, and the new piece that reaches the
# partition's pin then has no diode. In release-1.1 one such net, from
# wire21729 to u_part2/scan_in[3], carried 376 times its gate area in Metal3
# before it reached its driver, which the kit's antenna deck, counting a diode
# only where it is joined, refuses (limit 200).

# A diode within this distance of a pin, on its net, guards it
# Legalization sets guard diodes in the crowded channels up to 40 to 80 um from
# their pins (75 of 153 beyond 20 um, 5 beyond 40 um, on release-1.1's global
# route), and a later round must not guard those pins again.
set guard_reach_um 80

# Return the pins that need a diode and have none on their net within reach
proc partition_guard_targets {block diode_master reach} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set diodes {}
      foreach sink [$net getITerms] {
        if {[[$sink getInst] getMaster] eq $diode_master} {
          set box [[$sink getInst] getBBox]
          lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[$iterm isInputSignal]} {
        set pins [list $iterm]
      } else {
        set pins {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && [[$sink getInst] getMaster] ne $diode_master} {
            lappend pins $sink
          }
        }
      }
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          set box [[$pin getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set guarded 0
        foreach diode $diodes {
          lassign $diode dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            set guarded 1
            break
          }
        }
        if {!$guarded} {
          lappend targets [list $pin $net [expr {int($x)}] [expr {int($y)}]]
        }
      }
    }
  }
  return $targets
}

# Put a diode beside each unguarded pin and return their instances
proc guard_partition_pins {block diode_master prefix} {
  set reach [expr {int($::guard_reach_um * [$block getDbUnitsPerMicron])}]
  set diodes {}
  foreach target [partition_guard_targets $block $diode_master $reach] {
    lassign $target pin net x y
    set name ${prefix}_[llength $diodes]
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    $diode setSourceType TIMING
    [$diode findITerm A] connect $net
    lappend diodes $diode
  }
  return $diodes
}

# Antenna guards at the memories' inputs
# The router judges a memory's input by its LEF, and passed the net from
# place4858 to B_ADDR[4] of two history banks in release-1.1, whose Metal3
# between the banks came to 271 times the gate area of one bank's B_ADDR[4] in
# the kit's deck, counting a diode only where it is joined (limit 200). A
# diode goes beside each memory input on a net that spans more than the given
# half perimeter, where tie cells do not drive it.
proc guard_memory_pins {block diode_master min_span_um prefix} {
  set min_span [expr {$min_span_um * [$block getDbUnitsPerMicron]}]
  set diodes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set pins {}
    set tied 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        set tied 1
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$master isBlock] && [$iterm isInputSignal]} {
        lappend pins [list $x $y]
      }
    }
    if {$tied || ![llength $pins]} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $min_span} {
      continue
    }
    foreach pin $pins {
      lassign $pin x y
      set name ${prefix}_[llength $diodes]
      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation [expr {int($x)}] [expr {int($y)}]
      $diode setPlacementStatus PLACED
      $diode setSourceType TIMING
      [$diode findITerm A] connect $net
      lappend diodes $diode
    }
  }
  return $diodes
}
