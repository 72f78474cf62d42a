# Port budgets' reference pins of the flat top at one corner
#
# An sta session of the top's ECO rounds (flow/eco.tcl). It links the top's
# netlist with the partition's, reads each level's extraction scaled to the
# corner and the top's constraints in func mode, as the flat-timing check does
# (checks/sta/design.tcl), and writes the register clock pin that the port
# budgets' helper picks for each clock, with its arrival at this corner.
# Flat, the mean arrival counts the partitions' registers as well, so the pin
# and its arrival differ from those on the partition's timing views.
#
# Environment: CORNER (slow or fast), OUT (a folder of its own), TOP_NETLIST,
# TOP_SPEF, PART_NETLIST, PART_SPEF and REFERENCE (the file to write).

source checks/sta/design.tcl
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "flat reference: corner $corner is not slow or fast"
}
file mkdir $::env(OUT)
read_design flat $corner
read_mode func

# Time the design again, since the SDC's later delays left it untimed
sta::worst_slack_cmd max
set lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock] || [dict size [dict get $times $clock]] != 1} {
    error "flat reference: no single arrival of $clock at $pin"
  }
  set arrival [expr {[lindex [dict get $times $clock] 1] * 1e9}]
  set mean [mean_clock_arrival $clock]
  lappend lines [format "%s %s %.6f" $clock $pin $arrival]
  puts [format "flat reference: %s at %s, %.3f ns at the %s corner (mean %.3f ns)" $clock $pin $arrival $corner $mean]
}
if {![llength $lines]} {
  error "flat reference: the constraints chose no reference pin"
}
set handle [open $::env(REFERENCE) w]
puts $handle "# Flat port budgets' reference pins at the $corner corner, written by flow/flat_reference.tcl"
puts $handle [join $lines \n]
close $handle
