release-1.5: a new top with the drain and TAP repairs, signed off
==================================================================

Run release-1.5 builds release 1.5 from an empty ``build/``: release 1.4's
RTL, model and bench (``LOCK_LIMIT``, formerly ``eco/eco1.patch``) in the
tree, and two repairs of the top that raise the ``ID`` revision to 0x06.

* A drain entered from starting lasts one block longer (541 cycles in the
  draining state instead of 285). After a realignment, running goes to
  starting with the partition kept clocked, and a clear or a BIST request in
  the next cycles sent the window to draining wherever in the block that
  fell. The block taken before the realignment, or one cut after its
  corner-turn read had started near frame 28, then still had bins in the
  partition, which stopped with a valid bin in its output register and in
  the lane's register. The lane sent it as soon as another window opened the
  stream clock, after the lane mask had run out.
* The TAP latches its instruction and the ``MBIST_START`` request on the
  falling edge of ``tck`` in Test-Logic-Reset, Update-IR and Update-DR, as
  IEEE 1149.1 asks, so ``trst_n`` after that edge no longer cancels a request
  that ``clk`` has seen.

The partition's sources are release 1.3's, and it came out byte for byte as
release-1.3b's (LEF, Liberty views and netlist; the GDS differs in its time
stamps). The top is a new run of the flow with two stages added on the way
(below). Both levels end in **SIGNOFF PASS**, and every own check passes.

Bench
-----

The new cases (``tb/README.rst``, "Drains that meet a realignment" and
"trst_n after Update-DR") sit in the ``errors``, ``windows`` and ``bist``
runs, since sign-off's ``design`` check takes at most 12 runs (a trial with
14 failed with ``14 runs (at most 12)``). On revision 0x05's RTL they fail:

.. code-block:: none

   ERROR errors cycle 50199: lane 0: first valid block is 194, expected 198 to 198 (the fourth block taken after the start)
   ERROR errors cycle 52789: lane 0: valid bin c36 at cycle 52789 while the window is off
   ERROR errors cycle 57651: lane 0: valid bin c3e at cycle 57651 while the window is off
   ERROR windows cycle 70701: lane 0: valid bin c36 at cycle 70701 while the window is off
   ERROR windows cycle 90421: lane 0: valid bin c3e at cycle 90421 while the window is off
   ERROR windows cycle 97296: lane 0: first valid block is 378, expected 381 to 383 ...
   ERROR bist cycle 134960: trst_n 12 ns after the falling tck edge in Update-DR, 1 rising clk edges after it: MBIST_STATUS reads 10000, expected busy alone (a run started)

The first three are the frame-29, -30 and -31 cases of a ``CTRL`` clear, the
next two the BIST cases at frames 30 and 31, then the clear-and-set case at
frame 29; the ``bist`` line repeats for every delay from 12 to 22 ns. The
frame-28 case, the BIST cases at frames 28 and 29 and the clear-and-set case
at frame 31 pass on revision 0x05 too. On the repaired RTL all 12 runs pass.

The ``resets`` case that lowers ``trst_n`` after 0 to 3 rising ``clk`` edges
counted those edges from the rising ``tck`` edge that leaves Update-DR, and
failed on the repaired RTL (``a BIST request cleared by trst_n before any
rising clk edge started a run``). It now counts from the falling edge in
Update-DR, and on revision 0x05 it fails for 1, 2 and 3 edges (``a BIST
request seen on 1 rising clk edges before trst_n started no run``).

With these cases in line, the bench's largest C++ file (25 MB) compiled for
over an hour, and sign-off stopped the partition's first coverage build on
its 60-minute limit (``make had not finished after 60 minutes``). Each test
now runs in a process of its own and the two largest tasks stay out of line,
which brought the build to about 7 minutes. Sign-off's time-outs are also
tripled (``patience = 3``).

Steps
-----

The checkout's ``build/`` was an empty folder under ``/var/cache``. The
flow's pinned thread counts were used (8 for the partition, 4 for the top
and 8 for its detailed routing).

1. ``make gds-part abstract-part`` at commit 158a55e's flow, whose partition
   inputs are release 1.5's (route 1,048 s).
2. ``SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record make signoff`` from commit
   b6daf25, with every partition stage up to date. Its partition sign-off
   ran on a bench that was still being changed and failed its ``resets``
   case, so the run was stopped during the top's first repair round, and
   ``make gds-top taps-top`` went on alone.
3. The own checks on that top passed but for flat timing:
   ``func slow all setup -0.058`` and the same in mbist, on ``position[4]``
   to ``bc_coef[36]``. The second repair round had buffered two nets of
   that path for fanout and capacitance (``fanout21058``, ``fanout21057``)
   and read the new nets without wire. Commit ec7cf71 adds a third round,
   which started at -0.058 ns, upsized one cell and ended at +0.102 ns
   (446 s). Flat timing then passed (+0.100 ns).
4. The partition's sign-off, restarted with the bench of commit d8dc0f9 and
   ``patience = 3``, ended in SIGNOFF PASS in 1,250 s.
5. The top's sign-off on the third round's layout failed one check:
   ``fail port_skew/func/slow_1p08V_125C/clk: 0.59008 ns (at most 0.5),
   g_window[0].u_selector.doubled[115]$_DFF_PN0_/CLK at 3.03, mean 3.621; 1
   of 453 port registers over`` (and the same in mbist). The tree builder had
   hung that flop, the capture register of ``cin_data[115]``, on
   ``clknet_4_2__leaf_g_window[0].u_lane.clk`` beside five clock buffers, in
   ``4_cts.odb`` already. The run was stopped, and commit 59b8068 adds the
   port-skew stage (``flow/port_skew.tcl``). It took the arrivals at slow
   with the late derate against the mean of each clock's registers (3.800
   ns for ``clk``), put one ``sg13g2_buf_4`` ahead of ``doubled[115]``
   (3.182 ns) and of ``out_data[9]``, ``[12]``, ``[14]`` and ``[15]``
   (3.298 ns), a second ahead of ``doubled[115]`` (3.279 ns after the
   first), and routed 8 nets with 0 markers (303 s). Antenna, final, GDS
   and taps followed, and flat timing passed again.
