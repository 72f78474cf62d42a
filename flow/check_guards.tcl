# Antenna guards of a database read alone (flow/guard.tcl)
# DATABASE is the database to read and REPORT the list of pins left without a
# diode. Stops with an error if any is left.

source flow/config/kit.tcl
read_db $::env(DATABASE)
source flow/guard.tcl
check_block_guards [ord::get_db_block] [[ord::get_db] findMaster $antenna_diode] $::env(REPORT)
