release-1.5c: release 1.5 signed off from one make signoff
==========================================================

Run release-1.5c builds release 1.5 from a clean checkout in one ``make
signoff``, with the flow as it stands at commit 6cbe5ea: three repair rounds
on the routed top, the port-skew stage, then antenna, final and GDS. The RTL,
model, bench, constraints and locked limits are those of run release-1.5
(``runs/release-1.5.rst``), and no stage input changed between commit 59b8068
and 6cbe5ea.

``make signoff`` exited 0 with 12 steps passed and none failed: **SIGNOFF
PASS** for ``zfb_part`` and ``zfb_top``, and every own check passes.

Steps
-----

A clean clone of commit 6cbe5ea with an empty ``build/`` (a folder under
``/var/cache``), at the flow's pinned thread counts (8 for the partition, 4
for the top and 8 for its detailed routing) and eleven sign-off jobs a level,
started at 17:37 UTC::

   SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record make signoff

No other flow, sign-off or simulation run shared the machine. The clone stayed at commit
6cbe5ea throughout, and no step was run by hand.

Wall time
---------

==============================  ==========================================
step                            time
==============================  ==========================================
partition to GDS and views      1,062 s (detailed routing 706 s)
partition sign-off              944 s, beside the top's build
top to GDS                      3,422 s (detailed routing 1,710 s; repair rounds 473, 238 and 247 s; port-skew stage 216 s)
own checks                      1,239 s one after another, beside the top's sign-off
top sign-off                    about 1,650 s (its DRC check ended at 1,645 s)
``make shift-crossings``        39 s
``make signoff`` in all         6,171 s (103 min); exit 0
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
``runs/signoff.csv``; the file came out unchanged, since every figure equals
run release-1.5's.

Databases against run release-1.5
---------------------------------

Every database and netlist that the stages wrote has the same SHA-256 as in
run release-1.5's ``build/``: at the partition ``6_final.odb``,
``6_final.v``, the LEF abstract and the three Liberty views; at the top
``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_eco3.odb``, ``5_4_skew.odb``,
``5_5_antenna.odb``, ``6_final.odb`` and ``6_final.v``. The two GDS files
differ only in their time stamps: read record by record, they have the same
number of records, and only the library's BGNLIB record and the structures'
BGNSTR records (480 at the top, 413 at the partition), which carry the
creation and modification times, differ. The hand-off views that ``make
handoff HANDOFF_RUN=release-1.5`` wrote at commit 99e52ce
(``runs/release-1.5.manifest.csv``) are therefore those of this layout, and
were not written again.

Figures
-------

From the two sign-off reports (``build/signoff/*/report.json``):

======================================  ==========================  ==========================
figure                                  ``zfb_top``                 ``zfb_part``
======================================  ==========================  ==========================
setup, hold (worst mode and corner)     +0.100121, +0.040123 ns     +0.465613, +0.040836 ns
clock slew at typical                   104.685 ps                  66.291 ps
port skew at slow                       0.468 ns                    0.149 ns
power                                   339.319 mW                  73.991 mW
IR drop (worse rail)                    0.5815%                     0.0604%
cell area                               665,272 um2                 567,818 um2
wire length                             3,555,104 um                1,408,953 um
DRC, router violations                  0, 0                        0, 0
lines, branches                         100%, 99.73%                100%, 100%
mutants, control mutants                86.667%, 80%                86.667%, 70%
======================================  ==========================  ==========================

Own checks
----------

* ``scan-shift``: 4 partition chains (800, 799, 799, 799) and 23 top chains
  shift bit-exact (``SCAN SHIFT PASS`` at both levels); the top's seven hold
  714 and six times 713 flops, 79 s.
* ``xprop``: ``XPROP PASS`` at RTL and gate level, 52 s.
* ``bist-netlist``: ``BIST PASS``, all 16 macros through the TAP, 124 s.
* ``gate-vectors`` and ``power-workloads``: 338.722 mW at full load
  (255.387 mW cells, 83.336 mW memories); idle 4.271% and one window
  33.463% of the full load's standard-cell power, idle memories 0.003% of
  theirs, each ratio ``PASS``, 405 and 431 s.
* ``flat-timing``: ``compare: PASS, no flat violator in any mode or
  corner``; setup +0.100 ns at slow, hold +0.040 ns at fast; 18 rows through
  the partitions' pins differ from the views by more than 0.020 ns, the
  largest setup out of a partition at slow (2.422 ns flat, 2.633 ns in the
  views), 148 s.
* ``shift-crossings``: every clock change in the top's chains meets setup
  and hold at slow and fast; the least hold is +0.117 ns, into
  ``scan_lockup_19_2`` from ``u_test_reset.released``, 39 s.

Not run or not checked
----------------------

* ``make handoff`` was not run again (see above).
* The weaknesses of release 1.5 stand as ``runs/release-1.5.rst`` and the
  README list them: the top's port skew is 0.468 ns against 0.5, and the
  port-skew stage's stop on a moved unchanged instance has not been seen to
  fire.
