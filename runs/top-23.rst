top-23: release 1.3's top built ahead of its release run
========================================================

Run top-23 built the top from the working tree of release 1.3, on the
release-1.2 partition, whose stages were up to date by content, with the new
partition views and abstract. It started 50 minutes before the release run,
so that its ECO and sign-off could be read first. Its files differ from the
release commit's only in documents, and its routed database is byte for byte
the release run's ``5_2_route.odb``.

Clock slew after the ECO
------------------------

Sign-off's timing and antenna checks (``signoff run --only timing,antenna``)
passed slack, with setup +0.163 ns and hold +0.041 ns, and failed clock slew:

.. code-block:: none

   fail slew/func/typ_1p20V_25C: 423.51 ps (at most 150), u_tap.data_shift[14]$_DFFE_PN0P_/CLK; 4 of 4981 pins over

The pin hangs on ``eco_clkslew_421870``, a ``sg13g2_buf_4`` that the first
ECO round inserted at (1632, 312) for four slow pins of the leaf net
``clknet_4_13__leaf_tck``. Three of them lie at the die's south-east corner,
about (1650, 30), and ``u_tap.data_shift[14]`` at (1203, 1155). The buffer
stood at the four pins' mean and drove 0.34 pF of wire to the far pin. The
stage now groups each net's slow pins by place and inserts one buffer for the
pins within 100 um of the group's first pin (commit 6820a94). The rerun put
two buffers on that net, at (1203.3, 1154.5) for the far pin and at
(1651.8, 28.4) for the other three.

The release run took the fix before its ECO stage started, and its sign-off
gives the figures after it (``runs/release-1.3.rst``).

Antennas
--------

The top's router read the partition abstract's new antenna figures. Global
routing found 87 antenna violations and repaired them in two rounds (92 and
four rounds on release 1.2). Detailed routing left 45 nets, then one, which
three rounds of diodes did not clear (``net19103``, 206.79 on Metal2 at
``wire21649/A``); the first ECO round repaired it with the ECO's own diode
pass. The net into ``u_part2/scan_in[3]``, which read 373.82 against 200 on
release 1.2's top once the abstract had its figures, was routed up to Metal5
and reads a cumulative 12.20 up to Metal4 and 178.03 on Metal5, where its
driver joins it.
