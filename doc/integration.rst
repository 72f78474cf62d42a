Integration notes
=================

``zfb_top`` is a hard block that channelizes one polarization. A chip places
two of them, one for each polarization, between the coarse filterbank that
drives their ``cin_*`` ports and the correlator that takes their ``out_*``
lanes. Each block contains four copies of the hardened partition ``zfb_part``
in a 2x2 around a central spine that holds the top's own logic. The ports and
registers are given in :doc:`interface` and are not repeated here.

The layout figures below are read from the final database of run top-21.
Runs top-22, release-1.0, release-1.1 and release-1.2 kept the same floorplan, pins and grid, and release-1.2 gave every figure of release-1.1 again (``runs/release-1.2.rst``). Every other figure names the run that made it.

Outline and pins
----------------

The die is 3312.48 x 2608.20 um. The partitions are placed as follows.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - origin (um)
     - DEF orientation
   * - ``u_part0``
     - north-west
     - 28.80, 1504.44
     - N
   * - ``u_part1``
     - north-east
     - 1686.24, 1504.44
     - FN
   * - ``u_part2``
     - south-west
     - 28.80, 37.80
     - FS
   * - ``u_part3``
     - south-east
     - 1686.24, 37.80
     - S

Every signal pin is 0.30 x 1.00 um and is placed on the die edge. The groups
are centred on the spine (west and east) or on the channel between the
southern partitions (south), so the nets of a group run straight into the
spine.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - extent (um)
     - pitch
     - pins
   * - ``cin_data``, ``cin_valid``, ``cin_sof``, ``cin_sob``, ``clk``,
       ``rst_n``
     - west
     - Metal3
     - y = 1194.90 to 1413.30
     - 0.84 um
     - 261
   * - ``out_data``, ``out_tag``, ``out_valid``
     - east
     - Metal3
     - y = 1228.92 to 1379.28
     - 0.84 um
     - 180
   * - ``mclk``, ``mrst_n``, ``reg_*``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south
     - Metal2
     - x = 1592.64 to 1720.32
     - 0.96 um
     - 134

``clk`` sits at y = 1303.26 um and ``rst_n`` at y = 1304.10 um, in the middle
of the west group. Signals inside the block use Metal1 to Metal5.
TopMetal1 and TopMetal2 carry only the supplies.

Power grid and supply taps
--------------------------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V typical. The grid
that your core ring meets is the following.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of one net
     - where
   * - TopMetal2
     - horizontal
     - 10 um
     - 50 um, the two nets 25 um apart
     - across the die, VDD at y = 75.30 + 50k um (up to 2575.30), VSS at
       y = 50.30 + 50k um (up to 2600.30)
   * - TopMetal2 rail
     - horizontal
     - 12 um
     - one
     - VDD along the south edge at y = 15.78 um, across the die
   * - TopMetal1
     - vertical
     - 4 um
     - 20 um, the two nets 10 um apart
     - side margins and centre channel at full height, and the spine
   * - TopMetal1 bridges
     - vertical
     - 6 um
     - 50 um
     - from the north and south die edges across the margins to 10 um over
       each supply pin of the partitions, joined to the TopMetal2 straps of
       its net
   * - Metal1 rails
     - horizontal
     - 0.44 um
     - every row
     - spine, channels and margins

Note that a 5 um VSS rail also lies at y = 30.00 um, broken at the channel.
It ends short of the west and east edges and is not a pin.

The block's supply pins are the ends of these straps. Each TopMetal2 strap
ends in a pin on both the west and the east edge (52 pins a net on each
edge). The TopMetal1 straps in the side margins and the channel end in pins
on the north and south edges, 4 um wide, for VDD at x = 18.84, 1638.84,
1658.84, 1678.84 and 3298.84 um and for VSS at x = 8.84, 28.84, 1628.84,
1648.84, 1668.84 and 3288.84 um.

