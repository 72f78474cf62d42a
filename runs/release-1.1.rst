release-1.1: both levels rebuilt, the top's ECO stage run again
================================================================

Release 1.1 follows release 1.0, which was not signed off
(``runs/release-1.0.rst``). It carries the fix of the last reset case (design
review R9) in the partition and the top, and three changes to the top's ECO
stage that the first top of this run showed to be needed. The run is a clean
build followed by reruns of the top's ECO stage; no single ``make signoff``
ran end to end on the release commit. This page says which commit built and
judged what.

Steps
-----

The thread counts are the flow's pinned ones (8 for the partition, 4 for the
top and 8 for its detailed routing), with seven sign-off jobs a level.

1. A clean checkout of commit 6c2e8b7 with an empty ``build/``:
   ``SIGNOFF_ARGS=--record make signoff``, then ``make handoff``.

   * Partition: built to GDS and views in 1,263 s; **SIGNOFF PASS**, 29
     checks passed (the figures below).
   * Top: built in 3,633 s; SIGNOFF FAIL on slack alone (29 passed),
     ``setup/func/slow_1p08V_125C: -0.61425 ns (at least 0),
     u_coef_store.word[0]$_DFFE_PN0P_/Q to answer_data[8]$_DFFE_PP_/D; 13 of
     11135 endpoints miss, by 2.72 ns in all``. Gatesim (24 of 24, the
     ``resets`` run included), coverage, mutants, power, IR, DRC, LVS and
     clocks passed. ``make signoff`` took 8,452 s.
   * Own checks: all passed but flat timing, which then read the nominal
     extraction (-0.018 ns at slow).
   * Cause: the ECO's fanout repair split a net of ten loads with a
     ``sg13g2_buf_1`` that drove 0.142 pF. New nets carry no parasitics in
     the ECO's session, so it read the path at +0.22 ns after repair. The same
     extraction timed in a session of its own gave -0.614 ns, as sign-off did.

2. Commit 3418c22 sizes every new buffer on its net's estimated load. The
   top's ECO, final and GDS stages ran again in a copy of step 1's build
   (``make gds-top taps-top``: every earlier stage was up to date), and its
   sign-off and own checks started. Slack passed (setup +0.178 ns, hold
   +0.025 ns), but sign-off's timing tables read 197 ps at typical on
   ``bc_coef[2]$_DFF_PN0_/CLK``. The run was stopped before its clocks check
   reported. Cause: detailed placement had moved a dummy clock load by 4 um,
   and the leaf net it shares with that pin was routed again (167 ps at slow
   before the ECO, 239 ps after).

3. Commit d3f2666 holds every unchanged instance in place while the ECO
   legalizes (109 instances changed, against 199). Sign-off read hold at
   -0.0016 ns at the fast corner in every mode, on the scan path
   ``bist_cmd[7]$_DFFE_PN0P_`` to ``g_window[3].u_selector.win_valid$_DFF_PN0_/SCD``,
   and the run was stopped after its slack check. Cause: the ECO upsized
   ``clkbuf_leaf_33_g_window[3].u_selector.clk`` for slew, and the 1,220 um
   trunk net into it was routed again with later arrival.

4. Commit b1f6134 runs the ECO in two rounds, the second on the first's
   extracted wires, with clock nets left to the first. The top's ECO (616 s, the same
   first round as step 3's), the second round (492 s), final and GDS stages
   ran again in the same copy, then the top's sign-off and the own checks, as
   ``flow/signoff.sh`` runs them for the top, and ``make handoff
   HANDOFF_RUN=release-1.1``. The top's steps took 4,683 s. The second round
   found 186 hold endpoints under its 0.04 ns margin at fast, the worst
   ``out_tag[43]`` at -0.286 ns, and inserted 215 hold buffers, 62 of which
   drive output ports. Sign-off had read those ports at +0.042 ns: the round's
   two-corner session times output hold at fast against the reference pin
   chosen at the slow mean arrival (``doc/flow.rst``), so the buffers on the
   output ports were not needed. The partition's sign-off of step 1 stands for
   this commit, since no input of the partition's build or sign-off changed
   (its stages were all up to date in the copy).

Step 4 also ran ``flat-timing`` with each extraction scaled to the corner
(commit ead4f55). The release commit follows b1f6134 with this record, the
README and other documents only.

Verdicts
--------

======================  ===================================================
level                   verdict
======================  ===================================================
``zfb_part``            SIGNOFF PASS: 29 passed; not applicable: frozen,
                        rebuilt, levels, faults, record (step 1, 6c2e8b7)
``zfb_top``             SIGNOFF PASS: 30 passed; not applicable: frozen,
                        rebuilt, faults, record (step 4, b1f6134)
======================  ===================================================

Both runs used ``--record``; ``runs/signoff.csv`` holds their figures (the
partition's rows taken from its report, since step 4's copy rewrote the file
with step 1's partition rows missing). ``signoff/pending`` is empty.

Own checks (step 4): scan shift through the 23 chains, four-state, BIST
through the TAP (16 of 16 macros), gate-level vectors of the three workloads,
workload power and flat timing (``compare: PASS, no flat violator in any
mode or corner``) all passed. ``make handoff HANDOFF_RUN=release-1.1`` wrote and read back 24
views of both levels in 166 s (``build/handoff/MANIFEST.csv``). The manifest
records commit b1f6134 and a tree with one changed path, ``runs/signoff.csv``,
which the ``--record`` run had rewritten.

Figures against the README
--------------------------

==============================  ======================  ======================
figure                          release-1.0             release-1.1
==============================  ======================  ======================
top setup, sign-off             +0.098 ns               +0.167 ns
top hold, sign-off              +0.041 ns               +0.040 ns
partition setup and hold        +0.367, +0.020 ns       +0.466, +0.041 ns
top clock slew at typical       163.6 ps (missed)       128.8 ps
top power, sign-off             354.4 mW                339.7 mW
partition power, sign-off       77.9 mW                 74.0 mW
top IR drop, sign-off           VDD 0.53%, VSS 0.59%    VDD 0.52%, VSS 0.57%
partition IR drop, sign-off     VDD 0.04%, VSS 0.148%   VDD 0.04%, VSS 0.060%
own check, full load            353.6 mW                339.1 mW
own check, idle / one window    3.91% / 32.93%          4.36% / 33.49%
flat hold, fast                 +0.030 ns (nominal)     +0.040 ns (scaled)
mutants, top                    86.7% and 80%           86.7% and 80%
mutants, partition              86.7% and 70%           86.7% and 70%
coverage, top                   not measured            100%, 99.7%
coverage, partition             not measured            100%, 100%
==============================  ======================  ======================

Both levels were rebuilt from synthesis, so every layout figure moved; the
README carries the new ones. The partition's control mutants are at their
limit, with one new survivor that no port shows (``tb/README.rst``).
