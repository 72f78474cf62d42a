top-22: resets in each cycle of a transfer, a buffer at each partition clock pin, and power at full load
=========================================================================================================

Run top-22 rebuilt the top from synthesis after three changes. The partition
kept the layout of run part-10, and its sign-off was run again as part-14.

Resets across transfers between clocks
--------------------------------------

The ``resets`` run now sweeps each reset, at its minimum length, across every
cycle of each transfer between clocks (``tb/README.rst``). On the RTL of
commit 80c9714 the new cases failed in two places where ``rst_n`` cleared a
value together with the flag that guards it:

.. code-block:: none

   ERROR resets cycle 19915: COEF word 69 read acknowledged while rst_n was low (rst_n in clk cycle 6 of the access) returned 00000000, expected 00001355
   ERROR resets cycle 93551: MBIST_STATUS captured on tck edge 1 after rst_n fell reads 10000, expected done with every flag (1ffff) or nothing

The register answer data (``top_core_regs``) and the BIST fail flags
(``top_mbist``) are no longer reset. Each changes only on the edge that
raises its flag, and the other domain reads it only behind the synchronized
flag (commit 876176b). Both cases pass on the new RTL. The third hazard that
reading the RTL had found, ``mrst_n`` clearing ``CTRL`` and ``START``
together, is harmless: the window goes back off within three ``clk`` cycles
and arms only after 16, and the case that sweeps it passes without a change.

One case still fails. ``rst_n`` in the March of a BIST run drops the macros'
``BIST_EN`` just after an access, which the macro forbids in the cycle before
and after a ``BIST_EN`` edge. The SRAM wrapper's checker stops the run:

.. code-block:: none

   %Error: zfb_sram_hist.sv:96: Assertion failed in zfb_tb.dut.u_part0.u_history.g_bank[0].u_sram: history bank enabled next to a BIST_EN change

The fix belongs in the partition's BIST collar, which would have to hold
``BIST_EN`` until its enables have been low for a cycle while its clock still
runs, and the top's root clock gates close as soon as ``rst_n`` falls. It is
listed in ``signoff/pending`` with the coverage that the failing run stops.

Partition clock pins
--------------------

Flat timing of run top-21 read hold into a partition 0.28 ns lower than the
partition's views at slow. The root gate (``sg13g2_slgcp_1``) drove each
partition's clock pin, 0.16 pF, with a slew of about 1.0 ns at slow, while
the views and the insertion record assume an ideal clock there. The clock
tree stage now puts an ``sg13g2_buf_16`` beside each root gate to drive the
pin (``doc/flow.rst``, "Flat timing and the partition's views"). The delay
steps that line the partitions up with the top took four buffers instead of
three, and the top's flops now sit at 3.76 ns instead of 4.09 ns at the
clock tree stage.

``make flat-timing`` on run top-22 (func, hold through the partition pins,
ns):

==================  ========  =========  ========  =========
path                top-21    top-21     top-22    top-22
                    flat      views      flat      views
==================  ========  =========  ========  =========
into, slow          +0.213    +0.494     +0.499    +0.555
into, fast          +0.063    +0.153     +0.123    +0.162
out of, slow        +0.662    +0.420     +0.460    +0.427
out of, fast        +0.233    +0.168     +0.202    +0.185
==================  ========  =========  ========  =========

``compare: PASS, no flat violator in any mode or corner``. The worst flat hold
of all (+0.030 ns at fast) is a path from a flop to a memory inside a
partition, as in run top-21.

Flow figures
------------

==========================  ============  ============
figure                      top-21        top-22
==========================  ============  ============
global route, slow setup    +0.14 ns      +0.22 ns
global route, fast hold     +0.03 ns      +0.04 ns
before the ECO, fast hold   not kept      -0.014 ns
final, slow setup           +0.33 ns      +0.36 ns
final, fast hold            +0.04 ns      +0.05 ns
detailed route              0 markers     0 markers
design area                 7,466,200     7,466,902
==========================  ============  ============

The final slacks are the flow's own report on its extraction. Sign-off of
this layout is in the release run (``runs/release-1.0.rst``), which rebuilt
both levels from a clean checkout, and whose partition came out byte for byte
the same as run part-10.

Power at full load
------------------

Sign-off used to take its activity from the whole ``workload`` run, register
loading and warm-up included, and gave the top 190.4 mW. The bench now prints
``FIGURE load_from_ns 44536`` and ``FIGURE load_to_ns 76750``, which bound the
sustained four-window traffic, and both sign-off configurations take the
power and the drop from that window. The project's own check takes its
full-load dump from the same window and refuses a dump whose run prints
another.

The partition's sign-off (run part-14, on an interim bench whose ``resets``
run failed, so its verdict is not a sign-off) gave 77.86 mW and a drop of
0.148% at full load. ``make power-workloads`` on the final netlists of run
top-22 gave 77.6 mW for each partition (u_part0 to u_part3 within 0.1 mW of
each other), so the two agree within 0.3%. The whole block reads 353.6 mW at
full load (270.25 mW of standard cells and 83.34 mW of SRAM), idle 3.91% and
one window 32.93% of the standard-cell power.

Not checked
-----------

The top's sign-off was not run on this build. The release run rebuilt the
same top from a clean checkout and judged it there.
