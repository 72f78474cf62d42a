top-1: first top-level placement
================================

The top went through synthesis, scan, floorplan, grid and placement on the
partition's abstract from part-4. Setup met in ``func`` with the test ports held
(worst 0.67 ns, hold 0.09 ns) and missed by 0.19 ns in the flow's own mode,
where ``test_mode`` is free and ``rst_n`` reaches the coefficient store
through the reset bypass::

   u_coef_store.g_word[87].value[13]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   8.11   8.30   -0.19 (VIOLATED)
   u_coef_store.g_word[44].value[13]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)       8.02   8.05   -0.03 (VIOLATED)

Global placement did not reach its routing target (weighted congestion 1.053
against 1.01), and a global route outside the flow left 1,792 overflows, 1,258
of them on Metal3::

   Metal2          187564        106492           56.78%             1 /  2 / 245
   Metal3          336521        213760           63.52%             3 /  1 / 1258
   Total          1027186        540466           52.62%             6 /  4 / 1792

Cause
-----

Most overflowed cells lie just inside the partitions' edges at
x = 2000 to 2050 um, where the output and BIST pins of ``u_part1`` and
``u_part3`` are, with ``capacity:0 usage:1``. ``write_abstract_lef
-bloat_occupied_layers`` starts the obstruction of every layer at the die edge,
so it covers the pins, and no track reaches them.

Fix
---

``flow/abstract.tcl`` moves the obstructions up to the core edge (3.78 um), so
the pin strip stays free.

.. list-table::
   :header-rows: 1

   * - run
     - WNS flow (ns)
     - TNS flow (ns)
     - worst slack func (ns)
     - hold (ns)
     - global route overflow
   * - top-1
     - -0.19
     - -9.97
     - 0.67
     - 0.09
     - 1,792
   * - top-2
     - -0.02
     - -0.26
     - 0.64
     - 0.09
     - 0
   * - top-3
     - 0.00
     - 0.00
     - 0.58
     - 0.09
     - 12

The global route of top-2 took 5 minutes in place of 22, at 58% of Metal3 and
49% of all signal layers. top-3 is the same flow on part-5's views, with the
test ports' whole-period budget and placement on Metal2 to Metal5. Its global
route left 12 overflows (10 on Metal5, 2 on Metal3), all in the spine at
x = 2131 to 2153 um, between the east partitions' output pins.

In top-2 and top-3 the worst ``func`` path runs from
``g_window[0].u_selector.lane_slot[1]`` to
``g_window[3].u_selector.win_data[14]`` (0.64 ns) and ``win_data[2]``
(0.58 ns). Synthesis merged the equal
slot registers of the four selectors, so one register in the north-west serves
the south-east selector. The flow-mode misses are the reset bypass
(``u_core_reset.released`` to ``g_window[2].u_selector.win_data[3]``, recovery,
-0.02 ns) and ``scan_en``, neither of which sign-off times in ``func``.

Scan
----

The top's 4,963 flops (4,801 on ``clk``, 98 on ``mclk``, 64 on ``tck``) fill
its five chains with 992 or 993 flops, with four lockup latches. The
partition's chains hold 807 or 808, so the 21 chains have a mean of 851.4 and
the top's are 16.6% above it, outside the 10% target. No stitching can mend
this with five top chains. Seven would give 709 flops a chain, within 10%.

Not run: clock-tree synthesis, detailed routing, DRC, IR drop. Timing at the
top rests on the partition's placement-based models with ideal clocks, so it is
an estimate.
