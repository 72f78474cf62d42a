run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
part-1,zfb_part,place,-3.61,-426.63,-0.57,not run,not run,839129
part-2,zfb_part,place,-3.18,-261.63,-0.37,not run,not run,835125
part-3,zfb_part,place,0.00,0.00,-0.57,not run,not run,839962
part-4,zfb_part,place,0.00,0.00,-0.56,0 (global route check),not run,859960
top-1,zfb_top,place,-0.19,-9.97,0.09,1792 (global route check),not run,7339059
top-2,zfb_top,place,-0.02,-0.26,0.09,0 (global route check),not run,7339041
part-5,zfb_part,place,0.00,0.00,-0.55,0 (global route check),not run,860075
top-3,zfb_top,place,0.00,0.00,0.09,12 (global route check),not run,7341277
part-5,zfb_part,cts,-0.04,-0.12,0.02,not run,not run,888521
part-5,zfb_part,grt,0.01,0.00,0.04,0,not run,888860
part-5,zfb_part,final,0.20,0.00,0.03,0,0,888860
part-6,zfb_part,signoff,0.00,0.00,0.01,0,0,not recorded
part-7,zfb_part,signoff,0.00,0.00,0.02,0,0,903814
part-8,zfb_part,signoff,0.00,0.00,0.02,0,0,901599
top-4,zfb_top,cts,-0.19,not recorded,0.03,not run,not run,not recorded
top-5,zfb_top,cts,-1.01,-14.83,-0.01,stopped in overflow rounds,not run,not recorded
top-6,zfb_top,grt,-3.64,-18.54,-2.88,0,not run,not recorded
top-8,zfb_top,grt,-3.16,not recorded,-3.31,0,not run,7481628
part-9,zfb_part,final,0.00,0.00,0.02,0,0,901588
top-9,zfb_top,cts (grt stopped),0.00,0.00,0.03,109,not run,not recorded
top-10,zfb_top,cts (grt stopped),0.00,0.00,0.03,267,not run,not recorded
top-11,zfb_top,grt (legalization failed),-1.32,not recorded,-0.21,0,not run,not recorded
top-12,zfb_top,grt (legalization failed),not recorded,not recorded,not recorded,0,not run,not recorded
part-10,zfb_part,final,0.00,0.00,0.02,0,0,901588
top-13,zfb_top,grt (legalization failed),-9.79,-37138.29,-4.66,0,not run,not recorded
top-14,zfb_top,grt (legalization failed),-0.78,-3.10,-0.06,0,not run,not recorded
top-15,zfb_top,grt,-0.04,-0.04,0.03,0,not run,not recorded
top-16,zfb_top,route (stopped at 564 markers),-0.04,-0.04,0.03,0,564,not recorded
top-17,zfb_top,final (extracted),-0.70,-7.15,-0.00,0,0,not recorded
top-18,zfb_top,eco (route not finished),not measured,not measured,not measured,not run,not run,not recorded
top-19,zfb_top,final after ECO (extracted; sign-off failed 10 checks),0.02,0.00,0.03,0,0,7465000
top-20,zfb_top,final after ECO (extracted) and sign-off,0.36,0.00,0.04,0,0,7465730
part-11,zfb_part,sign-off again on the layout of run part-10 (gatesim failed 2 rows),0.37,0.00,0.02,0,0,578380
part-12,zfb_part,sign-off again on the layout of run part-10 with the new bench (passed but for 2 pending rows of gatesim),0.37,0.00,0.02,0,0,578380
part-13,zfb_part,sign-off again on the layout of run part-10 (SIGNOFF PASS),0.37,0.00,0.02,0,0,578380
top-21,zfb_top,final after ECO (extracted) and sign-off (SIGNOFF PASS),0.33,0.00,0.04,0,0,7466200
part-14,zfb_part,sign-off again on the layout of run part-10 with the reset sweeps and the full-load window (interim bench; FAIL: resets run),0.37,0.00,0.02,0,0,578380
top-22,zfb_top,final after ECO (flow's extraction; judged in release-1.0),0.36,0.00,0.05,0,0,7466902
release-1.0,zfb_part,clean rebuild and sign-off (FAIL: mutants on a stale pending row; open: resets run and coverage),0.37,0.00,0.02,0,0,578380
release-1.0,zfb_top,clean rebuild and sign-off (FAIL: one clock pin 163.6 ps at typical; resets run in gatesim; levels),0.10,0.00,0.04,0,0,7466902
release-1.1,zfb_part,clean rebuild at 6c2e8b7 and sign-off (PASS),0.47,0.00,0.04,0,0,567818
release-1.1,zfb_top,clean rebuild at 6c2e8b7 (FAIL: setup -0.614 ns after the ECO); ECO stage again at b1f6134 and sign-off (PASS),0.17,0.00,0.04,0,0,661654
guard-trial,zfb_part,trial at ef50072 (first named release-1.3) with antenna guards: clean build and sign-off (FAIL: slew 0.709 ns against 0.595 at four u_turn memory inputs); withdrawn,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded
guard-trial,zfb_top,trial at ef50072 (first named release-1.3) with antenna guards: final after ECO (flow's extraction); sign-off not run to its end; withdrawn,0.58,0.00,0.03,0,not recorded,not recorded
release-1.2,zfb_part,clean build at 5e44aa8 and sign-off in one make signoff (PASS),0.47,0.00,0.04,0,0,567818
release-1.2,zfb_top,clean build at 5e44aa8 and sign-off in one make signoff (PASS; own antenna-strict step FAIL on three nets),0.17,0.00,0.04,0,0,661654
top-23,zfb_top,release 1.3's top built ahead of its run: sign-off timing and antenna only (FAIL: clock slew 423.51 ps at u_tap.data_shift[14]),0.16,0.00,0.04,0,not run,not recorded
release-1.3,zfb_part,clean build at 64831ea and sign-off in one make signoff (PASS),0.47,0.00,0.04,0,0,567818
release-1.3,zfb_top,clean build at 6820a94 and sign-off in one make signoff (FAIL: clock slew 152.89 ps at two pins; every own check PASS),0.11,0.00,0.04,0,0,655490
early-1.3b,zfb_top,release 1.3's top from the ECO on at 3478cdf on the first run's route: sign-off clocks timing antenna only (clocks FAIL only on the stale pending row; slew 126.415 ps),0.11,0.00,0.04,0,not run,not recorded
release-1.3b,zfb_part,clean build at e5279bb and sign-off in one make signoff (PASS),0.47,0.00,0.04,0,0,567818
release-1.3b,zfb_top,clean build at e5279bb and sign-off in one make signoff (PASS; every own check PASS),0.11,0.00,0.04,0,0,655512
eco1-trial-1,zfb_top,ECO 1 stages on a copy of release 1.3's first top through GDS outside build/ (no sign-off; 198 unchanged cells moved),0.13,0.00,0.04,0,0,not recorded
eco1-function-1,zfb_top,ECO 1 patched RTL: sign-off bench and coverage (PASS; mutants not ended at this commit) with signoff/zfb_top_eco1.toml,not run,not run,not run,not run,not run,not recorded
eco1-function-2,zfb_top,ECO 1 patched RTL: sign-off design bench coverage mutants (PASS; mutants 86.7% and 80%),not run,not run,not run,not run,not run,not recorded
eco1-1,zfb_top,ECO 1 stages on release-1.3b's databases; fourth attempt to GDS with every released cell in place (frozen PASS) but 14 load buffers looped (structure FAIL; xprop FAIL); sign-off stopped,-0.02,not recorded,0.04,not recorded,not run,not recorded
eco1-1-5,zfb_top,ECO 1 fifth attempt to GDS on release-1.3b's databases: frozen and structure PASS and every ECO goal met (442 added 277 removed 22 resized 0 moved 1675 rerouted); xprop PASS; sign-off not ended (its first 13 checks PASS incl. slack),0.02,0.00,0.04,not recorded,not run,not recorded
eco1-1-5s,zfb_top,release 1.4: sign-off of the fifth attempt's top at 978e56f with SIGNOFF_FROM=eco1 make signoff (SIGNOFF PASS zfb_top_eco1; every ECO goal met; every own check PASS),0.02,0.00,0.04,not recorded,0,658025
eco1-repro,zfb_top,make eco1-gds in a fresh clone of 7e3a712 on release-1.3b's partition and top folders: released top's ECO rounds and every ECO stage byte for byte as signed off in eco1-1 (GDS but for time stamps); no sign-off,not run,not run,not run,not recorded,not run,not recorded
release-1.5,zfb_part,clean build of the unchanged partition and sign-off (PASS; byte for byte release-1.3b but for GDS time stamps),0.47,0.00,0.04,0,0,567818
release-1.5-a,zfb_top,new top after two repair rounds: own flat timing FAIL (position[4] to bc_coef[36] -0.058 ns at slow); sign-off not run,-0.06,-0.06,0.04,not recorded,0,not recorded
release-1.5-b,zfb_top,new top after the third repair round: sign-off stopped after clocks FAIL (port skew 0.590 ns at doubled[115]); slack PASS,0.10,0.00,0.04,not recorded,not run,not recorded
release-1.5,zfb_top,new top of revision 0x06 with a third repair round and the port-skew stage: sign-off PASS at 59b8068 and every own check PASS,0.10,0.00,0.04,not recorded,0,665272
release-1.5c,zfb_part,clean build at 6cbe5ea and sign-off in one make signoff (PASS; databases byte for byte release-1.5's),0.47,0.00,0.04,0,0,567818
release-1.5c,zfb_top,clean build at 6cbe5ea and sign-off in one make signoff (PASS; every own check PASS; databases byte for byte release-1.5's),0.10,0.00,0.04,0,0,665272
release-1.6,zfb_part,clean build at 5ef0f05 with antenna guards and sign-off in one make signoff (PASS),0.38,0.00,0.03,0,0,573176
release-1.6,zfb_top,clean build at 5ef0f05 with antenna guards and sign-off in one make signoff (PASS; own flat-timing FAIL: hold -0.010 ns at fast from cin_sob to u_framer.sob_q),0.21,0.00,0.04,0,0,665927
release-1.7,zfb_part,clean build at 35dcab6 and sign-off in one make signoff (PASS; figures equal to release-1.6's),0.38,0.00,0.03,0,0,573176
release-1.7,zfb_top,clean build at 35dcab6 with port budgets widened to the flat reference and sign-off in one make signoff (PASS; every own check PASS),0.21,0.00,0.04,0,0,665992
