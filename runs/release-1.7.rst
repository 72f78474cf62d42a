release-1.7: release 1.7 built and judged from one make signoff
===============================================================

Run release-1.7 builds release 1.7 from a clean checkout in one ``make
signoff``, with the flow at commit 35dcab6. The RTL, model, bench,
constraints, locked limits and the partition's flow are release 1.6's
(``runs/release-1.6.rst``). The top's ECO rounds now close every port path
against the flat top's reference pin as well as sign-off's
(``doc/flow.rst``, "Port budgets in the ECO").

``make signoff`` exited 0 with 12 steps passed and none failed: **SIGNOFF
PASS** for ``zfb_part`` and ``zfb_top``, and every own check passes,
``flat-timing`` among them.

Why this run
------------

Run release-1.6 ended with ``make signoff`` exiting 1: its own
``flat-timing`` check read hold at -0.010 ns at the fast corner, in func,
shift and mbist, from the input port ``cin_sob`` to ``u_framer.sob_q``,
where the views read +0.040 ns. The port budgets count from a register clock
pin at the mean clock arrival. On the partition's views that mean counts the
top's registers alone; flat, it counts the partitions' registers too, and
the pin that flat timing picked (inside ``u_part2``) arrived 0.06 ns earlier
at fast than sign-off's. The top's ECO rounds had closed hold on the views
with their margin of 0.04 ns, which that path used up.

