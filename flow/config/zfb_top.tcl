# Top-level settings

set design zfb_top
set threads 4

# Synthesis
# The partition's sources are parsed for its ports only, since it stays a black box.
set rtl_files [concat rtl/zfb_pkg.sv rtl/zfb_top.sv [lsort [glob rtl/top_*.sv]] rtl/zfb_clock_gate.sv rtl/zfb_sync.sv \
  rtl/zfb_part.sv [lsort [glob rtl/part_*.sv rtl/zfb_sram_*.sv]]]
set black_boxes {zfb_part}
set clock_period_ps 8695

# Partition views
set block_lefs {build/zfb_part/abstract/zfb_part.lef}
foreach corner {slow fast typ} {
  set block_libs($corner) [list build/zfb_part/abstract/zfb_part_$corner.lib]
}
