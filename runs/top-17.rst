top-17: a taller spine for the coefficient store
===============================================

Run top-16's detailed route gathered its markers round the coefficient store,
in the lower half of the spine between x = 2000 and 2800 um. A cell map of run
top-15's global route in 100 x 50 um bins puts 84% of that window under cells,
against a spine average of 60%. Its make-up:

=====================  ==========  ==================
Cells (top-15)         Area (um2)  Share of window
=====================  ==========  ==================
flops                  49,500      41%
clock buffers          20,500      17%
logic                  15,700      13%
repair buffers         12,700      11%
clock gates            2,900       2%
=====================  ==========  ==================

The 2,070 flops and 128 word clock gates of the store were placed at 62 to 77%
by global placement (target 0.60), and the tree, repair and hold buffers then
took the window to 85 to 100%. So the earlier reading in ``runs/top-16.rst``
(about 50% of each 40 um bin) was wrong, and the cause is the packing of the
store as well as the demand for tracks. Most markers were Metal2 shorts, the
mark of pin access in dense rows.

Variants
--------

Each variant was taken from the top's power grid to global route in a build
folder of its own, on 4 threads, and the promising ones were routed in detail
for two iterations on 5 threads (``flow/drt.tcl`` with an end iteration of 1).
Every variant uses ``sg13g2_buf_4`` as the tree's sink buffer in place of the
tree builder's ``sg13g2_buf_16``, which took 372 leaf buffers from 45 um2 to
15 um2 each.

=======  ======  =======  ========  =======  ==========  ==========  ===========
Variant  Spine   Density  grt WNS   grt hold Bins > 80%  Iteration 0 Iteration 1
         (um)             (ns)      (ns)     of spine    markers     markers
=======  ======  =======  ========  =======  ==========  ==========  ===========
top-16   332.64  0.60     -0.038    +0.032   27 of 192   48,016      28,075
C        332.64  0.60     +0.236    +0.026   24 of 192   not run     not run
D        332.64  0.60     +0.142    +0.021   23 of 192   47,881      not run
A        332.64  0.50     failed    failed   not run     not run     not run
B        332.64  0.55     -0.120    +0.040   not run     not run     not run
G        400.68  0.50     +0.328    +0.034   14 of 256   30,361      13,342
H        400.68  0.55     -0.108    +0.021   9 of 256    32,918      14,942
=======  ======  =======  ========  =======  ==========  ==========  ===========

The top-16 row is from runs top-15 and top-16 on 8 threads. D also downsized
the tree's other small local buffers after the tree was built (128 of them),
which changed little, and was dropped. A placed evenly at about 50% but its
incremental global route after repair ended in congestion
(``GRT-0116``); a full global route of the same repaired database found no
overflow, so the failure belongs to the incremental route. Padding the flops
with ``set_placement_padding`` before global placement changed nothing,
because the global placer ignores it.

Variant G's marker report after iteration 1 (the router writes at most about
9,000 markers) spreads them along the spine, with at most 191 in one 100 x 50
um bin, where run top-16's copy had up to 498 in the store's window alone.

Result
------

The spine is now 400.68 um (106 rows, 18 more), the die 3312.48 x 2608.20 um
(2.7% more area), and the top's placement density 0.50. The top's standard
cells at global route fill 49% of the spine (636,922 um2 over
3254.88 x 400.68 um), against 60% before. The north edge's supply taps moved
up with the edge, to y = 2592.42 um (VDD) and 2578.42 um (VSS), and
signoff/zfb_top.toml follows ``build/zfb_top/power_sources.toml``.

Detailed route and extraction
-----------------------------

Run top-17's detailed route (8 threads) took 34 minutes, against more than
three hours for run top-16, which it did not finish:

=========  ==========  =============
Iteration  Violations  Elapsed (min)
=========  ==========  =============
0          30,361      7.0
1          13,342      5.3
2          12,656      5.1
3          609         3.3
4          16          0.3
5          0           0.0
=========  ==========  =============

Three rounds of antenna repair followed, each routed clean, and left no net
over the antenna rule. The final stage's extraction then read slow-corner
setup at -0.696 ns (TNS -7.15 ns, 25 endpoints) where global routing had
estimated +0.328 ns. Every failing path runs from window 0's slot register to
window 3's data register across the spine, through eight repair buffers, and
the capture clock arrives 0.36 ns before the launch clock. Fast-corner hold
was -0.001 ns. Six nets broke the fanout limit of 8: the tck tree's root
drives 16 leaf buffers, and five nets carry up to six antenna diodes beside
their loads. These are repaired by the ECO stage (``runs/top-18.rst``).

What was not run
----------------

Variants B and C were not routed in detail. Variant D's second iteration was
not waited for. The variants' global routes and probes are not kept, and run
top-17 in ``runs/runs.csv`` is the rebuild of variant G by make from the
committed files.
