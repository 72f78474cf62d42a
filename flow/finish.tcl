# Final database

source flow/session.tcl
source flow/config/back_end.tcl
# The top finishes from its ECO stage
set source 5_2_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
open_stage $source {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# Check fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Stop if a pin of a hardened block has no diode beside it (flow/guard.tcl)
source flow/guard.tcl
check_block_guards [ord::get_db_block] [[ord::get_db] findMaster $antenna_diode] $reports/final_guards.txt

# Write the database, DEF and netlist
# Extraction drops the router's patches, so everything is written ahead of it.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Extract and report by corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_corners final

# Record the memory clocks against the flops within reach of each macro
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      set found [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $reports/final_memory_clocks.txt w]
puts $record [format "%-36s %-6s %-6s %10s %10s %8s %6s" memory corner side macro_ns flops_ns lead_ns flops]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $sram_neighbour_radius}]
  set right [expr {[$box xMax] / double($dbu) + $sram_neighbour_radius}]
  set bottom [expr {[$box yMin] / double($dbu) - $sram_neighbour_radius}]
  set top [expr {[$box yMax] / double($dbu) + $sram_neighbour_radius}]
  set flops {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      lappend flops $pin
    }
  }
  set macro_pin [get_pins [$inst getName]/[lindex $sram_clock_pins 0]]
  foreach corner {slow fast} {
    foreach side {max min} {
      set total 0.0
      foreach pin $flops {
        set total [expr {$total + [clock_arrival $pin $corner $side]}]
      }
      set mean [expr {$total / [llength $flops]}]
      set macro [clock_arrival $macro_pin $corner $side]
      set line [format "%-36s %-6s %-6s %10.3f %10.3f %8.3f %6d" [$inst getName] $corner $side $macro $mean [expr {$mean - $macro}] [llength $flops]]
      puts $record $line
      puts "final: $line"
    }
  }
}
close $record
report_design_area
