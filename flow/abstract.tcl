# Partition abstract views

source flow/session.tcl
set corner $::env(CORNER)
read_timing $corner
read_db $out/3_place.odb
set ::timing_views 1
read_constraints func 0
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the timing model of this corner alone
# Clocks are still ideal here, so the model carries no insertion delay yet.
set views $out/abstract
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name zfb_part_$corner -cell_name zfb_part $views/zfb_part_$corner.lib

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
