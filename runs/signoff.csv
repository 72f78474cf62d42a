name,figure,value
zfb_part,bench_bins_per_cycle,3
zfb_part,bench_latency_cycles,44
zfb_part,bench_load_from_ns,44536
zfb_part,bench_load_to_ns,76750
zfb_part,cell_area_um2,578376
zfb_part,core_area_um2,1.68057e+06
zfb_part,die_area_um2,1.70281e+06
zfb_part,excepted_endpoints,0
zfb_part,exceptions,2
zfb_part,hold_slack_ns,0.019815
zfb_part,period_ns,8.695
zfb_part,power_mw,77.8596
zfb_part,setup_slack_ns,0.366994
zfb_part,synth_cells,41973
zfb_part,timed_endpoints,20485
zfb_part,wire_length_um,1.42438e+06
zfb_top,bench_bins_per_cycle,3
zfb_top,bench_latency_cycles,44
zfb_top,bench_load_from_ns,44536
zfb_top,bench_load_to_ns,76750
zfb_top,cell_area_um2,655673
zfb_top,core_area_um2,8.5946e+06
zfb_top,die_area_um2,8.63961e+06
zfb_top,excepted_endpoints,666
zfb_top,exceptions,17
zfb_top,hold_slack_ns,0.040593
zfb_top,max_delays_ns,78.695
zfb_top,period_ns,8.695
zfb_top,power_mw,354.407
zfb_top,setup_slack_ns,0.097709
zfb_top,synth_cells,25428
zfb_top,timed_endpoints,43920
zfb_top,wire_length_um,3.50382e+06
