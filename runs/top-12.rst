top-12 to top-15: long-wire buffers off the rows
================================================

Run top-11 reached a global route with no overflow, but 133 of the buffers
that ``repair_design`` added for long wires failed legalization::

   [ERROR DPL-0036] Detailed placement failed.

These runs found where those buffers stood and why, and took the top through
global routing with every repair cell on a row. Each run starts from the
stage named in the table. The figures come from ``build/zfb_top/grt.log`` of
each run.

Cause
-----

A session that stopped after ``repair_design`` listed every new buffer with
its place. Of 2,886, 2,530 stood in the spine and 176 in the channels. The
rest stood in the margins, which carry hard placement blockages, and two over
a partition. Tracing them back to their drivers showed two kinds of net:

* The top's scan chains and register-port nets, between the south pins and
  flops at the far ends of the spine. Their routes left the spine at its east
  or west end, went down the margin and back along the south edge.
* After the first fix, nets inside the spine's east half, such as
  ``bc_coef[36]`` into ``u_part1``, which went up the north channel and round
  the north-east partition.

Repair places long-wire buffers along the global route, so every net that
the router sent round a partition got buffers where no row is. The router did
so because the direct path was full.

The south channel's tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The guides of run top-12 crossed the middle of the 48 um south channel with
about 70 nets on Metal2 and Metal4, and the two margins with about 40 more.
Each of the channel's TopMetal1 straps dropped a via stack to every Metal1
rail, and each stack was as wide as the strap (10 cuts, 4 um)::

   VSS via:via1_2_4000_440_1_10_410_410 1626.85 1630.83
   VSS via:via2_3_4000_440_1_10_410_410 1626.85 1630.83

A stack every 7.56 um blocks every upright track under the strap, so about
40% of the channel's Metal2 and Metal4 were gone. Widening the channel to 60
um alone made it worse (run top-13), since it then held six straps in place
of four. The rail vias are now two cuts wide (``add_pdn_connect -max_columns``,
``rail_via_columns`` in ``flow/config/zfb_top.tcl``), about 0.7 um.

The spine's tracks
~~~~~~~~~~~~~~~~~~

With the channel open, 34 buffers still failed (run top-14). Counting the
guides that cross the spine every 200 um showed its east half, where the
coarse input, the broadcast and the four lanes all pass, at about 1,175 nets
on Metal3 and Metal5 against about 1,300 tracks after the reductions of 0.25
and 0.1. The spine's reductions are now 0.15 on Metal3 and 0.05 on Metal5
(``spine_layer_adjustments``). A region adjustment over the spine was tried
first, but ``set_global_routing_region_adjustment`` reduces a region's
capacity further and cannot give any back: the derated Metal3 fell from
377,070 to 326,631 and the run was stopped. The channels' region setting of
run 13, ``channel_layer_adjustments`` in ``flow/config/back_end.tcl``, is no
longer read. It stays in the file until the partition is next rebuilt,
because every partition stage from the clock tree on takes that file as an
input and would run again.

The channel's mouth
~~~~~~~~~~~~~~~~~~~

``flow/grt_top.tcl`` puts a buffer at the mouth of the south channel on every
net between a south pin and the spine (91 nets), so that each such net runs
once up the channel and once along the spine. Run top-12 passed the load pins
by name, which failed for names with escaped brackets::

   [WARNING STA-0363] pin 'reg_rdata\\[9\\]$_DFFE_PN0P_/RESET_B' not found.

The stage now looks each pin up with ``sta::find_pin`` and stops on a miss.

Runs
----

===  ========================================  =============  =============  ========  =============
Run  Change                                    Before repair  After repair   Overflow  Not legalized
===  ========================================  =============  =============  ========  =============
11   (reference)                               -1.32 / -0.21  not reached    0         133
12   mouth buffers, 48 um channel              not recorded   not reached    0         166
13   60 um channel, channel region adjustment  -9.79 / -4.66  not reached    0         330
14   rail vias two cuts wide                   -0.78 / -0.06  not reached    0         34
15   spine Metal3 0.15, Metal5 0.05            -0.37 / -0.06  -0.04 / +0.03  0         0
===  ========================================  =============  =============  ========  =============

Slack is setup at slow and the worst hold of both corners, in ns. In run 13
the test-mode net into a mouth buffer went round a partition (1.35 pF on
``place18237``, 10.3 ns on ``mouth_68``), which gave the setup figure. Run 15
used 36.6% of the routing resources, against 41% in run 11, and its die is
3312.48 x 2540.16 um with the 60 um channels.

What was run
------------

Runs 12, 13 and 14 were made with ``make grt-top``. Run 13 rebuilt the top
from synthesis for the wider die, and, since it changed a back-end setting,
the partition from its clock tree (run part-10: 0 router violations, setup
+0.568 ns and hold +0.022 ns after extraction, the same as part-9). Run 14
rebuilt the top from its power grid. Run 15 ran the top's global route stage
alone (``flow/stage.sh``), since nothing ahead of it had changed. Detailed
routing follows in the next run.
