# Per-net parasitics of a routed, extracted level, for the RC correlation
# Writes one line a signal or clock net: the extracted wire capacitance and
# resistance (from the final SPEF) and the routed length on each layer.
# flow/rc_fit.py fits each layer's resistance and capacitance per micron.

source flow/session.tcl
source flow/config/back_end.tcl
open_stage 6_final {slow}
read_constraints func
read_spef $out/6_final.spef
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getNumber] [$layer getName]
  }
}
set handle [open $::env(RC_CSV) w]
set header "net,type,fanout,rcx_res_ohm,rcx_cap_f"
foreach {number name} $layers {
  append header ",$name"
}
puts $handle $header
set scene [sta::cmd_scene]
set written 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths $wire]
  set cap [$net wire_capacitance $scene max]
  set res [rsz::sum_parasitic_network_resist $net]
  set fanout [llength [get_pins -quiet -of $net -filter "direction == input"]]
  set line "[get_full_name $net],[string tolower [$db_net getSigType]],$fanout,[format %.6e $res],[format %.6e $cap]"
  foreach {number name} $layers {
    append line ",[ord::dbu_to_microns [lindex $lengths $number]]"
  }
  puts $handle $line
  incr written
}
close $handle
puts "rc: $written nets written to $::env(RC_CSV)"