Commits f1fd8f3, 70f8064 and 35dcab6 make each ECO round find the flat
reference at each corner as the flat-timing check finds it and widen the
port budgets by the difference. The first clean run, of f1fd8f3, was
stopped by hand in the partition's routing to take out a comment; the
second, of 70f8064, was stopped in the top's routing once a build of the
same commit in another folder had shown that its first ECO round stopped
(``eco: no single arrival of clk``: the SDC's port delays had left the
timer's arrivals stale). Neither reached a verdict. This run is the third.

Steps
-----

A clean clone of commit 35dcab6 beside the project's checkout, with an empty
``build/`` (a folder under ``/var/cache``), at the flow's pinned thread
counts (8 for the partition, 4 for the top and 8 for its detailed routing)
and eleven sign-off jobs a level, started at 16:25 UTC::

   SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record make signoff

The machine also ran, beside it, a build of the same commit in another
folder, flat timing and two by-hand ``sta`` sessions on that build, and the
stricter antenna readings of run antenna-strict-1.7, so the wall times
below are longer than on an idle machine. The clone stayed at commit 35dcab6
throughout, and no step was run by hand. The other build's final databases
and netlists are byte for byte this run's.

Wall time
---------

==============================  ==========================================
step                            time
==============================  ==========================================
partition to GDS and views      1,525 s
top to GDS                      4,449 s (detailed routing 2,270 s; repair rounds 542, 274 and 254 s; port-skew stage 208 s)
own checks                      1,435 s one after another, beside the top's sign-off
top sign-off                    about 1,976 s (``drc`` 1,971 s)
``make shift-crossings``        40 s
``make signoff`` in all         7,990 s (133 min); exit 0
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
``runs/signoff.csv`` (commit 5586fe2).

Port budgets in the repair rounds
---------------------------------

From the stage logs (``build/zfb_top/eco*.log``). ``clk`` is the only clock
whose flat reference differs from the views'; for ``mclk`` and ``tck`` both
readings pick the same pin.

=====================================  ================  ================  ================
figure                                 round 1           round 2           round 3
=====================================  ================  ================  ================
flat reference of ``clk``, slow        3.616 ns          3.618 ns          3.618 ns
views' reference of ``clk``, slow      3.788 ns          3.788 ns          3.788 ns
flat reference of ``clk``, fast        1.612 ns          1.612 ns          1.612 ns
views' reference of ``clk``, fast      1.670 ns          1.670 ns          1.670 ns
``clk`` budgets widened, early         0.173 ns          0.171 ns          0.171 ns
worst hold at fast, start              -0.129 ns         +0.040 ns         +0.040 ns
worst hold at fast, repaired           +0.040 ns         +0.040 ns         +0.040 ns
worst setup at slow, repaired          +0.132 ns         +0.118 ns         +0.118 ns
hold buffers, instances changed        25, 37            0, 0              0, 0
=====================================  ================  ================  ================

The flat reference of ``clk`` lies inside ``u_part2`` at fast
(``u_fft.g_stage[4].g_last.u_stage.g_twiddle.weight_im[15]`` in round 1,
``u_fft.g_stage[3].g_inner.u_stage.g_twiddle.common_low[10]`` later) and on
a top register at slow. The widening takes the larger difference of the two
corners, the slow one here, so the ``-min`` inputs and ``-max`` outputs of
``clk`` are closed 0.17 ns inside the views' budgets at both corners.

Antenna guards
--------------

The stage logs give the same counts as run release-1.6: 1,244 diodes beside
the partitions' pins and the gates that they drive at the tree; at global
routing 123 diodes put beside bare pins and 4 leaf buffers; none in the
three repair rounds; and every pin of a hardened block with a diode within
80 um on its net at the final stage, at both levels.

Figures
-------

From the two sign-off reports (``build/signoff/*/report.json``):

======================================  ==========================  ==========================
figure                                  ``zfb_top``                 ``zfb_part``
======================================  ==========================  ==========================
setup, hold (worst mode and corner)     +0.20662, +0.04027 ns       +0.38186, +0.026792 ns
clock slew at typical                   115.949 ps                  77.035 ps
port skew at slow                       0.366 ns                    0.035 ns
power                                   339.828 mW                  74.038 mW
IR drop, VDD and VSS                    0.54%, 0.59% (6.43, 7.02    0.032%, 0.082% (0.384,
                                        mV)                         0.984 mV)
cell area                               665,992 um2                 573,176 um2
wire length                             3,572,809 um                1,423,284 um
DRC, router violations                  0, 0                        0, 0
lines, branches                         100%, 99.73%                100%, 100%
mutants, control mutants                86.667%, 80%                86.667%, 70%
======================================  ==========================  ==========================

The partition's figures are run release-1.6's. Against that run, the top's
cells grew by 65 um2 and its wire by 72 um, and its setup, hold, clock slew,
port skew and drop read the same to the digits above.

Own checks
----------

* ``scan-shift``: 4 partition chains (800, 799, 799, 799) and 23 top chains
  shift bit-exact (``SCAN SHIFT PASS`` at both levels), 116 s.
* ``xprop``: ``XPROP PASS`` at RTL and gate level, 87 s.
* ``bist-netlist``: ``BIST PASS``, all 16 macros through the TAP, 137 s.
* ``gate-vectors`` and ``power-workloads``: 339.388 mW at full load
  (256.053 mW cells, 83.336 mW memories); idle 4.368% and one window
  33.573% of the full load's standard-cell power, idle memories 0.003% of
  theirs, each ratio ``PASS``, 452 and 463 s.
* ``flat-timing``: ``compare: PASS, no flat violator in any mode or
  corner``, 180 s. Flat worst hold +0.027 ns at fast and +0.034 ns at slow,
  both from ``filtered[0]`` into ``u_turn``'s memory inside a partition
  (the partition's own worst hold); worst setup +0.207 ns at slow, flat and
  views alike. 21 rows through the partitions' pins differ from the views by
  more than 0.020 ns, the largest setup out of a partition at slow (-0.262
  ns).
* ``shift-crossings``: every clock change in the top's chains meets setup
  and hold at slow and fast; the least hold is +0.127 ns, into
  ``scan_lockup_19_2`` from ``u_tap.state[7]``, 40 s.

Port paths in flat timing
-------------------------

Two ``sta`` sessions by hand, one a corner, on the other build's final
netlists and extractions (byte for byte this run's), loaded as the
flat-timing check loads them in func mode, read the worst path from every
input port and to every output port:

.. list-table::
   :header-rows: 1

   * - path
     - slow
     - fast
   * - from an input port, hold
     - +0.519 ns (``cin_data[169]``)
     - +0.164 ns (``scan_in[19]``)
   * - from an input port, setup
     - +2.202 ns (``cin_data[173]``)
     - +3.557 ns (``cin_data[173]``)
   * - to an output port, hold
     - +0.415 ns (``reg_rdata[22]``)
     - +0.109 ns (``out_valid[3]``)
   * - to an output port, setup
     - +2.531 ns (``scan_out[9]``)
     - +3.777 ns (``out_data[82]``)
   * - ``cin_sob`` to ``u_framer.sob_q``, hold
     - +0.679 ns
     - +0.236 ns

Not run or not checked
----------------------

* The flat reference is found in func mode only. Flat timing reads shift
  and mbist as well and finds no violator there.
* The widening is the larger of the two corners' differences, applied at
  both, so the ports' hold at fast is closed against a reference 0.11 ns
  earlier than flat timing's there.
* ``make handoff HANDOFF_RUN=release-1.7`` ran on this build at commit
  5586fe2 (``runs/release-1.7.manifest.csv``).
