release-1.3: views at their corners, antenna figures, and the ECO timed as sign-off times it
===========================================================================================

Run release-1.3b (``runs/release-1.3b.rst``) built release 1.3 again with
the clock-slew fix and signed it off at both levels. This record keeps the
first run as it was.

Release 1.3 keeps release 1.2's RTL, bench and partition layout. It changes
what the top is built against and how its last stages are timed:

* the partition's timing views come from its own corner's scaled extraction,
  with the derates folded into their setup and hold arcs;
* both abstracts carry antenna figures, so the top's router judges the nets
  into the partitions with the gates behind their pins;
* the top's timing model writes its output pins without capacitance, and the
  model check judges outputs;
* each ECO round times the ports against sign-off's reference pins, one
  corner at a time, and groups slow clock pins by place before buffering them;
* scan shift times the three clocks as one tester source, and ``make
  shift-crossings`` reports every clock change inside a chain;
* the copy of the kit's antenna deck is gone.

Steps
-----

A clean clone of commit 64831ea with an empty ``build/``, at the flow's pinned
thread counts (8 for the partition, 4 for the top and 8 for its detailed
routing) and seven sign-off jobs a level, started at 04:55 UTC::

   SIGNOFF_ARGS=--record make signoff
   make handoff HANDOFF_RUN=release-1.3

Run top-23, the same top built 50 minutes ahead from the working tree
(``runs/top-23.rst``), failed sign-off's clock slew after its first ECO round.
The fix, commit 6820a94, changes ``flow/eco.tcl`` alone. The clone was moved to
that commit at 07:35 UTC, during the top's detailed routing, so the ECO
stages and everything after them ran on it. No stage before them reads
``flow/eco.tcl``, so each stage's inputs are those of commit 6820a94, and the
release is that commit's. The partition's ``6_final.odb`` came out byte for
byte as release 1.2's, and the top's ``5_2_route.odb`` as run top-23's.

For its first hour a clean-clone run of the CI steps shared the machine, and
run top-23 until 08:21 UTC, so the wall times below are longer than release
1.2's. The results do not depend on load, since every tool runs at a fixed
thread count.

Wall time
---------

==============================  ==========================================
step                            time
==============================  ==========================================
partition to GDS and views      66 min (3,969 s; detailed routing 3,033 s)
partition sign-off              beside the top's build
top to GDS                      181 min (10,867 s; detailed routing 6,000 s, ECO rounds 2,150 and 1,147 s)
top sign-off                    97 min (from about 09:01 to 10:37 UTC)
own checks                      35 min (2,108 s) one after another, beside the top's sign-off
``make signoff`` in all         343 min (20,562 s); exit 2, one failed step
``make handoff``                8 min (450 s)
==============================  ==========================================

Verdicts
--------

======================  ===================================================
level                   verdict
======================  ===================================================
``zfb_part``            SIGNOFF PASS: 29 passed; not applicable: frozen,
                        rebuilt, levels, faults, record
``zfb_top``             SIGNOFF FAIL: 29 passed; failed: clocks; not
                        applicable: frozen, rebuilt, faults, record
======================  ===================================================

The top's one failure is clock slew at the typical corner, the same in every
mode::

   fail slew/func/typ_1p20V_25C: 152.89 ps (at most 150), g_window[3].u_selector.capture[2]$_DFF_PN0_/CLK; 2 of 4981 pins over

