# Partition abstract views

source flow/session.tcl
set corner $::env(CORNER)
read_timing $corner
set source $::env(ABSTRACT_FROM)
read_db $out/$source.odb
set ::timing_views 1

# Time the routed partition on its extracted wires and built tree
# The placed database is used only to let the top start early, with ideal clocks.
set views $out/abstract
file mkdir $views
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints func 0
  set_propagated_clock [all_clocks]
  read_spef $out/6_final.spef
} else {
  read_constraints func 0
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# Write the timing model of this corner alone
write_timing_model -library_name zfb_part_$corner -cell_name zfb_part $views/zfb_part_$corner.lib

# Record the tree's insertion delay from the clock pin to the flops
sta::worst_slack_cmd max
set total 0.0
set count 0
set latest 0.0
set earliest 1e9
foreach pin [sta::all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock *" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    continue
  }
  set total [expr {$total + $arrival}]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  incr count
}
set record [open $views/insertion_$corner.txt w]
puts $record [format "corner %s source %s flops %d mean_ns %.3f min_ns %.3f max_ns %.3f" $corner $source $count [expr {$total / $count}] $earliest $latest]
close $record
puts "abstract: [read [open $views/insertion_$corner.txt]]"

# Write the abstract once, from the slow session
# write_abstract_lef starts the obstructions at the die edge, over the pins, so
# the top's router could not reach them. The obstructions are moved up to the
# core edge, leaving the pin strip free.
if {$corner eq "slow"} {
  set lef $views/zfb_part.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set obstructions [string first "  OBS" $text]
  set head [string range $text 0 [expr {$obstructions - 1}]]
  set tail [string range $text $obstructions end]
  set moved [regsub -all -line {^(\s*RECT\s+\S+)\s+0\s+} $tail "\\1 $margin_y " tail]
  set handle [open $lef w]
  puts -nonewline $handle "$head$tail"
  close $handle
  puts "abstract: $moved obstructions moved off the pin edge"
}
