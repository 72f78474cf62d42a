# Deliberate test fault: the clock pin moved to the north edge

source flow/config/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move clk to the middle of the north edge
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set y [expr {[$die yMax] / double($dbu) - 0.5}]
place_pin -pin_name clk -layer Metal2 -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
puts "fault: clk moved to the north edge"
write_db $::env(FAULTY)
