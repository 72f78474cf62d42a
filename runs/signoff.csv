name,figure,value
zfb_part,bench_bins_per_cycle,3
zfb_part,bench_latency_cycles,44
zfb_part,cell_area_um2,578376
zfb_part,core_area_um2,1.68057e+06
zfb_part,die_area_um2,1.70281e+06
zfb_part,excepted_endpoints,0
zfb_part,exceptions,2
zfb_part,hold_slack_ns,0.019815
zfb_part,period_ns,8.695
zfb_part,power_mw,39.9385
zfb_part,setup_slack_ns,0.366994
zfb_part,synth_cells,41973
zfb_part,timed_endpoints,20485
zfb_part,wire_length_um,1.42438e+06
