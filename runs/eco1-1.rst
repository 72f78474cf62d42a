eco1-1: ECO 1 on release 1.3's top, to sign-off
================================================

Run eco1-1 takes ECO 1 (``LOCK_LIMIT``, ``eco/eco1.patch``) through every
ECO stage on the databases of run release-1.3b, signs the ECO'd top off with
``signoff/zfb_top_eco1.toml`` and runs the project's own checks on its
netlists. With release 1.3's partition, this is release 1.4. The fifth
attempt's top is signed off: **SIGNOFF PASS** for ``zfb_top_eco1``, every
ECO goal met and every own check passing ("Sign-off of release 1.4").

Where it ran
------------

A checkout of the repository whose ``build/`` is a copy of run release-1.3b's
(commit e5279bb, ``runs/release-1.3b.rst``), so that the ECO starts from the
routed top that release 1.3 signs off, byte for byte the one that ``make
signoff`` rebuilds. The ECO's stages ran with ``make eco1-gds -o final-top
-o gds-part``: the commits of this run change ``flow/eco.tcl`` and
``flow/antenna_fix.tcl``, which the released top's own stages hash, but
only behind ``ECO_HOLD``, which those stages do not set, so the copied
release stages were not run again. Sign-off and the own checks then ran as
``SIGNOFF_FROM=eco1 make signoff`` runs them.

Attempts
--------

The run took five attempts at the ECO's stages, each stopped on a cause
found in its logs or checks and fixed before the next. The figures of each
are from its own logs. Stage times are at 8 threads, with a sign-off run of
``--only design,bench,coverage,mutants`` sharing the machine for most of
them.

1. The apply stage failed in detailed placement (``DPL-0036``): it had
   locked the released cells before it took the fillers out, so no room was
   left for the new cells. The fillers now go first.
2. The apply stage ran (2,311 s), but sign-off's frozen check could not read
   its database: the plan had given its 23 inverters' cells and output nets
   the same names (``eco1_inv_0`` and so on), which a Verilog netlist cannot
   hold. New names now avoid every cell and net name, and the plan's check
   stops on such a name; run on the first plan, it fails with ``23 problems:
   eco1_inv_0 names both a cell and a net; ...``.
3. Apply (2,334 s, 721 nets routed) kept every released cell where it was:
   sign-off's frozen check on its database passed placement and the clock
   tree, counted 340 cells added, 277 removed, 0 resized, 0 moved and 1,398
   nets rerouted, and listed 5 logic changes outside the except list, the
   chain flops that the new flops feed and the flop whose scan input closes
   the chain around the removed one (now excepted). With every held master
   kept, the first round (851 s) started at -11.565 ns slow setup and the
   second at -3.173 ns, on ``u_coef_store.word[4]`` to ``answer_data[15]``,
   and then stopped in repair on ``RSZ-0074``. The new read cone had hung
   seven new loads on the released ``sg13g2_nor4_1`` ``_20307_``, which had
   driven one, and rebuffering failed on every net of the path
   (``RSZ-0075``). A first round that let held cells grow where they fit
   (22 kept larger, 23 given back) was stopped once the loads were found.
   The plan now buffers the new loads of such nets (45 buffers), and repair
   may upsize a held cell where it fits in place.
4. Plan (344 s: 385 cells added, 277 removed), apply (1,851 s, 751 nets),
   first round (2,160 s, from -10.373 ns; 18 held cells kept larger), second
   round (844 s, from -0.020 ns, ending at -0.020 ns), the fix stage (620 s:
   -0.069 ns timed as sign-off times the slow corner, six buffers, 12 nets
   routed, 0 violations), antenna (18 s, nothing to mend), final (132 s) and
   GDS (12 s). Sign-off's frozen check passed on the apply database again.
   Sign-off of the result was stopped after its first checks: ``structure``
   failed on 14 combinational loops, ``eco1_load_buf_1`` and 13 more load
   buffers, and the ECO's own four-state check read ``reg_ack`` and
   ``reg_rdata`` unknown throughout (``XPROP FAIL: 33 errors``; the patched
   RTL passed the same check). When the apply stage moved the new loads down
   their nets' buffer trees, it counted each new load buffer as a branch of
   the tree it sits in, and hung 14 of them on their own outputs. The checks
   that had passed by then, ``design``, ``size``, ``placement``, ``grid``,
   ``antenna``, ``crossings``, ``parasitics``, ``electrical``, ``corners``,
   ``slack`` and ``frozen``, judged that looped netlist and are not
   counted. The apply stage now leaves a buffer's own nets out of its
   branches and stops on a buffer that reads a net it drives.
