release-1.0: both levels rebuilt from a clean checkout
======================================================

The release run built both levels from a clean checkout of commit 876176b
with an empty ``build/``, at the flow's pinned thread counts (8 for the
partition, 4 for the top and 8 for its detailed routing) and seven sign-off
jobs a level::

   SIGNOFF_ARGS=--record make signoff
   make handoff HANDOFF_RUN=release-1.0

``make signoff`` judges the partition while the top is built, and runs the
project's own checks beside the top's sign-off. The checkout was moved to
commit ae80d9a while the top was being built, before the top's sign-off
began. That commit only removed the row ``zfb_*:mutants`` from
``signoff/pending``, which no build step reads, so the top was judged with
the pending list of ae80d9a and the partition with that of 876176b.

Wall time
---------

==============================  ==========
step                            time
==============================  ==========
partition to GDS and views      26 min (1563 s)
top to GDS                      55 min (3297 s)
partition sign-off              about 50 min (beside the top's build)
top sign-off                    about 47 min
own checks                      22 min (beside the top's sign-off)
``make signoff`` in all         134 min (8032 s)
``make handoff``                148 s
==============================  ==========

Both layouts came out byte for byte the same as the ones built in the work
area: the partition's final DEF equals run part-10's and the top's equals run
top-22's.

Verdicts
--------

======================  ===================================================
level                   verdict
======================  ===================================================
``zfb_part``            SIGNOFF FAIL: 26 passed; failed: mutants; open:
                        bench, coverage
``zfb_top``             SIGNOFF FAIL: 25 passed; failed: gatesim, clocks,
                        levels; open: bench, coverage
======================  ===================================================

* Partition mutants: the only failing item was ``nothing fails under the
  pending row zfb_*:mutants: remove the row``. The scores were 26 of 30 and
  14 of 20 (control), at or above their limits. The row was removed in
  ae80d9a.
* Bench and coverage (both levels, open): the ``resets`` run stops on the SRAM
  wrapper's checker when ``rst_n`` falls in the March of a BIST run
  (``doc/design_review.rst``, R9).
* Top gatesim: the same case, in the top's gate-level runs from every start.
* Top clocks: one clock pin over the limit at the typical corner only::

     fail slew/func/typ_1p20V_25C: 163.63 ps (at most 150), bc_coef[38]$_DFF_PN0_/CLK; 1 of 4981 pins over

  The ECO judges clock pins at the slow corner against 220 ps, which it took
  from a slow-to-typical ratio of 1.64 read on run top-19, and did not take
  this pin. It is listed in ``signoff/pending``.
* Top levels: it follows the partition's verdict.

Every other check passed. Both runs used ``--record``, which wrote their
figures into ``runs/signoff.csv`` (committed from this run), so ``record``
compared nothing.

Own checks
----------

All six passed: scan shift through the 23 chains, four-state, BIST through
the TAP (16 of 16 macros), gate-level vectors of the three workloads, workload
power and flat timing (``compare: PASS, no flat violator in any mode or
corner``).

Figures against the README
--------------------------

==============================  ======================  ======================
figure                          before (README)         release-1.0
==============================  ======================  ======================
top setup, sign-off             +0.115 ns (top-21)      +0.098 ns
top hold, sign-off              +0.031 ns (top-21)      +0.041 ns
partition setup and hold        +0.367, +0.020 ns       +0.367, +0.020 ns
top power, sign-off             190.4 mW, whole run     354.4 mW, full load
partition power, sign-off       39.9 mW, whole run      77.9 mW, full load
top IR drop, sign-off           VDD 0.35%, VSS 0.38%    VDD 0.53%, VSS 0.59%
partition IR drop, sign-off     0.087%                  VDD 0.04%, VSS 0.148%
own check, full load            353.6 mW                353.6 mW
own check, idle / one window    3.92% / 32.93%          3.91% / 32.93%
flat hold, fast                 +0.030 ns               +0.030 ns
mutants, top                    86.7% and 80%           86.7% and 80%
coverage                        100%, 99.7%             not measured (open)
==============================  ======================  ======================

Power and drop moved because sign-off now takes its activity from the
full-load window. Sign-off's 354.4 mW and the own check's 353.6 mW on the
same window agree within 0.3%, and so do the partition's 77.9 mW and the own
check's 77.6 mW a partition. The top's setup moved because the partition
clock pins are buffered (run top-22). The README carries the new figures.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.0`` wrote and read back 24 views of
both levels in 148 s (``build/handoff/MANIFEST.csv``), each ``read-back``
line ending in PASS. The manifest records commit ae80d9a and a tree with one
changed path, ``runs/signoff.csv``, which the ``--record`` runs had
rewritten.