Sign-off feeds each net at three taps on each of the north and south edges,
on the outermost TopMetal2 strap of that net that crosses the die, at one
sixth, one half and five sixths of the die width. The drop figures in
`Power and IR drop`_ hold for a supply that enters at these points.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - layer
     - y (um)
     - x (um)
   * - VDD
     - south
     - TopMetal2
     - 15.78
     - 552.08, 1656.24, 2760.40
   * - VDD
     - north
     - TopMetal2
     - 2575.30
     - 552.08, 1656.24, 2760.40
   * - VSS
     - south
     - TopMetal2
     - 50.30
     - 552.08, 1656.24, 2760.40
   * - VSS
     - north
     - TopMetal2
     - 2600.30
     - 552.08, 1656.24, 2760.40

On TopMetal2 the south VDD rail and the north VSS strap are the outermost
shapes of their edges. The south VSS strap and the north VDD strap lie behind
them, so a ring on TopMetal2 can reach those two only at their ends on the
west and east edges.

Clocks
------

In functional and BIST operation the three clocks are asynchronous to each
other. In scan shift the tester drives them from one source, in phase
("Shift clocks" below). Each port drives its own tree inside the block. The
table gives the mean clock arrival at the registers, from the port, as
sign-off measured it on release-1.1.

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - period (func, mbist)
     - period (shift)
     - mean arrival, slow
     - typical
     - fast
   * - ``clk``
     - west
     - 8.695 ns
     - 50 ns
     - 3.569 ns
     - 2.293 ns
     - 1.578 ns
   * - ``mclk``
     - south
     - 20 ns
     - 50 ns
     - 0.843 ns
     - 0.535 ns
     - 0.361 ns
   * - ``tck``
     - south
     - 50 ns
     - 50 ns
     - 1.170 ns
     - 0.746 ns
     - 0.506 ns

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The registers at the ``clk`` ports lie within 0.424 ns of
the mean at the slow corner, those at the ``mclk`` ports within 0.049 ns and
those at the ``tck`` ports within 0.317 ns (release-1.1, sign-off).

A timing session on run top-21's database with its nominal extraction gave
the spread behind the ``clk`` mean there. At the slow corner the top's 4,811 ``clk``
registers are reached between 2.960 and 4.114 ns (mean 3.678 ns), and the
partitions' clock pins at 1.869 ns. Each partition adds 1.623 ns of its own
tree (1.073 ns typical, 0.773 ns fast), as the timing views of run part-10
state; in release-1.1 the partition adds 1.541 ns (1.023 ns typical, 0.738 ns
fast).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers in the table
above, not from the clock port. To use the whole budget, you balance your
tree so that the registers that launch into or capture from the block see
the clock at that mean arrival. Each budget holds in every mode (func, shift
and mbist), with the periods of the clock table. Every input is modelled as
driven by ``sg13g2_buf_4`` and every output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside share, input (ns)
     - outside share, output (ns)
   * - ``cin_*``
     - ``clk``
     - 0 to 3.9
     -
   * - ``out_*``
     - ``clk``
     -
     - 0 to 4.3
   * - ``reg_*``
     - ``mclk``
     - 0 to 9.0
     - 0 to 9.0
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 0 to 15.0
     - 0 to 15.0
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 0 to 3.0
     - 0 to 3.0

The outside share is the delay that your logic and wires may take on the far
side of the port, and the block keeps the rest of the period less the setup
uncertainty of 0.26 ns. The lower bound of 0 ns means that the block meets
hold with no delay on the far side. ``tdo`` changes on the falling edge of
``tck``.

The resets have no budget. Each can be asserted at any time and is released
through a synchronizer in its own domain. ``test_mode`` and ``scan_en`` are
static in each mode, low in func and mbist and high in shift.

