# Top timing model

source flow/session.tcl
set_thread_count 1
set corner $::env(CORNER)
set source $::env(SOURCE)
set lib $::env(LIB)
foreach view_corner $corners {
  set block_libs($view_corner) [list $::env(PART_VIEWS)/zfb_part_$view_corner.lib]
}

# Read the routed top at this corner alone, with its sign-off extraction
# With several corners loaded, the fast and typical models get the slow
# corner's delays.
puts "model: zfb_top $corner corner from $source and $::env(SPEF)"
read_timing $corner
read_db $source/6_final.odb
if {![read_spef $::env(SPEF)]} {
  error "model: $::env(SPEF) was not read"
}

# Drop the driving cells from the hand-off constraints
# write_timing_model counts an input's driving cell, the clock ports' included,
# into every arc from that input, and chip integration adds its own drivers.
set handle [open $::env(SDC)]
set kept {}
set dropped 0
foreach line [split [read $handle] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $handle
if {$dropped == 0} {
  error "model: no set_driving_cell in $::env(SDC)"
}
set sdc $out/model_$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
puts "model: $dropped driving cells dropped from $::env(SDC)"

# Read the rest and stop on any warning
set log $out/model_${corner}_sdc.log
tee -file $log "read_sdc $sdc"
set handle [open $log]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} [read $handle]]
close $handle
if {$warnings > 0} {
  error "model: $warnings warnings while reading $sdc, see $log"
}

# Write the model
write_timing_model -library_name zfb_top_$corner -cell_name zfb_top $lib
puts "model: wrote $lib"
