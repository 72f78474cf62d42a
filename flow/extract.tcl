# Extract a routed stage's wires into a SPEF, in a session of its own
# Extraction rewrites the wires it reads: it drops the router's patches and
# reorders the paths, and the router then refuses to read such wires back
# (DRT-1010, runs/top-19.rst). A stage that routes again after timing the
# extracted wires reads the SPEF that this session writes and never extracts
# in its own session.

source flow/session.tcl
source flow/config/back_end.tcl
set read_source $::env(EXTRACT_SOURCE)
read_db $out/$read_source.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $read_source to $::env(EXTRACT_SPEF)"
