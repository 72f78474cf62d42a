part-1: first partition placement
=================================

The first RTL of the partition went through synthesis, scan, floorplan, grid,
global placement (routability driven) and ``repair_design`` with detailed
placement. Setup failed by 3.6 ns at the slow corner, with parasitics estimated
from placement::

   u_fft.g_stage[4].g_last.u_stage.g_twiddle.product_rr[31]$_DFF_P_/D   8.05   11.66   -3.61 (VIOLATED)
   u_gain.product_im[31]$_DFF_P_/D                                        8.00   11.43   -3.42 (VIOLATED)
   wns max -3.61
   tns max -426.63

Cause
-----

Every failing path ends in a one-cycle multiplier (the FFT twiddle products and
the gain). The last 4.5 ns of the worst path are a chain of about 40
``sg13g2_nand2_2`` gates, which is a ripple carry: ABC had rebuilt Yosys's
Brent-Kung adder into a chain because its own estimate, without wires, met the
period. The first 3 ns are ``sg13g2_buf_1`` trees that ``repair_design`` built
for the fanout limit of 8 on the multiplier inputs.

Synthesis alone, timed without wires, showed the adder's share:

.. list-table::
   :header-rows: 1

   * - carry mapping
     - twiddle product arrival (ns)
     - partition area (um2)
   * - Brent-Kung (default)
     - 7.60
     - 798,884
   * - Han-Carlson
     - 7.66
     - 809,464
   * - Sklansky
     - 7.29
     - 799,432
   * - Kogge-Stone
     - 5.87
     - 845,124

A tighter ABC delay target (``-D`` of 4.5 ns and 3 ns in place of the period)
changed nothing, because the script's ``map`` did not take the target until
``{D}`` was added to it.

Fix
---

Synthesis maps every ``$lcu`` to a Kogge-Stone adder, for 5% more area. The
buffer trees are handled in part-2.

Outline
-------

This run's scan stage gave the figures that set the partition outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after scan, without the mapper's buffers
     - 471,664 um2 (30,017 cells, 2,998 flops)
   * - macros
     - 323,212 um2
   * - outline at 53% with 20% added to the cells
     - core 1587.84 x 1058.40 um, die 1597.44 x 1065.96 um

The later RTL of part-5 gives 491,730 um2 after scan, and placement reaches
51% utilization before the clock tree and hold repair.