The block meets its side of every budget in every mode and corner at the
sign-off of release 1.7 (run release-1.7), on the partition's views and in
flat timing alike. Sign-off times the top with the partition's timing views,
which are written from the partition's own extraction scaled to each corner
and carry its derates in their setup and hold arcs (:doc:`handoff`). Flat
timing reads both netlists, and there the mean clock arrival, from which the
budgets count, takes in the partitions' registers as well: in release 1.7
its reference pin arrives 0.17 ns earlier at slow and 0.06 ns earlier at
fast than sign-off's. The top's repair rounds close every port path against
both (:doc:`flow`, "Port budgets in the ECO"), and in flat timing the least
hold slack of a port path is +0.109 ns at fast (``out_valid[3]``). Flat
timing also binds on paths out of a partition, because the views take an
ideal clock edge at the partition's clock pin (:doc:`flow`, "Flat timing
and the partition's views"). The block's own
Liberty models were written with the partition's views inside. Its functional
ports reach only the top's own registers, so no partition view enters their
arcs. The scan ports run into the partitions' chains, but the models do not
time scan shift.

The block's Liberty models carry the block's own derates in their setup and
hold arcs. ``write_timing_model`` leaves them out, so the hand-off adds to
each input's arcs what the derates take from its worst path. You derate the
models' clock-to-output arcs as you derate any cell. The output pins are
written without capacitance, so at the load outside the port each
clock-to-output arc gives the block's own arrival without derates within
0.0004 ns. Through the model, the setup and hold slack of every input and
output equals the block's own within 0.002 ns at every corner (model check
of ``make handoff``). The resets' arcs count the block's clock tree, which
their limits in the constraints leave out, and were not compared. The resets
have no budget (see above).

Framing a pair of blocks
------------------------

The two blocks of a pair must see the same framing. You drive ``cin_sof``,
``cin_sob`` and ``cin_valid`` of both from the same source, so that they
arrive at both blocks in the same ``clk`` cycle, and clock both blocks from
the same ``clk``. Every Cassowary-ZFB on the chip takes ``cin_sob`` from the
coarse filterbank, which keeps all of them on the same block boundaries.

Each block counts its schedule from the markers alone. Bin ``m`` of window
channel ``c`` leaves ``OUT_BASE + 32c + m`` cycles after the block's
reference cycle (see the output order in :doc:`plan`), whatever the window's
start channel. Two blocks that see the same markers in the same cycle
therefore send a given bin of a given block in the same cycle. When you load
both blocks with the same coefficients, gains and start channels, the lanes
of the pair carry the same fine channels side by side.

