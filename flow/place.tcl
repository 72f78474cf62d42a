# Detailed placement and timing

source flow/session.tcl
open_stage 3_gpl {slow fast}
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires, then setup
repair_design
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies
estimate_parasitics -placement

# Report timing at the slow corner with both corners loaded
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_wns -max
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $out/3_place.odb
