release-1.2: one ``make signoff`` end to end on the release commit
==================================================================

Release 1.1 was signed off at both levels, but its record was a clean build
followed by reruns of the top's ECO stage, and no single ``make signoff`` ran
end to end on its commit (``runs/release-1.1.rst``). Release 1.2 is that run.
Its commit, 5e44aa8, builds both levels with the same flow, constraints, RTL
and bench as release 1.1's commit b1f6134. It adds the derates to the top's
timing model in ``make handoff`` (``doc/handoff.rst``) and the stricter antenna
deck, ``make antenna-strict``, which ``make signoff`` runs beside the top's
sign-off (``doc/flow.rst``, "Antenna check").

Steps
-----

A clean clone of commit 5e44aa8 with an empty ``build/``, at the flow's pinned
thread counts (8 for the partition, 4 for the top and 8 for its detailed
routing) and seven sign-off jobs a level, started at 17:36 UTC::

   SIGNOFF_ARGS=--record make signoff
   make handoff HANDOFF_RUN=release-1.2

For its first 32 minutes a clean-clone run of the CI steps shared the machine,
and another from 22:06 UTC, during the top's last sign-off check and ``make handoff``, so the wall
times below are longer than release 1.1's; the results do not depend on load,
since every tool runs at a fixed thread count.

Wall time
---------

==============================  ==========================================
step                            time
==============================  ==========================================
partition to GDS and views      50 min (2,989 s; detailed routing 2,081 s)
partition sign-off              83 min (beside the top's build)
top to GDS                      127 min (7,601 s; detailed routing 3,953 s, ECO rounds 1,326 and 1,047 s)
top sign-off                    99 min (from 20:32 to 22:11 UTC)
own checks                      68 min (4,096 s) one after another, beside the top's sign-off
``make signoff`` in all         276 min (16,540 s); exit 2, one failed step
``make handoff``                6 min (356 s)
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

Both runs used ``--record``. Each wrote the same figures as release 1.1, so ``runs/signoff.csv`` came
out unchanged and the checkout stayed clean. ``signoff/pending`` was empty for
the run; the failed own step was listed there afterwards, as the project's own
row ``zfb_*:antenna-strict``, whose key names no check of the command.

Own checks
----------

``make signoff`` ran 12 steps; 11 passed and one failed::

   signoff: failed steps: antenna-strict
   11 passed, 1 failed
   make signoff exit 2 after 16540 s at 2026-12-25T22:11:43Z

* ``scan-shift``: 4 partition chains and 23 top chains shift bit-exact
  (``SCAN SHIFT PASS``), 132 s.
* ``xprop``: no unknown control output after reset, on the RTL and the final
  netlists (``XPROP PASS``), 110 s.
* ``bist-netlist``: the BIST through the TAP passes on all 16 macros of the
  final netlist (``BIST PASS``), 182 s.
* ``gate-vectors`` and ``power-workloads``: 339.118 mW at full load
  (255.783 mW cells, 83.336 mW memories), 100.0% of 618,091 pins
  annotated; idle 4.360% and one window 33.494% of the full load's
  standard-cell power, idle memories 0.003% of theirs, each ratio
  ``PASS``; 708 and 711 s.
* ``flat-timing``: ``compare: PASS, no flat violator in any mode or corner``;
  func at fast, hold +0.040 ns in all and +0.083 ns into a partition,
  setup at slow +0.167 ns; 324 s.
* ``antenna-strict``: **failed**. The partition's deck found 20 items on 4
  gate regions, the top's 30 items on 6, all over the cumulative rules from
  Metal3 up::

     antenna: zfb_top: gate at (1322.06, 1093.01) um breaks Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, cumulative ratio 389.4, largest layer ratio 376.5
     antenna: zfb_top: gate at (1322.06, 1094.97) um breaks Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, cumulative ratio 389.4, largest layer ratio 376.5
     antenna: zfb_part: gate at (822.73, 171.04) um breaks Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2, cumulative ratio 271.1, largest layer ratio 182.0

  The top's two gate regions are those of the net into
  ``u_part2/scan_in[3]``; the partition's four, which the top's run finds
  again at the same partition coordinates, are the gates behind ``u_turn``'s
  ``A_ADDR[3]`` and ``B_ADDR[3]``. They are the three nets found on release
  1.1's layout, and they are open (``doc/flow.rst``, "Antenna check"). The
  top's deck took 1,929 s at two threads.

``make handoff HANDOFF_RUN=release-1.2`` wrote and read back 24 views of both
levels in 356 s. The manifest records commit 5e44aa8 with a clean tree; a copy
is ``runs/release-1.2.manifest.csv``. The top's model check passed at every
corner, each input within 0.0001 ns of the block's own slack. The
clock-to-output arcs lay later than the block's paths at ``out_data[126]`` by
0.040 ns (slow), 0.023 ns (typical) and 0.013 ns (fast), the same as run
model-test on release 1.1's build (``doc/handoff.rst``).

Figures against release 1.1
---------------------------

Every figure of the README's table came out as release 1.1 gave it, read
from this run's reports and logs:

==============================  ======================  ======================
figure                          release-1.1             release-1.2
==============================  ======================  ======================
top setup, hold, sign-off       +0.16737, +0.040189 ns  +0.16737, +0.040189 ns
partition setup, hold           +0.465613, +0.040836    +0.465613, +0.040836
top clock slew at typical       128.8 ps                128.756 ps
top power, sign-off             339.698 mW              339.698 mW
partition power, sign-off       73.9907 mW              73.9907 mW
top IR drop, sign-off           VDD 0.52%, VSS 0.57%    VDD 0.52358%, VSS 0.57317%
partition IR drop, sign-off     VDD 0.04%, VSS 0.060%   VDD 0.039833%, VSS 0.060417%
own check, full load            339.1 mW                339.118 mW
own check, idle / one window    4.36% / 33.49%          4.360% / 33.494%
flat hold, fast                 +0.040 ns               +0.040 ns
mutants, top                    86.7% and 80%           86.7% and 80%
mutants, partition              86.7% and 70%           86.7% and 70%
coverage, top                   100%, 99.7%             100%, 99.7%
coverage, partition             100%, 100%              100%, 100%
die area, partition and top     1,702,807, 8,639,610    1,702,807, 8,639,610
cell area, partition and top    567,818, 661,654 um2    567,818, 661,654 um2
DRC, LVS                        0, 0                    0, 0
==============================  ======================  ======================

The top's ECO made the same changes as in release 1.1's last step (the second
round found 186 hold endpoints under its margin and inserted 215 hold
buffers), and the flow's final report read the same slack. The layouts
themselves were not compared with release 1.1's, whose build was not kept on
this machine; the manifest's checksums allow that for later runs.

The guard trial
---------------

Before this run, commit ef50072 added antenna guards to the flow
(``doc/flow.rst``, "Antenna check") and was built from a clean clone as run
guard-trial (named release-1.3 when it ran; the name now belongs to the
release built from commit 6820a94). Its partition passed the stricter deck and failed sign-off on
slew at four ``u_turn`` memory inputs (0.709 ns against 0.595 ns at slow);
its top reached the final stage with setup +0.575 ns at slow and hold
+0.031 ns at fast in the flow's own report, and its sign-off was not run to
its end. Commit 5e44aa8 withdrew the guards, and release 1.2 was built
without them.

