# Final database

source flow/session.tcl
source flow/config/back_end.tcl
open_stage 5_2_route {slow fast}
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
report_design_area
