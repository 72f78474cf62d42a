taps,cells,cells_without_buffers,registers,cell_area_um2,macros,macro_area_um2
3,38393,30076,3047,411191,3,265691
4,41987,32797,3229,444860,4,323212
5,45735,35732,3439,481958,5,380732
