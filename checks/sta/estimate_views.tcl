# Netlist and estimated parasitics of a placed database

source flow/config/kit.tcl
set database $::env(DATABASE)
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the typical views, partition views included when the database holds the partition
foreach lib [concat $cell_lib(typ) $sram_libs(typ)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $database

# Estimate from placement and write both views
# Steiner estimates stand in for extraction until the routed database exists.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/estimated.spef
write_verilog $out/estimated.v
puts "estimate: wrote $out/estimated.v and $out/estimated.spef from $database"
