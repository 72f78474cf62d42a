top-19: wire capacitance fitted to the top's extraction
========================================================

Run top-17 routed clean but missed setup by 0.696 ns once extracted. The same
worst path (``g_window[0].u_selector.lane_slot[1]`` to
``g_window[3].u_selector.win_data[3]``) read +0.98 ns at global route: 1.7 ns
apart. Reported side by side (``report_checks`` on run top-17's global-route
database with estimated parasitics, and on its final database with the final
SPEF), every net on the path carried about twice the load once extracted
(0.04 to 0.06 pF estimated, 0.07 to 0.13 pF extracted), the data arrival was
1.9 ns later, and the clock arrived 0.2 ns later at both ends.

Fit
---

``flow/rc_dump.tcl`` wrote, for each of run top-17's 34,632 routed signal and
clock nets, the extracted wire capacitance and the routed length on each
layer, and ``flow/rc_fit.py`` fitted capacitance per micron by least squares:

=======  ==============  ===============  ======================
Layer    kit (fF/um)     fitted (fF/um)   partition, same fit
=======  ==============  ===============  ======================
Metal2   0.169           0.165            0.134
Metal3   0.183           0.200            0.167
Metal4   0.166           0.148            0.125
Metal5   0.086           0.210            0.171
=======  ==============  ===============  ======================

The fit's R2 is 0.966; by net length, measured over fitted capacitance is
1.06 (under 50 um), 1.03 (50 to 200 um), 1.00 (200 to 1,000 um) and 0.95
(longer). Routed length was 0.91 of the global route's in all and 0.99 on
nets longer than 500 um, so detours are not the cause: the kit's Metal5
figure is. Summed resistance did not fit length (R2 0.22 over all nets, 0.45
with an intercept over two-pin nets longer than 200 um, where it came out at
0.35 to 0.63 ohm/um, at or below the kit's values), so resistance keeps the
kit's values. The partition column is the same fit on run part-10; the
partition keeps the kit's values, since its extracted timing passes.

``flow/config/rc_top.tcl`` (generated) holds the fitted values, and the top's
clock tree, global routing and ECO stages read it after the kit's. Global
routing repairs setup with a margin of 0.15 ns at the top.

The same change splits the tck tree's root net (16 loads) in the clock tree
stage, which the ECO stage had done before (``runs/top-18.rst``).

Run
---

From the top's placement of run top-17, on 4 threads (8 for detailed routing):

=================================  ===========================  ===========================
Figure                             run top-17                   run top-19
=================================  ===========================  ===========================
clock tree split                   none                         tck root, 2 buffers
global route, slow setup WNS       +0.328 ns                    +0.145 ns (fitted wires)
global route, fast hold            +0.034 ns                    +0.041 ns
global route overflow              0                            0
long-wire and load buffers         not recorded                 2,505 in 1,515 nets
cells after global route           33,077 before repair         35,622
detailed route, iteration 0        30,361 markers               29,987 markers
detailed route markers, end        0                            0
antenna nets after 3 rounds        0                            1 (``scan_in[5]``, ratio 229)
detailed route time                2,038 s                      2,150 s
extracted slow setup               -0.696 ns (TNS -7.15)        +0.426 ns
extracted hold                     -0.001 ns (fast)             -0.090 ns slow, -0.062 fast
=================================  ===========================  ===========================

The extracted figures of run top-19 are those of the ECO stage's start
(``reports/eco_start_setup.txt``), which times run top-19's routed wires from
a SPEF of its own session.

ECO and final
-------------

The ECO stage (then still timing the nominal extraction) added 171 long-wire
buffers and 21 hold buffers, took one diode for ``scan_in[5]``, routed 743
nets again to 0 markers after two antenna rounds, and took 1,122 s. The
final stage read slow setup +0.022 ns and fast hold +0.027 ns on the nominal
extraction, with no electrical violation.

Sign-off
--------

``signoff run signoff/zfb_top.toml -j 8`` on this database (the first at the
top) ended in SIGNOFF FAIL with 21 checks passed. The failures and what
followed:

===========  ==================================================  ===========================================
Check        Finding                                             Change
===========  ==================================================  ===========================================
lvs          93 top wires touching the partitions' inner Metal2  the abstract obstructs the whole die but a
             and 15 shorts, all at the partitions' pin edges     window at each pin (run top-20)
drc          36 M2.b and 1 M3.b spacing markers, same places     same
slack        setup -0.289 ns at the slow corner (2 endpoints,    the ECO times the corners as sign-off does,
             ``u_coef_store.word[2]`` to ``answer_data[13]``);   capacitance x1.12 slow and x0.88 fast
             sign-off scales the nominal extraction by 1.12
clocks       8 clock pins at 152 to 157 ps at typical (150 ps)   the ECO upsizes their drivers
ir           2 of 12 taps on no wire: the north edge rails and   taps on the outermost straps that cross the
             part of the south VSS rail were never drawn         die, read off the final database
gatesim      every run, from random starts: the SRAM wrappers'   the checkers' history starts at the reset
             checkers fired before the first reset               state (netlists unchanged)
structure    4 lockup latches, 9 constant and 16 unread          listed under ``[[allow]]`` with reasons
             register port bits
crossings    107 unlisted crossings                              12 ``[[crossing]]`` entries
levels       the partition's pass predates the wrapper change    the partition's sign-off run again
record       no row for the top                                  a run with ``--record``
===========  ==================================================  ===========================================

Passing checks included equiv, rtl, bench, mutants, coverage, power
(190.7 mW), electrical, sdc, constrained, exceptions, routing, antenna,
grid, placement and macros. The project's own checks on this final netlist
all passed: scan shift (part and top), four-state, BIST through the TAP (16
of 16), the gate-level vectors, workload power (idle 4.06%, one window
32.99%, idle SRAM 0.00% of full load) and flat timing.
