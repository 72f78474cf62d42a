top-16: the top's first full detailed route
===========================================

Run top-16 is the detailed route (``flow/drt.tcl``, 8 threads) of run
top-15's global route, the first top database that reached detailed routing
with no overflow and with setup and hold nearly met (-0.038 ns and +0.032 ns
after repair). The router's marker count by iteration, from
``build/zfb_top/route.log``:

=========  ==========  =============
Iteration  Violations  Elapsed (min)
=========  ==========  =============
0          48,016      11.6
1          28,075      10.2
2          27,248      12.3
3          7,654       14.3
4          4,808       9.0
5          3,983       8.1
6          3,128       7.4
7          2,854       8.7
8          2,407       10.3
9          2,145       23.0
10         1,215       31.4
11         697         18.1
12         564         18.9
=========  ==========  =============

Most markers were Metal2 shorts and spacing (243 shorts and 202 spacing
markers of 564 after iteration 12). In the later iterations a few workers ran
alone for many minutes, so the markers sit in a few dense places.

Where the markers are
---------------------

A second session routed a copy of the same global route for four iterations
and wrote its marker report (7,654 markers, as in the main run). By place:

===========================  =======
Spine, x from (um)           Markers
===========================  =======
0 to 1200                    162
1200 to 2000                 588
2000 to 2400                 2,608
2400 to 2800                 4,085
2800 to 3312                 181
south channel and margin     30
===========================  =======

The densest 50 um bins lie between x = 2200 and 2750 um and y = 1150 and
1300 um, the lower half of the spine east of the centre, with up to 488
markers a bin. Only 467 markers involve a supply net. The coefficient
store's flops stand there (x = 2100 to 2560 um in the nets traced in run
top-15), and its read multiplexers and the broadcast to all four partitions
start there. It is also where the global route's guides already
crossed the spine with about 1,175 nets on Metal3 and Metal5 against about
1,300 tracks (``runs/top-12.rst``). The estimate of the cell area there given first (about 50% of each 40 um
bin) was wrong: run top-17's map puts 84% of that window under cells, so the
cause is the packing of the store as well as the demand for tracks. The next step is to spread that
logic, or to move the store west, where the spine carries about 800 nets, and
to judge the change by the global route's guide count in that window.

What was run and what was not
-----------------------------

The run was stopped during iteration 13, at 564 markers, because the
session's time ran out. It left no routed database, so the top has no GDS,
parasitics or sign-off from it, and the next detailed route starts again from
run top-15's global route. The marker report of the copy was written by the
router at its fourth iteration. The main run's markers were counted by
iteration from its log but not placed, since it wrote no report.
