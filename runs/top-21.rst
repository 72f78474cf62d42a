top-21: edge bridges in the grid, a buffer at the slow clock pin, and a bench that resets every flop
====================================================================================================

Run top-20's sign-off left four checks open at the top (gatesim, ir, clocks
and levels) and one at the partition (gatesim). Each had its own cause.

Gate-level runs from random starts
----------------------------------

A simulated asynchronous reset acts only on its falling edge. Every flop of
the design takes its reset from one of three reset synchronizers, and a
synchronizer whose output starts low never falls, so the flops behind it
keep their start values. The partition's idle run showed it plainly: COEF
words 0x104 to 0x117, which the run never writes, read their start values
after reset. The bench of run top-20 did raise ``rst_n`` for three cycles
before the power-on reset, so that the core synchronizer would fall, but a
second block that dropped all three resets at time 0 (commit a57bb78) ran
after it in the same time step and undid the raise. That is also why the
trial with all three resets raised gave the same failures.

Raising the resets for a few cycles from a random start lets the design run
unreset, and the SRAM wrappers' checkers then fired on the random state. The
bench now raises ``test_mode`` at time 0, which routes each port reset past
its synchronizer, drops all three resets at 1 ns and lowers ``test_mode`` at
2 ns, before the first clock edge at 4.3 ns (commit 28445a5). Scratch builds
of sign-off's gate-level simulation, with the commands that sign-off wrote
for run top-20 and part-11, then passed all 48 runs of each netlist (12 runs
from three random starts and all ones).

IR drop
-------

The north and south edge rails run in the 37.8 um margin between the die edge
and the partitions. The core grid's TopMetal1 in that margin reached only the
rails, so each rail met the rest of the grid only at the west and east
margins and the centre channel. The drop map of run top-20 read 10.7 mV
within 100 um of the centre taps, and single TopMetal1 straps in the channel
carried 20 mA. ``flow/pdn_top.tcl`` now takes the core grid's straps and via
stacks out of those margins and carries each partition supply pin across
the margin on TopMetal1 to its own net's rail (732 bridges, one via array
each). Sign-off's own drop script, run on the database of run top-20 with the
bridges added, read:

======  ======================  ======================
Net     run top-20              with bridges
======  ======================  ======================
VDD     1.49% (17.9 mV)         0.35% (4.2 mV)
VSS     0.86% (10.3 mV)         0.38% (4.6 mV)
======  ======================  ======================

Drawing the top's TopMetal1 over the partitions' pins as well changed
nothing: the analysis already counts the pins as wires.

Clock slew
----------

The ECO now puts a ``sg13g2_buf_4`` beside a clock pin that is over 220 ps at
the slow corner when its driver is already a ``sg13g2_buf_16``. In this run
it took the same pin as in run top-20, ``g_window[3].u_selector.win_valid``.

Flow
----

The top ran again from its grid stage with the partition of run part-10, on
4 threads (8 for detailed routing).

=================================  ===========================  ===========================
Figure                             run top-20                   run top-21
=================================  ===========================  ===========================
global route, slow setup           +0.068 ns                    +0.092 ns
global route, fast hold            +0.029 ns                    +0.029 ns
detailed route, iteration 0        29,737 markers               29,795 markers
detailed route, end                0 markers                    0 markers
detailed route time                1,855 s                      2,385 s
ECO start, slow setup              -0.002 ns                    -0.037 ns
ECO start, fast hold               -0.041 ns                    -0.039 ns
ECO changes                        477 nets routed again        577 nets routed again
final, slow setup (nominal)        +0.362 ns                    +0.330 ns
final, fast hold (nominal)         +0.039 ns                    +0.040 ns
=================================  ===========================  ===========================

The ECO added 5 buffers for slew, load and fanout, resized 4 cells for setup,
added 123 hold buffers and the clock pin's buffer, upsized one clock leaf
buffer, and routed its changes to 0 markers after two antenna rounds.

Sign-off
--------

The partition was signed off again with the new bench on the layout of run
part-10. Run part-12 passed every check but listed its two ``idle`` rows of
gatesim as pending, which sign-off fails once they pass. With the rows taken
out, run part-13 (``signoff run signoff/zfb_part.toml -j 6 --record``) ended
in SIGNOFF PASS with 28 checks passed.

``signoff run signoff/zfb_top.toml -j 10 --record`` on this database, with
``signoff/pending`` empty, ended in SIGNOFF PASS with 30 checks passed:

=====================================  ======================  ======================
Figure                                 run top-20              run top-21
=====================================  ======================  ======================
setup, worst of every mode and corner  +0.067 ns               +0.115 ns
hold, worst of every mode and corner   +0.025 ns               +0.031 ns
clock slew at typical (150 ps)         209 ps                  123 ps
IR drop, VDD (1.1%)                    1.49%                   0.35%
IR drop, VSS (1.1%)                    0.86%                   0.38%
gatesim rows passed                    6 of 24                 24 of 24
power, full-load workload              190.4 mW                190.4 mW
DRC and LVS                            clean                   clean
levels                                 failed (part-11)        passed (part-13)
=====================================  ======================  ======================

The project's own checks on this run's final netlists all passed: scan shift
through all 23 chains of the top (four of each partition and seven of the
top's own), the four-state run,
BIST through the TAP on all 16 macros, the gate-level workload vectors,
workload power (idle 3.92%, one window 32.93%, idle SRAM 0.00%), and flat
timing with no violator in any mode or corner (worst flat hold 0.030 ns at
the fast corner, against 0.041 ns through the partition's views).

Release
-------

``signoff run signoff/zfb_part.toml -j 5 --release`` and ``signoff run
signoff/zfb_top.toml -j 10 --release``, each with its own ``--out`` under
``build/signoff-release``, ended in SIGNOFF PASS on the same databases, with
29 checks passed at the partition and 31 at the top. The extra check in each,
``record``, compares the run's figures with ``runs/signoff.csv``.
