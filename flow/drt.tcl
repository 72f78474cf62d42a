# Detailed routing

source flow/session.tcl
source flow/config/back_end.tcl
open_stage 5_1_grt {slow fast}
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# Fill the rows before routing
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $reports/drt_violations.rpt -droute_end_iter $route_end_iteration -verbose 1

# Count the router's markers
set markers 0
if {[file exists $reports/drt_violations.rpt]} {
  set handle [open $reports/drt_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "drt: $markers violations left"

check_antennas -report_file $reports/drt_antennas.txt
write_db $out/5_2_route.odb
