# ECO 1: the flow's stops, each seen to fail on a bad input
#
# Three stops of the ECO stages guard a held database, and none of them can be
# made to fire by a clean run:
#   free_held (flow/eco.tcl)      a held instance that moved in a repair round
#   the fix stage's move check    a cell that moved or changed in the fix stage
#     (flow/eco1/fix.tcl)
#   apply's buffer-loop stop      a new buffer that reads a net it drives
#     (flow/eco1/apply.tcl)
# This script reads those parts out of the scripts themselves, so it runs the
# code that the stages run, loads a routed top (STOPS_DB), and runs each part
# once on a good input, where it must pass, and once on a bad one, where it must
# stop with its own message. Nothing is written back. A part that is not found
# in its script, or a case that ends otherwise, fails the whole test. The run
# is limited in time by its make target, so a stop that hangs fails too.

set failures 0
proc fail {message} {
  global failures
  puts "stops: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "stops: pass $message"
}

# The text of a script between two whole lines, the first one included
proc script_part {file first last} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines $first]
  if {$start < 0} {
    error "stops: no line '$first' in $file"
  }
  set end [lsearch -exact -start [expr {$start + 1}] $lines $last]
  if {$end < 0} {
    error "stops: no line '$last' after '$first' in $file"
  }
  set text [join [lrange $lines $start [expr {$end - 1}]] \n]
  if {![info complete $text]} {
    error "stops: the part of $file from '$first' to '$last' is not whole"
  }
  return $text
}

# A case runs code in the global scope and reads how it ended
proc run_case {name code expect} {
  set failed [catch {uplevel #0 $code} message]
  if {$expect eq ""} {
    if {$failed} {
      fail "$name: stopped on a good input: $message"
    } else {
      pass "$name: passed a good input"
    }
  } elseif {!$failed} {
    fail "$name: passed a bad input"
  } elseif {![string match $expect $message]} {
    fail "$name: stopped for another reason: $message"
  } else {
    pass "$name: stopped on a bad input: $message"
  }
}

read_db $::env(STOPS_DB)
set block [ord::get_db_block]

# Three placed standard cells, away from the block's edge, and a buffer that
# drives another buffer
set cells {}
set pair {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
    continue
  }
  if {[llength $cells] < 3} {
    lappend cells $inst
  }
  if {$pair eq "" && [string match sg13g2_buf_* [$master getName]]} {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          set pair [list $inst $load]
          break
        }
      }
    }
  }
  if {[llength $cells] == 3 && $pair ne ""} {
    break
  }
}
if {[llength $cells] < 3 || $pair eq ""} {
  error "stops: $::env(STOPS_DB) has no three placed cells and no buffer driving a buffer"
}
set moved_cell [lindex $cells 1]
lassign [[lindex $cells 1] getLocation] x y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# free_held, from flow/eco.tcl
eval [script_part flow/eco.tcl "proc free_held \{\} \{" "# Keep the port delays that carry a reference pin"]
proc hold_cells {} {
  global held_insts cells
  set held_insts {}
  foreach inst $cells {
    lappend held_insts $inst [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
hold_cells
run_case free_held {free_held} ""
hold_cells
# A held cell is LOCKED, which the database keeps from moving: the bad input
# frees one and moves it by a site, as a step that unlocked it would
[lindex $cells 1] setPlacementStatus PLACED
[lindex $cells 1] setLocation [expr {$x + $site_width}] $y
run_case free_held {free_held} "eco: 1 held instances moved: [[lindex $cells 1] getName]"
[lindex $cells 1] setLocation $x $y

# The fix stage's move check, from flow/eco1/fix.tcl
set fix_check [script_part flow/eco1/fix.tcl "set moved \{\}" "global_connect"]
array unset before
foreach inst $cells {
  set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
run_case fix-moved $fix_check ""
[lindex $cells 1] setLocation [expr {$x + $site_width}] $y
run_case fix-moved $fix_check "fix: 1 cells moved or changed: [[lindex $cells 1] getName]"
[lindex $cells 1] setLocation $x $y

# apply's stop on a buffer that reads a net it drives, from flow/eco1/apply.tcl,
# with the tree procedures that it uses
foreach {first last} {
  "proc tree_root \{net\} \{" "proc is_leaf \{net\} \{"
  "proc nets_below \{inst\} \{" "proc branches \{inst nets\} \{"
} {
  eval [script_part flow/eco1/apply.tcl $first $last]
}
set loop_stop [script_part flow/eco1/apply.tcl "# Stop on a new buffer that reads a net below itself" "# Stitch each new flop into the nearest top chain of its clock"]
lassign $pair upper lower
set added [list $upper]
run_case apply-loop $loop_stop ""
# The upper buffer takes its input from the lower one's output, as the fourth
# attempt's load buffers did
set input_term [$upper findITerm A]
set input_net [$input_term getNet]
set lower_net [[$lower findITerm X] getNet]
$input_term disconnect
$input_term connect $lower_net
run_case apply-loop $loop_stop "apply: [$upper getName] reads [$lower_net getName], which it drives"
$input_term disconnect
$input_term connect $input_net

if {$failures} {
  puts "stops: $failures cases FAILED"
  exit 1
}
puts "stops: every stop passed its good input and stopped on its bad one"