The first valid block of a window depends on when its enable is seen, so the
two blocks of a pair can start on different blocks. You pair the lanes from
the first cycle in which ``out_valid`` is high on both. A realignment in one
block, after two error frames in a row with markers out of place, masks its
lanes and restarts its running windows with a full warm-up. This is why both
blocks must see the same ``cin_valid`` and markers. The number of such
frames is ``LOCK_LIMIT`` (2 after ``rst_n``; :doc:`interface`, "Lock
limit"), so you write the same value to both blocks of a pair. A frame that
ends while either write is on its way (up to four frame ends a write) may be
judged against different values in the two blocks, so where the lanes must
stay paired you write the limit before the windows are enabled.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
   * - ``mrst_n``
     - ``mclk``
     - 16 ``mclk`` cycles
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles

The lengths count cycles of a running clock. At power-up you hold all three
resets low together with the clocks running, for example for 20 ``mclk``
cycles (400 ns), which covers every minimum. You can then release them in any
order. An access to a ``clk`` register that starts while ``rst_n`` is low
waits until ``rst_n`` has been released.

While ``rst_n`` is low the four partitions are clocked, whatever their
enables, so that a reset in the middle of a BIST run takes the SRAMs out of
BIST with their enables low on both sides of the ``BIST_EN`` edge, as the
macros ask (the memories' contents are then lost). Their clock trees draw
power while ``rst_n`` is low; no power figure was computed for reset.

After ``rst_n`` every window is off, the coefficients and gains are zero, and
a window starts only once its enable has been seen clear. You load
``COEF`` and ``GAIN``, write the start channels, and then set the enables.
The framer locks on the stream's markers on its own. Each enabled window then
starts at a block boundary, and its fourth block is the first valid one.
After ``rst_n`` alone you clear the enables, load the coefficients and gains
again and set the enables. The outcome of a reset that meets an access is
given in :doc:`interface`, under the requests that meet.

Test modes
----------

``test_mode`` and ``scan_en`` must be low in operation. For scan shift you
raise both, hold every reset released, and pulse ``clk``, ``mclk`` and
``tck`` together at 20 MHz. While ``test_mode`` is high every clock gate is
open, each reset reaches its registers without its synchronizer, and the SRAMs
are neither read nor written. The coefficient and gain stores lose their
contents in test mode, so you load them again afterwards.

The block has 23 chains (release-1.1). Each chain starts and ends on a
``clk`` register. Where a chain passes from one clock's registers to
another's, a lockup latch is placed.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - registers
     - length
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - four chains in each partition, ``u_partN`` on chains ``4N`` to
       ``4N+3``
     - 800 on chain ``4N``, 799 on the others
   * - 16 to 22
     - ``scan_in[22:16]``, ``scan_out[22:16]``
     - the top's own registers
     - 711

Every chain of release-1.1's final netlists shifted bit-exact in the
gate-level scan check.

The memory BIST runs March C- at speed on ``clk`` over all 16 SRAMs and is
started and read through the TAP. Hold ``test_mode`` low during a run,
because a port tested in test mode fails. You start a run by loading
instruction ``1000`` (``MBIST_START``) and updating its one-bit data register
with a 1. You then load ``1001`` (``MBIST_STATUS``) and capture it again until
``done`` is set. Running windows drain before the run starts and start again
with a full warm-up after it. The March takes 15,360 ``clk`` cycles, and
``done`` is set at most 15,381 ``clk`` cycles after the request, counted from
the ``tck`` edge at which Update-DR latches the request, or from the cycle in
which the last window goes off if that comes later. Windows that run or start
when the request arrives are off within 800 ``clk`` cycles of it (up to one
block to the next boundary, then a drain of up to 541 cycles), so ``done`` is
set within 16,200 ``clk`` cycles of the request. The synchronizer into
``tck`` adds up to three ``tck`` cycles before a Capture-DR reads ``done``.
``IDCODE`` (``0010``) reads ``0x15FB0001``. The bits of ``MBIST_STATUS`` and
the order of the fail flags are given in :doc:`interface`, under the test
access port. All 16 macros passed the BIST through the TAP on release-1.1's
final netlists.

Shift clocks
~~~~~~~~~~~~

The tester drives ``clk``, ``mclk`` and ``tck`` from one source in shift, at
20 MHz (50 ns) and in phase. The rising edges of the three are aligned at the
ports, and each clock is high for the first 25 ns of the period. The
gate-level scan check drives them the same way. Its bench sets all three
clocks in the same time step and changes ``scan_in`` and the functional inputs
5 ns after the falling edge. It runs without delays, so it checks the order of
the chains but not their timing.

The lockup latches rely on the common source. A ``sg13g2_dllrq_1`` on the
clock of a segment's last register holds that register's old value while the
clock is high, so the first register of the next segment takes it on the same
rising edge, whatever the skew between the two trees up to half a period.
Shift mode in the constraints therefore times the three clocks as one
synchronous group, with setup and hold on every path into a scan input. Only
the functional data inputs across the clocks keep the bounds of the other
modes, because no flop takes its ``D`` input while ``scan_en`` is high.

Two of the top's chains change clock, each through two lockup latches. The
table gives the slack from each latch into the next register, from
``make shift-crossings`` on release-1.2's database with sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - chain
     - latch
     - from, to
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - 17
     - ``scan_lockup_17_1``
     - ``clk``, ``tck``
     - 45.989 ns
     - 2.967 ns
     - 48.105 ns
     - 1.275 ns
   * - 17
     - ``scan_lockup_17_2``
     - ``tck``, ``clk``
     - 24.771 ns
     - 23.949 ns
     - 24.941 ns
     - 24.356 ns
   * - 18
     - ``scan_lockup_18_1``
     - ``clk``, ``mclk``
     - 20.758 ns
     - 28.208 ns
     - 23.031 ns
     - 26.357 ns
   * - 18
     - ``scan_lockup_18_2``
     - ``mclk``, ``clk``
     - 25.596 ns
     - 23.138 ns
     - 25.244 ns
     - 24.053 ns

The register after ``scan_lockup_17_1`` is ``tdo``'s, which samples on the
falling edge of ``tck``, while the latch opens on the falling edge of
``clk``. Its hold margin is therefore only the difference between the two
trees, and the ``tck`` edge at its port must lag the ``clk`` edge by less than
1.275 ns. The path from each segment's last register into its latch stays on
one clock and has at least 0.126 ns of hold slack, at the fast corner.

Power and IR drop
-----------------

The workload figures below were measured on the final netlists of the release
run (release-1.1) at the typical corner (``make power-workloads``, ``runs/power.rst``). The
full load covers the bench's sustained four-window traffic, 44,536 to 76,750
ns of its workload run, and the other two windows are 2,048 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells
     - SRAMs
   * - full load, four windows at three bins a cycle
     - 255.78 mW
     - 83.34 mW
   * - one window
     - 85.67 mW
     - 18.89 mW
   * - idle, framer locked, no window enabled
     - 11.15 mW
     - 0.002 mW

Sign-off takes the same full-load window and read 339.7 mW for the block,
with 74.0 mW for each partition, within 0.3% of the figures above (release-1.1). It computes
the static drop at that power, with the top fed at the taps and the partition
over its own TopMetal1 supply pins. Static drop scales with current, so the
drop at 1.25 times full load is 1.25 times the figure.

.. list-table::
   :header-rows: 1

   * - net
     - drop at full load
     - at 1.25 times
     - limit at full load
   * - VDD, top
     - 0.52% (6.3 mV)
     - 0.65%
     - 1.1%
   * - VSS, top
     - 0.57% (6.9 mV)
     - 0.72%
     - 1.1%
   * - VDD, each partition
     - 0.04%
     - 0.05%
     - 0.5%
   * - VSS, each partition
     - 0.060%
     - 0.076%
     - 0.5%

The maps show the drop over the block.

.. image:: images/ir_zfb_top_vdd.png
   :width: 480
   :alt: static drop on VDD over zfb_top

.. image:: images/ir_zfb_top_vss.png
   :width: 480
   :alt: static drop on VSS over zfb_top

Release 1.7
-----------

Release 1.7 is revision 0x06 again, with release 1.6's partition layout and
a new top layout from the same RTL, constraints and floorplan settings as
release 1.5. Each input of a memory or a partition and each gate that one
drives has an ``sg13g2_antennanp`` beside it on its net (:doc:`flow`,
"Antenna guards at hardened blocks"), and the stricter antenna reading finds
no net over the limit on either level's GDS. The top's repair rounds close
every port path against the flat top's reference pin as well as sign-off's
(above). The top's views are new; the partition's Liberty, LEF and netlist
are byte for byte release 1.6's (``runs/release-1.7.manifest.csv``). For
the chip, the figures of this page hold for release 1.7 except the
following, all from run release-1.7 (sign-off and the own checks of one
``make signoff``) and from ``make handoff HANDOFF_RUN=release-1.7``, which
wrote the views from that run's build:

* Timing: setup +0.207 ns at slow, hold +0.040 ns at fast, in every mode,
  in sign-off; flat timing finds no violator in any mode or corner. The
  clock arrivals at the ``clk`` port registers lie within 0.366 ns of the
  clock's mean at slow (at most 0.5), and the largest clock slew at typical
  is 115.9 ps (at most 150). The partition's views have setup +0.382 ns and
  hold +0.027 ns inside.
* Power: 339.8 mW at full load in sign-off (339.4 mW in the own check);
  static drop VDD 0.54%, VSS 0.59%; each partition 74.0 mW, VDD 0.032%,
  VSS 0.082%.
* Area: the partition's cells take 573,176 um2 and the top's 665,992 um2;
  the outlines are release 1.5's.
* Scan: the chains hold as many flops as in release 1.5, all 23 shift
  bit-exact, and every clock change inside a chain meets setup and hold at
  slow and fast (least hold +0.127 ns).

Release 1.6 (run release-1.6) had the same partition and a top whose port
paths were closed on the views alone; flat timing read hold at -0.010 ns at
fast from ``cin_sob`` to ``u_framer.sob_q``, and it was not signed off.

Release 1.5
-----------

Release 1.5 is a new top run of revision 0x06 (``LOCK_LIMIT`` at ``0x013``,
the longer drain from starting and the TAP's falling-edge updates) with
release 1.3's partition, whose views are byte for byte release 1.3's. The
top's outline, pin order and sides, supply taps and grid follow from the
same floorplan settings as release 1.3's, while its placement, clock tree
and routing are new. For the chip, the figures of this page hold for release
1.5 except the following, all from run release-1.5c (sign-off and the own
checks of one ``make signoff``) and from ``make handoff
HANDOFF_RUN=release-1.5``, which wrote the views from the same databases:

* Timing: setup +0.100 ns at slow, hold +0.040 ns at fast, in every mode.
  The clock arrivals at the ``clk`` port registers lie within 0.468 ns of
  the clock's mean at slow (at most 0.5), and the largest clock slew at
  typical is 104.7 ps (at most 150). The hand-off Liberty views are new.
* Power: 339.3 mW at full load in sign-off (338.7 mW in the own check);
  static drop VDD 0.53%, VSS 0.58%.
* Scan: the top's seven chains hold 714 and six times 713 flops, and the
  partitions' chains are unchanged. All 23 shift bit-exact, and every clock
  change inside a chain meets setup and hold at slow and fast (least hold
  +0.117 ns).
* BIST: the ``MBIST_START`` request is latched on the falling edge of
  ``tck`` in Update-DR, half a ``tck`` cycle earlier than in release 1.4.

Hand-off views
--------------

``make handoff`` writes the views of both levels: GDS, LEF, Liberty at the
slow, typical and fast corners, the netlist, SPEF, and an SDC for each mode.
The views and where they are written are described in :doc:`handoff`.

What was not checked
--------------------

* Antennas under the stricter reading, in which a driver or a diode counts
  only from the metal that joins it, were read by hand on the final GDS of
  both levels with a copy of the kit's deck, and no net is over the limit
  (:doc:`flow`, "Antenna check"). Sign-off's own antenna check is the
  router's, which counts a driver on every layer once any layer joins it.
  Each input of a memory or a partition and each gate that one drives has a
  diode beside it, and the flow checks that the diode is there, not the
  layer at which the router joins it (:doc:`flow`, "Antenna guards at
  hardened blocks").
* The antenna figures on the hand-off LEF count the block's own wiring and the
  gates and drivers inside it (:doc:`handoff`, "Antenna figures"). The chip's
  router must add its own wiring to them, and the chip's antenna deck on the
  merged layout judges both.
* A pair of blocks. No bench runs two ``zfb_top`` side by side, so the
  alignment of a pair rests on the schedule in :doc:`plan`.
* A supply fed other than at the six taps a net, for example only at the
  strap ends on the west and east edges. The ring is the chip's, and no drop
  was computed for it.
* Scan capture. The constraints have func, shift and mbist modes and no
  capture mode, and no capture patterns exist. Only shift was simulated.
* ``scan_out`` after reset. The four-state check prints it but does not judge
  it, because a chain may end on a datapath register without reset.
* ``rst_n`` in the guard cycles around ``BIST_EN`` and in the tail of a
  BIST run. The bench cuts a run with ``rst_n`` only while it waits for the
  windows and in the March, and does not follow a run started after the cut
  in the March.
* The reset in silicon. The gate-level runs raise ``test_mode`` for the
  first 2 ns so that each reset passes its synchronizer at time 0, a
  measure for the simulator. In silicon the reset acts on its level.
* The ``START`` crossing, which rests on timing. A ``START`` write follows the
  clear of its enable by at least two ``mclk`` cycles (40 ns), and the
  synchronized enable falls within 26 ns.
* The upper bound on the BIST run length, which is counted from the RTL and
  which the bench does not judge, and a fail flag set by a real memory fault,
  which the RTL bench cannot place.
* The saturation of ``FRAME_ERRORS`` and ``REALIGNS`` at 65535, which needs
  half a million error frames.
