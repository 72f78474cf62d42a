# Scan insertion

source flow/session.tcl
read_physical
read_timing slow
read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Count the synthesized cells with and without the mapper's buffers
proc count_cells {block} {
  set cells 0
  set buffers 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
      incr buffers
    }
    if {[$master isSequential] && ![string match *gcp* $name]} {
      incr flops
    }
  }
  return [list cells $cells buffers $buffers registers $flops cell_area [format %.0f $cell_area] macro_area [format %.0f $macro_area]]
}
set counts(synthesis) [count_cells $block]
puts "scan: synthesized [dict get $counts(synthesis) cells] cells"

# Remove the mapper's buffers
remove_buffers
set counts(unbuffered) [count_cells $block]
puts "scan: [dict get $counts(unbuffered) cells] cells without buffers"

# Swap every flop for its scan twin
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $scan_twin $name]} {
    if {[$master isSequential] && ![$master isBlock] && $name ne "sg13g2_slgcp_1"} {
      error "scan: no scan twin for [$inst getName] ($name)"
    }
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"
set counts(scan) [count_cells $block]

# Record the counts
set handle [open $out/cell_counts.txt w]
foreach stage {synthesis unbuffered scan} {
  puts $handle "$stage $counts($stage)"
}
close $handle

write_db $out/2_scan.odb
write_verilog $out/2_scan.v