5. The fifth attempt starts again from apply with that fix (commit
   1a0a054), from the same plan. Apply (2,083 s) hung every load buffer on
   a released branch (29 new loads moved down their trees, none onto a
   buffer's own net). On its database, sign-off's ``structure`` check
   passes (no loop) and ``frozen`` passes, ``make eco1-frozen-check`` finds
   the committed frozen table as the plan and the apply log give it, and the
   ECO's four-state check, run on that database's netlist, passes (``XPROP
   PASS``, ``reg_ack`` and ``reg_rdata`` known in all 901 samples).

   The first round (1,110 s) started at -10.825 ns slow setup and kept 21
   held cells larger in their place (24 given back). The second round
   (543 s) started at -0.380 ns, on ``u_coef_store.word[3]`` to
   ``answer_data[15]`` through the new ``sg13g2_a221oi_1``
   ``eco1__39928_``, which drove 0.09 pF at a 1.86 ns slew, and ended at
   -0.167 ns. The fix stage, now also buffering the ECO's own drivers
   (commit a6499dc), started at -0.196 ns timed as sign-off times the slow
   corner, found 4 paths within 0.05 ns and 12 drivers with a far load, and
   added 12 ``sg13g2_buf_4``, routing 24 nets with no violation. Antenna
   (nothing to mend), final (106 s) and GDS (10 s) followed.

   On the final database:

   * ``signoff --only frozen,structure,goals``: ``frozen`` and
     ``structure`` PASS; every ECO goal within its bounds: ``cells_added``
     442 (385 to 482), ``cells_removed`` 277 (277), ``cells_resized`` 22
     (at most 97), ``cells_moved`` 0 (0), ``nets_rerouted`` 1,675 (at most
     2,092). The goals item fails only because such a partial run measures
     none of the limits file's own goals (bins per cycle, latency, die
     area).
   * Timing in a session of the project's own, as sign-off sets it up
     (extraction scaled by 1.12 and 0.88, constraints with test_mode and
     scan_en held): slow setup +0.0205 ns, fast hold +0.0393 ns.
   * ``make xprop-gate`` on its netlist: ``XPROP PASS``.

   The fifth attempt's final database is release 1.4's top. Its sign-off
   is below ("Sign-off of release 1.4"). A first sign-off of it (``signoff
   run signoff/zfb_top_eco1.toml -j 12``, with the lock compared) was
   stopped with the previous session, after its first 13 checks had
   passed.

Sign-off of release 1.4
-----------------------

