top-20: the abstract's pin strip obstructed, and the ECO made to close
======================================================================

Run top-19's sign-off found the top's wires touching the partitions' own
wires in the 3.78 um strip along each partition's pin edge, which the
abstract left free (93 contacts and 15 shorts in LVS, 37 spacing markers in
DRC). ``flow/abstract.tcl`` now obstructs Metal1 to Metal5 over the whole
die, with a window in Metal2 at each of the 312 pins (the pin widened by 0.21
um on each side). The Liberty views came out byte for byte the same, so only
the top ran again, from its scan stage, on 4 threads (8 for detailed
routing), with the flow of run top-19.

=================================  ===========================  ===========================
Figure                             run top-19                   run top-20
=================================  ===========================  ===========================
global route, slow setup           +0.145 ns                    +0.068 ns
global route, fast hold            +0.041 ns                    +0.029 ns
detailed route, iteration 0        29,987 markers               29,737 markers
detailed route, end                0 markers, 1 antenna net     0 markers, 0 antenna nets
detailed route time                2,150 s                      1,855 s
pin access                         not recorded                 0 cell pins without access
=================================  ===========================  ===========================

ECO
---

The ECO stage now reads the extraction scaled to sign-off's corners
(capacitance times 1.12 at the slow corner and 0.88 at the fast one). At its
start, run top-20 read slow setup -0.002 ns and fast hold -0.041 ns (83
endpoints). Three versions of the stage ran on the same routed database:

=========================================  ===============  ===========  ===========
ECO                                        nets routed      final slow   final fast
                                           again            setup (ns)   hold (ns)
=========================================  ===============  ===========  ===========
repair_design with the 500 um wire limit,  970              -0.174       +0.037
then setup, then hold
hold first, then repair_design             stopped, RSZ-0074 (no tree from the global
                                           routes of a net that hold repair had split)
repair_design with no wire limit, setup,   477              +0.362       +0.039
then hold keeping 0.1 ns of setup
=========================================  ===============  ===========  ===========

The final figures are the final stage's, on the nominal extraction. In the
first version, ``repair_design`` buffered 154 long wires by their Steiner
length and sized the buffers on nets that had no parasitics in the session.
One of them, a ``sg13g2_buf_1``, came to drive 0.11 pF with a 0.73 ns slew
on the path from ``position[3]`` to ``bc_coef[63]``, which then missed setup
by 0.17 ns. The routed wires are timed by extraction in the ECO, so the last
version leaves long wires to setup repair (a limit of 10 mm): it added 11
buffers on 9 nets for slew, load and fanout, resized 4 cells for setup, added
83 hold buffers, and upsized one clock leaf buffer for slew. The second
clock driver over the slew limit, a ``sg13g2_buf_16``, was left as it is.

The supply taps are read off the final database (``make taps-top``): VDD on
the straps at y = 15.78 and 2575.30 um, VSS at y = 50.30 and 2600.30 um.

Sign-off
--------

``signoff run signoff/zfb_top.toml -j 10 --record`` ended in SIGNOFF FAIL
with 26 checks passed: among them slack in every mode at every corner (setup
+0.067 ns, hold +0.025 ns), DRC, LVS, routing, antenna, electrical,
equivalence with the synthesised netlist and the RTL, crossings, structure,
bench, coverage, mutants and power (190.4 mW, each partition counted with its
own run's 39.9 mW). The misses, each with a row in ``signoff/pending``:

==========  ===================================================================
Check       Finding
==========  ===================================================================
gatesim     18 of 24 rows, each from one random start (seed 1 on the
            synthesised netlist, seed 3 on the final one): lane 0 sends bins
            while its window is off, or takes the wrong first block. The
            state that outlives the reset is not yet found. A bench that
            raised all three resets before the power-on reset gave the same
            failures and was not kept.
ir          VDD drop 1.49% at full-load power against the top's 1.1%; VSS
            passes
clocks      one clock pin at 209 ps at typical (150 ps), behind a
            ``sg13g2_buf_16`` that the ECO does not upsize
levels      the partition's last whole run (part-11) missed two gatesim rows
==========  ===================================================================

The partition was signed off again on the layout of run part-10 after the
change to the SRAM wrappers' checkers (run part-11, ``signoff run
signoff/zfb_part.toml -j 6 --record``). It passed 27 checks and missed two
rows of gatesim: the ``idle`` run from random starts 1 and 2, on both
netlists, where COEF words 0x104 to 0x117 of the top's coefficient store
read their start values after reset. Run part-10 had passed every row. The
two runs differ in the bench's reset at time 0 and in the checkers, which
changes the random draws, and the cause is not yet found.

The project's own checks on run top-20's final netlists all passed: scan
shift through the 4 partition and 23 top chains, the four-state run on the
RTL and the netlists, the BIST through the TAP on all 16 macros, the
gate-level vectors, workload power (idle 3.92%, one window 32.92%, idle SRAM
0.00% of full load) and flat timing (no violator in any mode or corner;
worst flat hold 0.032 ns against 0.134 ns through the partition's views at
the slow corner).