6. From there the steps of ``flow/signoff.sh`` ran by hand in its order:
   the taps comparison, the top's sign-off with the partition's report of
   step 4 (same partition GDS), the own checks on the top's final netlists
   beside it, then ``make shift-crossings``. No stage input changed after
   commit 59b8068, so the layout is the one that ``make signoff`` builds
   there. ``make handoff HANDOFF_RUN=release-1.5`` followed.

==============================  =============================================
step                            time
==============================  =============================================
partition to GDS and views      about 26 min (route 1,048 s)
top to GDS, first two rounds    about 100 min (route 3,437 s, rounds 780 and 492 s)
third round and skew stage      446 s and 303 s, then 2 min to GDS
partition sign-off              1,250 s
own checks                      about 20 min, beside the top's sign-off
top sign-off                    1,903 s (``-j 11``)
``make shift-crossings``        63 s
==============================  =============================================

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

``--record`` wrote the top's changed figures to ``runs/signoff.csv``
(setup, hold, power, cell area, wire length, synthesized cells and timed
endpoints); the partition's are as before.

Own checks
----------

* ``scan-shift``: 4 partition chains (800, 799, 799, 799) and 23 top chains
  shift bit-exact; the top's seven hold 714 and six times 713 flops, 105 s.
* ``xprop``: no unknown control output after reset, RTL and gate level, 58 s.
* ``bist-netlist``: the BIST through the TAP passes on all 16 macros, 131 s.
* ``gate-vectors`` and ``power-workloads``: 338.722 mW at full load
  (255.387 mW cells, 83.336 mW memories); idle 4.271% and one window
  33.463% of the full load's standard-cell power, idle memories 0.003% of
  theirs, each ratio ``PASS``.
* ``flat-timing``: ``compare: PASS, no flat violator in any mode or
  corner``; setup +0.100 ns at slow, hold +0.040 ns at fast. 18 rows through
  the partitions' pins differ from the views by more than 0.020 ns, the
  largest setup out of a partition at slow, 2.422 ns flat against 2.633 ns
  in the views.
* ``shift-crossings``: all 16 checks at the clock changes of the top's chains meet setup
  and hold at slow and fast; the least hold is +0.117 ns, into
  ``scan_lockup_19_2`` from ``u_test_reset.released``.

``make handoff HANDOFF_RUN=release-1.5`` wrote and read back 24 views of
both levels in 298 s at commit 99e52ce, with a clean tree; its manifest is
``runs/release-1.5.manifest.csv``. The top's model check passed at every
corner, within 0.002 ns of the block's own slack. Against
``runs/release-1.3b.manifest.csv``, the partition's LEF, Liberty views and
netlist have the same SHA-256. Its GDS, SPEF and SDC hashes differ, as files
that carry time stamps or the run's name; they were not compared further.
The IR maps and the top's layout picture in ``doc/images`` are drawn from
this run.

Figures against release 1.4
---------------------------

======================================  ==========================  ==========================
figure                                  release 1.4 (eco1-1)        release-1.5
======================================  ==========================  ==========================
top setup, hold, sign-off               +0.020516, +0.039334 ns     +0.100121, +0.040123 ns
top clock slew at typical               140.4 ps                    104.685 ps
top port skew at slow (``clk``)         0.358 ns                    0.468 ns
top power, sign-off                     339.055 mW                  339.319 mW
top IR drop, sign-off                   VDD 0.518%, VSS 0.566%      VDD 0.529%, VSS 0.582%
top cell area                           658,025 um2                 665,272 um2
top wire length                         3,561,930 um                3,555,104 um
own check, full load                    338.492 mW                  338.722 mW
own check, idle / one window            4.246% / 33.464%            4.271% / 33.463%
shift-crossings, least hold             +0.124 ns                   +0.117 ns
mutants, top                            86.667% and 80%             86.667% and 80%
coverage, top                           100% and 99.73%             100% and 99.73%
partition                               PASS (release 1.3's)        PASS, the same figures
DRC, LVS                                0, 0                        0, 0
======================================  ==========================  ==========================

Not run or not checked
----------------------

* ``make signoff`` did not run in one go (steps 2 to 6 above). Its
  stages are content-hashed and ran at fixed thread counts, so a clean
  ``make signoff`` at commit 59b8068 is expected to give this layout, but
  that run was not made in this run. Run release-1.5c
  (``runs/release-1.5c.rst``) made it at commit 6cbe5ea, with the same stage
  inputs, and its databases came out byte for byte as this run's.
* The port-skew stage's stop on an unchanged instance that moves in
  legalization was not seen to fire on a bad input. Its stop on a register
  still early after three passes was: on a copy of ``5_4_eco3.odb`` whose
  ``g_window[0].u_selector.doubled[20]`` clock pin was moved to
  ``clknet_0_clk`` (1.146 ns against a mean of 3.800 ns), ``flow/port_skew.tcl``
  as committed added a buffer in each of the three passes and stopped with
  ``skew: 1 port register clock pins still more than 0.5 ns early after 3
  passes`` (exit 1, 32 s).
* The top's port skew, 0.468 ns at ``out_data[84]``, is within 0.032 ns of
  the limit.
* The bench does not time a drain entered from starting, and four of the new
  cases pass on revision 0x05 as well (``tb/README.rst``).