Both pins, ``capture[2]`` and ``capture[3]``, hang on the leaf net
``clknet_leaf_33_g_window[3].u_selector.clk``, whose driver stands at
(1360, 1159) and whose eight pins spread from x 1109 to 1922 um. The first ECO
round upsized that driver from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` for pins
over 170 ps at the slow corner and did not time the net again. Commit 15b2e5b
repeats the pass until no pin is over; on a copy of this run's
``5_2_route.odb`` the second pass took the driver to ``sg13g2_buf_16`` and the
third found every clock pin within the limit (run eco-slew-test, stopped after
the clock repair). No full run has exercised it yet, and the miss stands in
``signoff/pending``. Both runs used ``--record``; the new top figures are in
``runs/signoff.csv``.

ECO
---

The first ECO round read the port budgets' reference pins in one session a
corner and repaired setup against the slow corner's pins and hold against the
fast corner's. It split the slow pins of five clock nets into seven groups by
place, among them ``clknet_4_13__leaf_tck``, whose far pin
``u_tap.data_shift[14]`` got a buffer of its own at (1203.3, 1154.5).

==================================================  ==============  ==============
figure                                              release 1.2     release 1.3
==================================================  ==============  ==============
hold buffers, first and second round (RSZ-0032)     91, 215         32, 1
instances new, moved or resized, per round          109, 249        56, 2
worst setup slack of the output ports at slow       1.930 ns        2.520 ns
worst hold slack of the output ports at fast        0.184 ns        0.053 ns
leakage of the top's cells at typical, routed       10.118 uW       10.074 uW
leakage after the second round                      10.259 uW       10.094 uW
==================================================  ==============  ==============

The output ports' budget is 4.3 ns, so the worst of them keeps 2.520 ns of it
at slow. The leakage is ``report_power`` at the typical corner on the
database after routing and after the second round, without activity.

The first round's diode rounds left ``net19103`` at 206.80 on Metal2 against
200, with eight diodes beside its gate all joined through Metal3; the second
round's reroute cleared it, and sign-off's antenna check passed. Commit
4cca232, after the release, adds a stage that upsizes such a gate
(``doc/flow.rst``, "Antenna check").

Own checks
----------

* ``scan-shift``: 4 partition chains and 23 top chains shift bit-exact, 146 s.
* ``xprop``: no unknown control output after reset, 116 s.
* ``bist-netlist``: the BIST through the TAP passes on all 16 macros, 212 s.
* ``gate-vectors`` and ``power-workloads``: 338.365 mW at full load
  (255.029 mW cells, 83.336 mW memories); idle 4.214% and one window 33.433%
  of the full load's standard-cell power, idle memories 0.003% of theirs,
  each ratio ``PASS``; 639 and 639 s.
* ``flat-timing``: ``compare: PASS, no flat violator in any mode or corner``;
  setup +0.111 ns at slow, hold +0.041 ns at fast; 15 rows through the
  partitions' pins differ from the views by more than 0.020 ns, all out of a
  partition but setup into one at slow (``doc/flow.rst``, "Flat timing and
  the partition's views"); 356 s.
* ``shift-crossings``: the four clock changes of the top's chains meet setup and hold at
  slow and fast, after the top's sign-off, on its extraction; the least is the
  hold into ``scan_lockup_17_2`` from ``u_test_reset.released``, +0.124 ns at
  fast; 76 s.

``make handoff HANDOFF_RUN=release-1.3`` wrote and read back 24 views of both
levels in 450 s. The manifest records commit 6820a94 and a tree with one
changed path, ``runs/signoff.csv``, which ``--record`` rewrote with the top's
new figures; a copy is ``runs/release-1.3.manifest.csv``. Both LEFs carry
their antenna figures. The top's model check, which now judges outputs, passed
at every corner: every input within 0.0001 ns of the block's own slack, and
every output within 0.0006 ns (hold of ``scan_out[22]`` at slow).

Figures against release 1.2
---------------------------

======================================  ==========================  ==========================
figure                                  release-1.2                 release-1.3
======================================  ==========================  ==========================
top setup, hold, sign-off               +0.16737, +0.040189 ns      +0.111161, +0.040846 ns
partition setup, hold                   +0.465613, +0.040836 ns     +0.465613, +0.040836 ns
top clock slew at typical               128.756 ps                  152.889 ps (over 150)
top power, sign-off                     339.698 mW                  338.935 mW
partition power, sign-off               73.9907 mW                  73.991 mW
top IR drop, sign-off                   VDD 0.524%, VSS 0.573%      VDD 0.517%, VSS 0.565%
partition IR drop, sign-off             VDD 0.040%, VSS 0.060%      VDD 0.040%, VSS 0.060%
own check, full load                    339.118 mW                  338.365 mW
own check, idle / one window            4.360% / 33.494%            4.214% / 33.433%
flat timing, setup at slow              +0.167 ns                   +0.111 ns
flat timing, hold at fast               +0.040 ns                   +0.041 ns
mutants, top and partition              86.7% and 80%, 86.7% and 70%  the same
die area, partition and top             1,702,807, 8,639,610 um2    the same
cell area, partition and top            567,818, 661,654 um2        567,818, 655,490 um2
DRC, LVS                                0, 0                        0, 0
======================================  ==========================  ==========================

The top's setup slack fell by 0.056 ns, and flat timing reads the same. The
top is now built against views that are up to 0.235 ns more pessimistic on
setup at slow, which changes its placement and repair, so the two layouts were
not compared path by path. The top's cell area fell by 6,164 um2; its ECO
inserted 33 hold buffers against 306 in release 1.2.
