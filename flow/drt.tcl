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

# Mend antennas that detailed routing made: take the fill out, add diodes,
# fill again and reroute, for a bounded number of rounds.
set round 0
while {[set antenna_nets [check_antennas -report_file $reports/drt_antennas_$round.txt]] > 0 && $round < $antenna_route_rounds} {
  incr round
  puts "drt: antenna round $round for $antenna_nets nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/drt_violations.rpt -droute_end_iter $route_end_iteration -verbose 1
}
puts "drt: $antenna_nets nets break the antenna rule after $round rounds"
check_antennas -report_file $reports/drt_antennas.txt

# Count the router's markers
set markers 0
if {[file exists $reports/drt_violations.rpt]} {
  set handle [open $reports/drt_violations.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "drt: $markers violations left"
write_db $out/5_2_route.odb