Both levels are signed off: the partition by run release-1.3b (it is
release 1.3's, not rebuilt), the ECO'd top by this run.

==================  ========================================================
level               verdict
==================  ========================================================
``zfb_part``        SIGNOFF PASS in run release-1.3b (``runs/release-1.3b.rst``)
``zfb_top_eco1``    **SIGNOFF PASS**: 31 passed; not applicable: rebuilt,
                    faults, record
==================  ========================================================

Steps
~~~~~

In the checkout described above ("Where it ran"), at commit 978e56f, from
23:59 UTC::

   SIGNOFF_FROM=eco1 SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record make signoff
   make handoff HANDOFF_RUN=eco1-1

``make signoff`` found every stage up to date, from the partition to
``eco1 gds``, and passed all 10 of its steps (``10 passed, 0 failed``):
``build-eco1`` (10 s), ``eco1-frozen`` (7 s), the six own checks on the ECO's
netlists, the sign-off of ``signoff/zfb_top_eco1.toml`` (9,220 s in all, at
11 jobs) and ``eco1-shift-crossings`` (83 s); 155 minutes in all, exit 0.
``flow/signoff.sh`` runs through ``make`` and does not pass ``-o``, so the
release stages' hash stamps in this copy (``eco``, ``eco2``, ``antenna``)
had been set to the hashes of the present ``flow/eco.tcl`` and
``flow/antenna_fix.tcl``, which differ from release 1.3's only behind
``ECO_HOLD``, which the release stages do not set. The checkout moved to
commits 52dd720 and 9f7d814 during the sign-off (``make eco1-stops``, the
apply stage's tree walk and this record; see "Checks seen to fail"); no
running step reads those files. ``make handoff`` ran at 9f7d814.

The sign-off's checks and their times: ``lock`` (compared), ``design``,
``size``, ``placement``, ``structure``, ``antenna``, ``grid``,
``crossings``, ``parasitics``, ``electrical`` 28 of 28, ``slack`` 57 of 57,
``corners``, ``macros``, ``equiv`` 6 of 6, ``frozen`` 8 of 8, ``clocks`` 33
of 33, ``constrained``, ``exceptions``, ``sdc``, ``bench`` 17 of 17 (3,902
s), ``routing`` (4,885 s), ``lvs`` 10 of 10 (5,200 s), ``coverage`` (6,714
s), ``gatesim`` 24 of 24, ``rtl``, ``drc`` (7,154 s), ``mutants`` (7,356 s),
``power`` (9,132 s), ``ir`` (9,220 s), ``levels`` and ``goals`` 10 of 10.

Figures
~~~~~~~

From the sign-off's report (``build/signoff/zfb_top_eco1/report.json``),
against release 1.3's top in run release-1.3b:

======================================  ==========================  ==========================
figure                                  release-1.3b                eco1-1 (release 1.4)
======================================  ==========================  ==========================
setup, slow, func                       +0.111161 ns                +0.020516 ns
hold, least of all modes and corners    +0.040846 ns                +0.039334 ns (shift, fast)
clock slew at typical                   126.415 ps                  140.4 ps (at most 150)
power, sign-off                         338.946 mW                  339.055 mW
IR drop, sign-off                       VDD 0.517%, VSS 0.565%      VDD 0.518%, VSS 0.566%
cell area                               655,512 um2                 658,025 um2
wire length                             3,506,390 um                3,561,930 um
cells after synthesis                   25,562                      25,592
timed endpoints                         43,920                      43,976
coverage, lines and branches            100%, 99.73%                100%, 99.73%
mutants, all and control                86.7%, 80%                  86.667%, 80%
DRC, LVS                                0, 0                        0, 0
ECO goals                               --                          442 added, 277 removed, 22 resized, 0 moved, 1,675 rerouted
======================================  ==========================  ==========================

The slow setup path is now ``g_window[0].u_selector.lane_slot[0]`` to
``g_window[3].u_selector.win_data[11]``, a released path; the fast hold
path is ``bc_bin[2]`` to the scan input of ``u_framer.checked`` (+0.039341 ns
in func mode). The
largest slew, 1.781 ns at slow against a limit of 2.507 ns, is at pin C of
the ECO's ``eco1__38249_``. ``--record`` wrote the 17 figures under the
name ``zfb_top_eco1`` to ``runs/signoff.csv``.

Own checks on the ECO's netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run by ``make signoff`` with the ECO's netlist, chain record, patched RTL and
bench, in ``build/eco1/sim`` and ``build/eco1/sta``:

* ``scan-shift`` (129 s): the 4 partition chains and 23 top chains shift
  bit-exact. Top chain 17 is one flop shorter (710) and chain 18 eight
  longer (719) than in release 1.3.
* ``xprop`` (121 s): ``XPROP PASS`` on the patched RTL and on the netlist.
* ``bist-netlist`` (202 s): ``BIST PASS`` on all 16 macros through the TAP.
* ``gate-vectors`` and ``power-workloads`` (737 and 662 s): 338.492 mW at
  full load (255.156 mW cells, 83.336 mW memories); idle 4.246% and one
  window 33.464% of the full load's standard-cell power, idle memories
  0.003% of theirs, each ratio ``PASS``.
* ``flat-timing`` (306 s): ``compare: PASS, no flat violator in any mode or
  corner``; 15 rows through the partitions' pins differ from the views by
  more than 0.020 ns, as many as in release 1.3.
* ``shift-crossings`` (83 s): every clock change of the chains meets setup
  and hold at slow and fast; the least hold is +0.124 ns into
  ``scan_lockup_17_2``, as in release 1.3.

Hand-off
~~~~~~~~

``make handoff HANDOFF_RUN=eco1-1`` wrote and read back 24 views in 642 s;
its manifest, ``build/handoff/MANIFEST.csv``, is copied to ``runs/eco1-1.manifest.csv`` (commit 9f7d814, a tree with
one changed path, ``runs/signoff.csv``, which ``--record`` rewrote). The
partition's GDS, LEF, netlist, Liberty and SPEF views are byte for byte
release-1.3b's; its SDC views differ only in the run named in their header.
The top's model check passed at slow, typical and fast, every input and
output within 0.002 ns of the block's own slack. The top's LEF differs from
release 1.3's only in the antenna figures of six pins whose nets the ECO
changed: ``reg_addr[3]``, ``reg_addr[4]``, ``reg_addr[6]``,
``reg_addr[7]``, ``reg_rdata[2]`` and ``scan_in[7]``.

The ECO's stages again from a fresh clone
-----------------------------------------

A fresh clone of commit 7e3a712, whose ``build/`` held copies of run
release-1.3b's ``zfb_part`` and ``zfb_top`` folders and no ``build/eco1``,
ran ``make eco1-gds`` from 02:52 UTC at the pinned thread counts (132 min,
exit 0). Since ``flow/eco.tcl`` and ``flow/antenna_fix.tcl`` changed after
commit e5279bb, the content hashes ran the released top's ``eco`` (2,279 s),
``eco2`` (1,073 s) and ``antenna`` (14 s) stages again. Their
``5_3_eco.odb``, ``5_4_eco.odb`` and ``5_5_antenna.odb`` came out byte for
byte release-1.3b's, and ``final`` was up to date: without ``ECO_HOLD`` the
changed scripts round the released top as before. Every ECO stage then ran:
``synth`` (41 s), ``plan`` (315 s), ``apply`` (2,188 s), ``eco`` (846 s),
``eco2`` (550 s), ``fix`` (466 s), ``antenna`` (10 s), ``final`` (113 s)
and ``gds`` (17 s). ``1_synth.v``, ``plan.json``, ``held.txt``, every
stage's ``.odb`` from ``5_1_apply.odb`` to ``6_final.odb``, ``6_final.v``
and ``6_final.def`` are byte for byte those of the database signed off
above; ``6_final.spef`` differs only in its ``*DATE`` line, and
``6_final.gds`` only in its time stamps (KLayout's ``LayoutDiff`` finds the
two layouts the same, 483 cells each). The sign-off and the own checks were
not run again on this clone.

Checks seen to fail
-------------------

* ``flow/eco1/frozen.py --check`` on a copy of the committed frozen table
  with the ``cells_added`` bound raised from 482 to 483: ``frozen: FAIL:
  ... differs from what build/eco1/plan.json gives``, exit 1, with the diff.
  Given a log without the apply stage's stitch lines: ``frozen: FAIL: ...
  stitches 0 flops, not the plan's 8 new registers``, exit 1.
* ``flow/eco1/plan.py --check`` on attempt 2's plan: ``23 problems:
  eco1_inv_0 names both a cell and a net; ...``, exit 1.
* ``make eco1-stops`` (``flow/eco1/stops_test.tcl``) runs the stages' three
  stops, read out of their scripts, on release 1.3's routed top. At commit
  1a0a054's ``apply.tcl`` the rounds' stop on a moved held cell
  (``free_held``) and the fix stage's stop on a moved cell both passed their
  good inputs and stopped on a cell moved by one site (``eco: 1 held
  instances moved: place15720``, ``fix: 1 cells moved or changed:
  place15720``), but the apply stage's stop on a buffer that reads a net it
  drives did not stop: with ``place15720``'s input put on the output of the
  buffer that it drives, the test ran until its 600 s limit (exit 124). The
  walk down a buffer tree went round the loop for ever, so the stop was never
  reached. That is the test failing on a bad input, and a fault of the stop.
  The walk now lists each net once (commit 52dd720), and ``make
  eco1-stops`` passes in 9 s with all three stops firing on their bad inputs
  (``apply: place15720 reads net15719, which it drives``).
* The changed ``apply.tcl`` was run again from the same plan at 8 threads,
  in a copy of this run's build (1,875 s): its ``5_1_apply.odb`` and
  ``held.txt`` are byte for byte the fifth attempt's (sha256 56058b22...
  and 700494c0...), so the later stages and the sign-off below stand for
  that commit's script too. The apply stage's hash in this run's build was
  then set to the new script's.

Function of the patched design
------------------------------

``signoff run signoff/zfb_top_eco1.toml --only design,bench,coverage,mutants
-j 6`` on the patched tree (run eco1-function-2, beside the attempts above):
``design`` 14 of 14, ``bench`` 17 of 17 (3,444 s), ``coverage`` 3 of 3
(lines 100%, branches 99.73%), ``mutants`` 2 of 2 (7,032 s): 86.667% of all
(26 of 30 caught, at least 85) and 80% of control (16 of 20, at least 70),
the rates of release 1.3. The draw put 10 mutants into the three changed
modules, ``top_framer``, ``top_core_regs`` and ``top_regs``, and the bench
caught all 10, among them ``u_framer.lock_lost stuck at 1`` in the new
logic. The eight survivors lie in ``top_sequencer``, ``zfb_clock_gate``,
``top_broadcast``, ``top_clock_ctrl``, ``part_bist_collar`` and
``top_mbist``, which the patch leaves as they are.

Where the sign-off ran
----------------------

The checkout's folder had no copy of the specification's locked limits
beside it, so the ``lock`` check of the stopped sign-off read N/A. A
``--only lock`` run of ``signoff/zfb_top_eco1.toml`` passes where they are.
