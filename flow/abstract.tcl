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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/zfb_part.lef
}
