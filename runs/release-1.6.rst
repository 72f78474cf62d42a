release-1.6: release 1.6 built and judged from one make signoff
===============================================================

Run release-1.6 builds release 1.6 from a clean checkout in one ``make
signoff``, with the flow at commit 5ef0f05: a diode beside each input of a
hardened block and beside each gate that one drives, at both levels
(``doc/flow.rst``, "Antenna guards at hardened blocks"). The RTL, model,
bench, constraints and locked limits are release 1.5's
(``runs/release-1.5c.rst``); only the flow changed.

``make signoff`` exited 1 with 11 steps passed and one failed: **SIGNOFF
PASS** for ``zfb_part`` and ``zfb_top``, and every own check passes except
``flat-timing``, which reads one hold violator at the fast corner
(``-0.010`` ns; "Own checks" below).

Steps
-----

A clean clone of commit 5ef0f05 beside the project's checkout, with an empty
``build/`` (a folder under ``/var/cache``), at the flow's pinned thread
counts (8 for the partition, 4 for the top and 8 for its detailed routing)
and eleven sign-off jobs a level, started at 04:39 UTC::

   SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record make signoff

The machine also ran, beside it, a build of the same commit in another
folder, the sign-off of that build's partition and the stricter antenna
readings of run antenna-strict-1.6, so the wall times below are longer than
on an idle machine. The clone stayed at commit 5ef0f05 throughout, and no
step was run by hand.

Wall time
---------

==============================  ==========================================
step                            time
==============================  ==========================================
partition to GDS and views      1,820 s (detailed routing 1,202 s)
top to GDS                      5,026 s (detailed routing 2,759 s; repair rounds 469, 170 and 175 s; port-skew stage 293 s)
own checks                      2,170 s one after another, beside the top's sign-off
top sign-off                    about 3,230 s
``make shift-crossings``        71 s
``make signoff`` in all         10,275 s (171 min); exit 1
==============================  ==========================================

Verdicts
--------

======================  ===================================================
level                   verdict
======================  ===================================================
``zfb_part``            SIGNOFF PASS: 29 passed; not applicable: frozen,
                        rebuilt, levels, faults, record
``zfb_top``             SIGNOFF PASS: 30 passed; not applicable: frozen,
                        rebuilt, faults, record
======================  ===================================================

``--record`` wrote 16 figures of the partition and 17 of the top to
``runs/signoff.csv`` (commit 65c3cd6).

Antenna guards
--------------

From the stage logs (``build/LEVEL/*.log``) and the final databases:

====================================================  ===========  ========
step                                                  partition    top
====================================================  ===========  ========
memory diodes reserved, global placement              852
memory diodes joined after tie repair, at the tree    836, 19
leaf buffers, global placement                        130
diodes beside partition pins and their gates, tree                 1,244
global routing: diodes put beside bare pins           160          123
global routing: leaf buffers after repair             0            4
leaf buffers for ``repair_antennas``'s diodes         2            0
ECO rounds: diodes and leaf buffers                                0, 0
antenna stage: diodes put beside bare pins                         0
final: guard diodes, repair diodes, leaf buffers      1,012, 33,   1,367,
                                                      132          94, 4
final: pins without a diode within 80 um              0            0
====================================================  ===========  ========

Figures
-------

From the two sign-off reports (``build/signoff/*/report.json``):

======================================  ==========================  ==========================
figure                                  ``zfb_top``                 ``zfb_part``
======================================  ==========================  ==========================
setup, hold (worst mode and corner)     +0.206617, +0.040272 ns     +0.381860, +0.026792 ns
clock slew at typical                   115.949 ps                  77.035 ps
port skew at slow                       0.366 ns                    0.035 ns
power                                   339.827 mW                  74.038 mW
IR drop (worse rail)                    0.5853%                     0.082%
cell area                               665,927 um2                 573,176 um2
wire length                             3,572,737 um                1,423,284 um
DRC, router violations                  0, 0                        0, 0
lines, branches                         100%, 99.73%                100%, 100%
mutants, control mutants                86.667%, 80%                86.667%, 70%
======================================  ==========================  ==========================

Against run release-1.5c, the partition's cells grew by 5,358 um2 (its
1,045 diodes alone take 5,688 um2), its worst setup went from +0.466 to
+0.382 ns and its worst hold from +0.041 to +0.027 ns (``filtered[0]`` into
``u_turn``'s ``A_DIN[0]``). The top's worst
setup went from +0.100 to +0.207 ns, its port skew from 0.468 to 0.366 ns
and its clock slew from 104.7 to 115.9 ps.

Own checks
----------

* ``scan-shift``: 4 partition chains (800, 799, 799, 799) and 23 top chains
  shift bit-exact (``SCAN SHIFT PASS`` at both levels); the top's seven hold
  714 and six times 713 flops, 142 s.
* ``xprop``: ``XPROP PASS`` at RTL and gate level, 90 s.
* ``bist-netlist``: ``BIST PASS``, all 16 macros through the TAP, 211 s.
* ``gate-vectors`` and ``power-workloads``: 339.387 mW at full load
  (256.052 mW cells, 83.336 mW memories); idle 4.368% and one window
  33.572% of the full load's standard-cell power, idle memories 0.003% of
  theirs, each ratio ``PASS``, 717 and 722 s.
* ``flat-timing``: **FAIL**, ``compare: FAIL, flat timing has violators in
  3 mode, corner and check combinations``. At the fast corner in func,
  shift and mbist, flat timing reads hold at -0.010 ns (one violator) on
  the path from the input port ``cin_sob`` to ``u_framer.sob_q``, where the
  views read +0.040 ns. The port's input delay is taken from the clock at a
  reference flop inside ``u_part2``
  (``u_fft.g_stage[3].g_inner.u_stage.g_twiddle.common_low[10]``), which
  flat timing reaches at 1.53 ns through the partition's own tree; the views
  give the partition an ideal clock edge at its ``clk`` pin. Setup passes:
  +0.207 ns at slow, flat and views alike. 21 rows through the partitions'
  pins differ from the views by more than 0.020 ns, the largest setup out
  of a partition at slow (2.531 ns flat, 2.793 ns in the views), 288 s.
* ``shift-crossings``: every clock change in the top's chains meets setup
  and hold at slow and fast; the least hold is +0.127 ns, into
  ``scan_lockup_19_2`` from ``u_tap.state[7]``, 71 s.

Not run or not checked
----------------------

* The flat hold violator at ``cin_sob`` is open: no stage of the flow times
  the top flat, and the top's ECO rounds close hold on the views with a
  margin of 0.04 ns, which this path used up.
* ``make handoff HANDOFF_RUN=release-1.6`` ran on this build at commit
  65c3cd6 (``runs/release-1.6.manifest.csv``).
