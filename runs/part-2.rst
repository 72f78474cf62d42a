part-2: scan enable left unbuffered
===================================

With Kogge-Stone adders the worst setup slack improved to -3.18 ns, but the
electrical report showed 2,970 violations, nearly all on one net::

   input_scan_en310/X                      2.51   27.43  -24.92 (VIOLATED)
   history[1]$_DFF_P_/SCE                  2.51   48.79  -46.29 (VIOLATED)
   wns max -3.18
   tns max -261.63

Cause
-----

The flow read the SDC in ``func`` mode, which holds ``test_mode`` and
``scan_en`` at 0 by case analysis. ``repair_design`` skips constant nets, so
``scan_en`` kept its 3,000 loads on one buffer. The remaining setup misses were
the multiplier input trees of ``sg13g2_buf_1`` and a few long wires into
flops that placement had left far from their logic.

Fix
---

* The flow sets ``test_ports_free``, which leaves ``test_mode`` and ``scan_en``
  without case analysis and gives them an input budget. Sign-off still reads
  each mode with them held.
* Global placement is also timing driven. It works on this kit, and its
  virtual repair rounds kept 6% of area in buffers and sizing.
* The placement stage runs ``repair_timing -setup`` after ``repair_design``.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - electrical violations
   * - part-2
     - -3.18
     - -261.63
     - 2,970
   * - part-3
     - 0.00
     - 0.00
     - 0

part-4 is the same flow on the RTL of the next hour (3,229 flops, 32,794 cells
without buffers). Its worst setup slack is 0.08 ns with the test ports free
and 0.51 ns in ``func`` with them held. The worst paths, at the slow corner::

   scan_en -> u_fft.g_stage[4].g_last.u_stage.delay_re[1][41]$_DFF_P_/SCE                     0.08 (flow)
   u_fft.g_stage[2].g_inner.u_stage.g_eighth.first[7] -> ...g_eighth.rotated_re[17]$_DFF_P_/D 0.51 (func)

Global routing of part-4, a check outside the flow with 0.3 adjustment on
every layer, left no overflow at 19% of the Metal2 to Metal5 capacity.

Hold is -0.56 ns before the clock tree, on the corner turn's data inputs
(``u_turn.u_sram.u_macro/A_DIN[26]``, whose hold time at the slow corner is
0.91 ns, and -0.23 ns at the fast corner), as the plan's review expected. The
clock-tree stage is to clock the macros early and repair the rest. Detailed
routing, DRC and IR drop were not run.
