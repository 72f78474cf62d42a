name,figure,value
zfb_part,bench_bins_per_cycle,3
zfb_part,bench_latency_cycles,44
zfb_part,bench_load_from_ns,44536
zfb_part,bench_load_to_ns,76750
zfb_part,cell_area_um2,573176
zfb_part,core_area_um2,1.68057e+06
zfb_part,die_area_um2,1.70281e+06
zfb_part,excepted_endpoints,0
zfb_part,exceptions,2
zfb_part,hold_slack_ns,0.026792
zfb_part,period_ns,8.695
zfb_part,power_mw,74.0378
zfb_part,setup_slack_ns,0.38186
zfb_part,synth_cells,41693
zfb_part,timed_endpoints,20488
zfb_part,wire_length_um,1.42328e+06
zfb_top,bench_bins_per_cycle,3
zfb_top,bench_latency_cycles,44
zfb_top,bench_load_from_ns,44536
zfb_top,bench_load_to_ns,76750
zfb_top,cell_area_um2,665992
zfb_top,core_area_um2,8.5946e+06
zfb_top,die_area_um2,8.63961e+06
zfb_top,excepted_endpoints,658
zfb_top,exceptions,17
zfb_top,hold_slack_ns,0.04027
zfb_top,max_delays_ns,78.695
zfb_top,period_ns,8.695
zfb_top,power_mw,339.828
zfb_top,setup_slack_ns,0.20662
zfb_top,synth_cells,25698
zfb_top,timed_endpoints,44040
zfb_top,wire_length_um,3.57281e+06
zfb_top_eco1,bench_bins_per_cycle,3
zfb_top_eco1,bench_latency_cycles,44
zfb_top_eco1,bench_load_from_ns,44536
zfb_top_eco1,bench_load_to_ns,76750
zfb_top_eco1,cell_area_um2,658025
zfb_top_eco1,core_area_um2,8.5946e+06
zfb_top_eco1,die_area_um2,8.63961e+06
zfb_top_eco1,excepted_endpoints,658
zfb_top_eco1,exceptions,17
zfb_top_eco1,hold_slack_ns,0.039334
zfb_top_eco1,max_delays_ns,78.695
zfb_top_eco1,period_ns,8.695
zfb_top_eco1,power_mw,339.055
zfb_top_eco1,setup_slack_ns,0.020516
zfb_top_eco1,synth_cells,25592
zfb_top_eco1,timed_endpoints,43976
zfb_top_eco1,wire_length_um,3.56193e+06
