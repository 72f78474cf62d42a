Implementation flow
===================

Cassowary-ZFB is implemented with the project's own Yosys and OpenROAD Tcl
scripts, one script per stage, driven by the ``Makefile``. Each stage reads the
checkpoint of the stage before it (a netlist or an ``.odb``) and writes its own
under ``build/zfb_part/`` or ``build/zfb_top/``. The partition ``zfb_part`` is
built first, and the top ``zfb_top`` uses its abstract views.

Running the flow
----------------

You run a stage with ``make``, which runs every earlier stage of that level
whose inputs have changed. A stage reruns when the content of its inputs
(scripts, settings, RTL, constraints and the previous checkpoint) or its
command changes, not their dates. ``flow/stage.sh`` keeps a hash of them in
``build/LEVEL/STAGE.hash`` and the log in ``build/LEVEL/STAGE.log``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - checkpoint
   * - ``synth-part``, ``synth-top``
     - synthesis
     - ``1_synth.v``
   * - ``scan-part``, ``scan-top``
     - scan flop replacement
     - ``2_scan.odb``
   * - ``floorplan-part``, ``floorplan-top``
     - outline, macros, pins
     - ``2_floorplan.odb``
   * - ``pdn-part``, ``pdn-top``
     - power grid
     - ``2_pdn.odb``
   * - ``gpl-part``, ``gpl-top``
     - global placement, scan stitching, port buffers, memory diodes
     - ``3_gpl.odb``
   * - ``place-part``, ``place-top``
     - repair, detailed placement, timing reports
     - ``3_place.odb``
   * - ``abstract-part``
     - partition LEF and Liberty for the top
     - ``abstract/``
   * - ``cts-part``, ``cts-top``
     - clock tree, repair
     - ``4_cts.odb``
   * - ``grt-part``, ``grt-top``
     - global route, repair, antenna guards, diodes
     - ``5_1_grt.odb``
   * - ``route-part``, ``route-top``
     - fill, detailed route, antenna rounds
     - ``5_2_route.odb``
   * - ``eco-top``
     - timing and fanout ECO on the routed top, routed again
     - ``5_3_eco.odb``
   * - ``eco2-top``
     - a second ECO round on the first round's extracted wires
     - ``5_4_eco.odb``
   * - ``eco3-top``
     - a third ECO round on the second round's extracted wires
     - ``5_4_eco3.odb``
   * - ``skew-top``
     - a leaf buffer for each port register clocked far ahead of its clock's
       mean
     - ``5_4_skew.odb``
   * - ``final-part``, ``final-top``
     - final database, DEF, netlist, SPEF
     - ``6_final.odb``
   * - ``rc-top``
     - fit the top's wire capacitance per layer to its extraction
       (a calibration, run by hand)
     - ``flow/config/rc_top.tcl``
   * - ``taps-top``
     - the top's supply taps, read off the final database
     - ``power_sources.toml``
   * - ``gds-part``, ``gds-top``
     - stream-out
     - ``6_final.gds``
   * - ``signoff``
     - both levels to GDS, sign-off and the own checks (``flow/signoff.sh``)
     - ``build/signoff/``
   * - ``taps-count``
     - partition synthesis at 3, 4 and 5 taps
     - ``runs/taps.csv``
   * - ``early-part``, ``early-top``
     - ``signoff run --early`` on the placed partition or the top netlist
     -
   * - ``check-floorplan``
     - floorplan and scan targets of the legalized partition
     -
   * - ``check-guards``
     - the antenna guards of the database ``DATABASE``, listed in ``REPORT``
       ("Antenna guards at hardened blocks")
     -
   * - ``ci``
     - the integration steps in ``tests/ci.sh``
     -

OpenROAD runs with 8 threads for the partition and 4 for the top. Yosys runs
with ``TMPDIR=/tmp`` for ABC.

``make gpl-part`` stops with an error on an unconstrained endpoint, on any
warning while the SDC is read (a name that matches nothing), on a macro outside
the core, off the manufacturing grid, overlapping another or in the wrong
orientation, and on a supply pin that no supply net reaches.

Settings by stage
-----------------

The kit's views are named in ``flow/config/kit.tcl`` and each level's settings
in ``flow/config/zfb_part.tcl`` and ``flow/config/zfb_top.tcl``, grouped by
stage. Technology, cell LEF and cell Liberty come from the ORFS IHP SG13G2
platform, which is what sign-off reads. The two-port SRAM views come from the
PDK's ``sg13g2_sram`` library.

Synthesis
~~~~~~~~~

``read_slang`` elaborates the RTL. The SRAMs and ``sg13g2_slgcp_1`` are read as
black boxes from their Liberty, and the top reads ``zfb_part`` as a black box.
The flow runs ``synth -flatten -booth``, maps carry chains to Kogge-Stone
adders, names every flop after its output (``splitnets``,
``rename -wire``), and maps to the slow Liberty with ABC's delay script
(``strash; dch; map; buffer; upsize; dnsize``) at the 8.695 ns period. The
platform's dont-use list applies, and the scan flops are kept out of mapping.

Parameter sweeps pass ``-G TAPS=N`` to ``read_slang``. ``chparam`` does not
work here, because ``read_slang`` elaborates at read time and Yosys then reports
``zfb_part`` as not parametric.

The counts in ``synth_counts.txt`` and ``cell_counts.txt`` leave out the
mapper's buffers, which the scan stage removes with ``remove_buffers``.

Scan
~~~~

``flow/scan.tcl`` replaces every flop with its scan twin
(``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``) and ties every ``SCE`` to
``scan_en``. The chains are stitched after global placement by
``flow/stitch.tcl``. It traces each flop's clock to its port, cuts the block
into strips of equal flop count (one per chain), orders each strip by nearest
neighbour from its ``scan_in`` pin, and moves ``scan_out`` from its tie cell to
the last flop. A flop whose output feeds only one other flop's data input may be
a synchronizer's first stage and never ends a chain or a clock-domain segment.
Where the clock changes inside a chain, an ``sg13g2_dllrq_1`` lockup latch
(``RESET_B`` tied high) is clocked by the segment that launches into it. Flops
of another clock go in the middle of a chain, so every chain starts and ends on
a ``clk`` flop.

The partition has four chains (``scan_in[3:0]``). The top stitches its own flops
into ``scan_in[22:16]``, and ``scan_in[15:0]`` reach the partitions through the
RTL. ``scan_chains.txt`` lists the lengths, and the top's stage prints the
spread of all 23 chains against their mean.

Floorplan
~~~~~~~~~

Both levels use tracks at 0.48 um in x and 0.42 um in y on Metal1 to Metal5,
on the cells' grid. Signals stay on Metal1 to Metal5, and placement estimates
routing on Metal2 to Metal5.

Partition:

* The three history banks sit in a row along the north edge in R0, so their
  pins face south to the logic, with 40 um between them.
* The corner turn sits at the centre of the south edge in MX, pins facing north.
* Rows within 40 um of a macro are cut.
* Every pin is on Metal2 on the south edge at a 1.44 um pitch. Window and
  broadcast pins lie west of the corner turn, and output, BIST, test and reset
  pins east of it. ``clk`` sits at the east end, which faces the die centre in
  ``u_part0``.

Top:

* ``u_part0`` (R0) north-west, ``u_part1`` (MY) north-east, ``u_part2`` (MX)
  south-west and ``u_part3`` (R180) south-east, so every partition's pins and
  ``clk`` face the spine and the die centre.
* ``cin_*``, ``clk`` and ``rst_n`` are on the west edge, centred on the spine,
  with ``clk`` in the middle. ``out_*`` are on the east edge. The register port,
  TAP and test pins are on the south edge, centred under the channel between
  the southern partitions.

Power grid
~~~~~~~~~~

Partition:

* Metal1 rails on every row.
* Metal5 straps 1.8 um wide across the core, 52.92 um apart for each net, in the
  middle of a row. A strap over a rail blocks that rail's via stack to
  TopMetal1, and pdngen then reports the rail as unconnected.
* A macro grid over each SRAM with Metal5 straps 2.2 um wide every 10 um,
  alternating nets, crossing the Metal4 pins ``VDD!``, ``VDDARRAY!`` and
  ``VSS!``. ``VDDARRAY!`` joins ``VDD``.
* TopMetal1 straps 6 um wide, full height, as the block's supply pins: 31 VDD
  straps 50 um apart and 30 VSS straps midway between them. Both sets are
  symmetric about both centre lines, which the stage checks, so the mirrored
  copies land on the same grid.

Top:

* Metal1 rails in the spine, channels and margins, joined to the TopMetal1
  straps by via stacks two cuts wide.
* TopMetal1 straps 4 um wide every 10 um, alternating nets, in the spine,
  channels and margins. pdngen keeps them off the partitions.
* TopMetal2 straps 10 um wide every 25 um, alternating nets, across the die.
  A macro grid joins them to the partitions' TopMetal1 pins with
  ``add_pdn_connect`` alone (2,604 via arrays a net).
* A 12 um TopMetal2 rail of each net along the north and south edges, VDD
  outermost, of which pdngen draws only the south VDD rail in full. The
  north rails overlap the last straps of the other net and are left out,
  and the south VSS rail comes out 5 um wide with a gap at the channel.
* A TopMetal1 bridge from each supply pin of the north and south partitions
  across the 37.8 um margin to the edge rails, as wide as the pin, reaching
  10 um over it and joined to its own net's rail by one via array. The
  core grid's straps and via stacks in those margins are taken out first.
  Their Metal1 rails stay, fed from the side margins and the channel.
  Without the bridges, each edge rail met the grid only at the side margins
  and the centre channel, and the current of the whole die ran along the
  rails and up those few straps: VDD dropped 1.49% against the top's 1.1%
  (run top-20). Signoff's drop analysis of the same database with the
  bridges added read 0.35% on VDD and 0.38% on VSS.
* The supply taps stand on the outermost TopMetal2 strap of each net that
  crosses the die, three on each edge, at one sixth, one half and five sixths
  of the die width. ``make taps-top`` (``flow/taps.tcl``) reads them off the
  final database into ``build/zfb_top/power_sources.toml``, in the form that
  sign-off's ``[power]`` table takes, and ``make signoff`` compares that file
  with ``signoff/zfb_top.common.toml``. On runs top-20 and top-21 they are VDD at y = 15.78 and
  2575.30 um and VSS at y = 50.30 and 2600.30 um.

Placement
~~~~~~~~~

Global placement is routability and timing driven, at a target density of 0.60
in the partition and 0.50 in the top.
After it the chains are stitched, every port gets a buffer (``insert_buffer``
for ``test_mode`` and ``scan_en``, which ``buffer_ports`` skips), and
``repair_tie_fanout`` gives each constant input its own tie cell. In the
partition the stage also makes the memories' diodes and the leaf buffers that
keep them with their pins ("Antenna guards at hardened blocks"). The placement
stage runs ``repair_design`` and ``repair_timing -setup``, detailed placement
and mirroring, checks the placement, macros and supplies, and reports timing at
the slow corner with both the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
Liberty loaded, parasitics estimated from placement. The reports are in
``build/LEVEL/reports/``.

Abstract views
~~~~~~~~~~~~~~

``make abstract-part`` writes ``zfb_part.lef`` with ``write_abstract_lef`` and
one Liberty model for each corner with ``write_timing_model``, each corner in a
session of its own, since a session with several corners gives the fast model
the slow corner's clock-to-output. The models come from the routed partition
(``6_final.odb`` with its extracted SPEF and propagated clocks), so their
``min_clock_tree_path`` and ``max_clock_tree_path`` carry the partition's own
insertion delay. The stage also writes that delay, the mean over the
partition's flops, to ``abstract/insertion_CORNER.txt`` for the top's clock
tree. The models are read from the SDC without its driving cell, since
``write_timing_model`` would count it into every arc. CI, which does not
route, writes the views from the placed partition with
``ABSTRACT_FROM=3_place`` and ideal clocks.

``write_abstract_lef -bloat_occupied_layers`` starts every obstruction at the
die edge, over the pins, and the top's global router then found no track into
them (1,792 overflows in ``runs/top-1.rst``). Moving the obstructions up to
the core edge, 3.78 um in, freed the pins but also the partition's own wires
in that strip, which the top's wires then met (93 contacts and 15 shorts in
run top-19's LVS). The stage now obstructs Metal1 to Metal5 over the whole
die, and leaves in Metal2 only a window at each pin, the pin widened by
Metal2's 0.21 um spacing on each side. The partition's router keeps other
nets at least that far from a pin, so only the pin's own net lies in a
window. TopMetal1 keeps the written obstruction, beside the supply pins.

Top placement keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

The top's floorplan puts hard placement blockages over the margins beside the
partitions, which carry only the edge rails, and soft blockages over both
channels, which keep global placement out and leave the channels to repair
buffers. The south margin stays open within 112 um of the channel's centre,
48 um beyond the pin row on either side, for the pins' buffers. Without them, repair buffers in the west margin and logic deep
in the south channel drew nets over the partitions' corners, and global
routing overflowed (``runs/top-4.rst``, runs 9 and 10).

Clock trees
~~~~~~~~~~~

The partition's tree (``flow/cts.tcl``) is built with ``sg13g2_buf_4`` to
``sg13g2_buf_16``, leaves of at most 8 sinks within 60 um, because Liberty
allows a fanout of 8, and a buffer every 100 um. The memory clock pins are
taken off the net first and hung back on an earlier branch, about 0.6 ns ahead
of the flops around each macro (``runs/part-5.rst``).

The top's tree (``flow/cts_top.tcl``) runs from the west ``clk`` port along the
3.3 mm spine with a buffer every 200 um. The four partition root gates are
placed at the spine centre, beside the partitions' clock pins, and taken off
the clock net while the tree is built for the top's flops and its other gates.
They are then connected to the port's net, ahead of the tree, and each drives
its partition's clock pin through an ``sg13g2_buf_16`` beside it. Buffers are
then added on the early side, one at a time, until the mean arrival at the
top's flops equals the partitions' pin arrival plus their insertion delay plus
a lead of 0.25 ns (``partition_clock_lead``). The lead keeps paths into a
partition clear of hold, and costs paths into it setup that they have to
spare. The steps are recorded in ``reports/cts_boundary.txt`` and the result
for each partition in ``reports/cts_partition_clocks.txt``. Before global
routing the stage puts a ``sg13g2_antennanp`` beside every partition input and
beside every gate that a partition drives ("Antenna guards at hardened
blocks" below). The partition's tree stage joins the memory clock pins'
diodes to the memory clock nets that it builds.

Flat timing and the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the top with both netlists and their parasitics,
and again with the partition's views, and writes ``comparison.csv``. Each
extraction's capacitance is scaled to the corner as sign-off scales it, 1.12
at slow and 0.88 at fast. Until release-1.1 the check read the nominal
extraction at both corners, and on that release's first top it read -0.018 ns
at slow on a path that sign-off read at -0.614 ns; scaled, it reads -0.614 ns
with the same 13 violators. The figures of runs top-21 and top-22 below were
taken on the nominal extraction.

Since release 1.3 the partition's timing views are written from the
partition's own extraction scaled to each corner, with the derates folded into
their setup and hold arcs (:doc:`handoff`), so the top is built and signed off
against arcs timed as the partition's own sign-off times it. The comparison's
``all`` rows compare the worst path of each, which need not be the same path:
the worst flat hold (+0.035 ns at slow on run top-22) runs from a flop to a
memory inside a partition, which the views do not contain and the partition's
own sign-off covers. The ``top_to_part`` and ``part_to_top`` rows compare paths
through the partition's pins.

Until run top-21 the root gate (``sg13g2_slgcp_1``) drove the partition's clock
pin (0.16 pF) alone, with a slew of about 1.0 ns at slow and 0.42 ns at fast.
The views and the insertion record are written with an ideal clock at that
pin, so the partition's first tree buffer was 0.25 ns later at slow than they
assume, and the views' hold arcs, which have no slew index and leave out the
5% derate, missed another 0.085 ns. On run top-21 the worst hold path into a
partition (``u_part1/win_slot[1]`` to ``index[1]``) had +0.213 ns flat against
+0.494 ns on the views at slow, and +0.063 ns against +0.153 ns at fast, with
the whole difference inside the partition. Timed flat, the partitions' flops
were clocked 0.08 ns after the top's at slow rather than ahead of them.

The buffer at the pin (run top-22) removes most of that difference.

.. list-table::
   :header-rows: 1

   * - worst hold through the pins, func
     - top-21 flat
     - top-21 views
     - top-22 flat
     - top-22 views
   * - into a partition, slow
     - +0.213
     - +0.494
     - +0.499
     - +0.555
   * - into a partition, fast
     - +0.063
     - +0.153
     - +0.123
     - +0.162
   * - out of a partition, slow
     - +0.662
     - +0.420
     - +0.460
     - +0.427
   * - out of a partition, fast
     - +0.233
     - +0.168
     - +0.202
     - +0.185

Timed flat on run top-22, the partitions' flops are clocked 0.11 ns ahead of
the top's at slow and 0.02 ns at fast. The lead of 0.25 ns is counted against
the views, which still leave out the derate on the partition's own tree, so
about 0.14 ns of it is spent on that at slow. Through the pins, the views still
overstate hold into a partition, by 0.04 ns on the worst path at fast and
0.06 ns at slow (0.18 ns on one pin at slow), and understate it out of a
partition by about 0.02 ns at fast. Flat
timing at the fast corner therefore binds when you time the block, and the
views are for planning only. The figures come from ``make flat-timing`` and a
per-pin comparison of the worst hold path through each of the 1,236 partition
data pins, in func mode.

On release-1.1, with both extractions scaled to the corner, the worst hold
into a partition is +0.083 ns flat against +0.120 ns on the views at fast
(+0.462 against +0.534 ns at slow), and out of a partition +0.216 against
+0.220 ns at fast. The worst flat hold of all is +0.040 ns at fast, and the
worst setup +0.167 ns at slow, equal on both (``make flat-timing``).

On release-1.1 the views' extraction explained little of that difference
and the derates most: a view's hold arc into a partition was the partition's
check without the 5% late derate on its tree, which release 1.3's views add.

On release 1.3 (``make flat-timing`` in its run) the two readings through the
partitions' pins compare as follows, worst slack in ns, func mode. The rows
of the other modes are the same.

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - slow, flat
     - slow, views
     - fast, flat
     - fast, views
   * - into a partition
     - setup
     - 2.363
     - 2.330
     - 4.274
     - 4.273
   * - into a partition
     - hold
     - 0.438
     - 0.447
     - 0.063
     - 0.073
   * - out of a partition
     - setup
     - 2.361
     - 2.519
     - 4.250
     - 4.287
   * - out of a partition
     - hold
     - 0.484
     - 0.416
     - 0.186
     - 0.159

Into a partition the two agree within 0.010 ns but for setup at slow, where
the views are 0.033 ns pessimistic (release 1.2: up to 0.112 ns apart). Out of
a partition they differ by up to 0.158 ns, for two causes. The views are
written with an ideal clock edge at the partition's ``clk`` pin, and their
clock-to-output tables have no index for the clock's transition, while the
top drives that pin at about 0.12 ns at slow. Timed flat, the partition's
first tree buffer is slower, and the worst path out of ``u_part2`` reaches
the partition's edge 0.07 ns later than the view's arc says (3.28 ns from the
pin, against 3.21 ns). The same later clock explains the views' hold out of a
partition being 0.068 ns short, and their setup into it 0.033 ns long. The
worst setup path out of a partition ends at the output port ``scan_out[8]``,
whose budget counts from a reference register at the mean clock arrival. Flat
timing counts the partitions' flops in that mean and picks
``u_part1/u_fir.total[0][15]``, the views' session picks ``u_mbist.state[5]``,
0.07 ns later, so the port's required time differs by that much on top of
the arc. Both causes leave flat timing the binding one for paths out of a
partition, and flat timing passes with +0.111 ns setup at slow and +0.041 ns
hold at fast.

The tree builder left the tck root driving 16 leaf buffers (run top-17), over
the kit's fanout limit of 8, which binds clocks too. The top's stage then
splits every clock net above 8 loads: each load gets one more buffer, in
groups of at most 8 ordered by x, so the net's sinks stay level.

Both trees are followed by ``repair_design``, setup repair and hold repair
with a 0.04 ns margin, both corners loaded.

Routing
~~~~~~~

Global routing (``flow/grt.tcl``) uses Metal2 to Metal5 on tracks that match
the cell grid. The partition reduces each layer's capacity by 0.65, 0.5, 0.15
and 0.15 from Metal2 up, which keeps Metal2 clear for pin access. The top
routes only in the spine and the channels, so it keeps more (0.3, 0.15, 0.1
and 0.05), since the spine carries the coarse input, the broadcast and the
lanes across at close to its Metal3 and Metal5 capacity. Ahead of routing,
the top's stage buffers every net between a south pin and the spine at the
mouth of the south channel. Repair buffers a long wire along its route, and
without the split, the routes from the south pins to the spine's far ends ran
down the margins, where no rows are (``runs/top-12.rst``). The stage repairs slew, load and long wires on the routed estimate
with margins of 30% on slew and 45% on load and a 500 um wire limit, because
extraction gave up to 45% more load than the estimate on long wires
(``runs/part-7.rst``). It then repairs setup and hold inside an incremental
route, settles the antenna guards at the hardened blocks' pins and repairs
setup again by sizing alone ("Antenna guards at hardened blocks" below), and
adds diodes where the global routes break the antenna rule.

Detailed routing (``flow/drt.tcl``) fills the rows first, with no decap cells,
because decap cells next to the router's Metal1 broke M1.b. After routing, the
stage checks antennas on the routed wires and, for up to three rounds, takes
the fill out, adds diodes, fills again and reroutes (``runs/part-6.rst``).
Wire estimates at the top use the kit's resistances and capacitances per
micron fitted to the top's own extraction (``flow/config/rc_top.tcl``, written
by ``flow/rc_fit.py`` from ``flow/rc_dump.tcl``'s table of a routed top, ``make
rc-top``). The kit's Metal5 figure is 0.086 fF/um; on run top-17's 34,632
routed nets the fit gives 0.210 fF/um, and 0.165, 0.200 and 0.148 fF/um on
Metal2 to Metal4 (R2 0.966). The top's long spine nets run on Metal5, so with
the kit's figures global routing read the worst window selector path 1.7 ns
better than extraction did (``runs/top-19.rst``). The top's clock tree, global
routing and ECO read the fitted values, and global routing repairs setup with
0.15 ns in hand. The top's placement and the partition keep the kit's values;
the partition's extracted timing passes sign-off with them.

The top's ECO stage (``flow/eco.tcl``) times the routed wires from a SPEF that
a session of its own extracts (``flow/extract.tcl``), because extraction
rewrites the wires it reads. It drops the router's patches and reorders the
paths, and the router then refuses the wires (DRT-1010). The SPEF is read with
its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
which is how sign-off forms its corners from the kit's nominal rules. The
stage splits clock nets above the fanout limit, upsizes the driver of any
register clock pin slower than 170 ps at the slow corner (sign-off's 150 ps
at typical; the ratio between the corners is 1.64 where the driver sets the
slew, run top-19, and down to 1.24 where the wire does: release-1.0 read
``bc_coef[38]`` at 204.4 ps slow and 163.6 ps typical, over the limit,
while the stage then upsized only above 220 ps), puts
a ``sg13g2_buf_4`` beside such pins where the driver is already a
``sg13g2_buf_16`` and the wire sets the slew (one buffer for the pins within
100 um of each other), and repeats this up to three times until no clock pin
is over 170 ps, since one upsizing can leave a net's farthest pins over the
limit (release 1.3's first run: ``g_window[3].u_selector.capture[2]`` at
152.89 ps typical after its driver went from ``sg13g2_buf_4`` to
``sg13g2_buf_8``; in run release-1.3b the second pass took it to
``sg13g2_buf_16``, and sign-off read 126.415 ps for the whole top). It then
repairs design rules (with no long-wire limit, since the routed wires are
timed by extraction), setup (0.1 ns margin) and hold (keeping 0.1 ns of
setup) inside an incremental global route. A net that repair makes has no parasitics in the stage's session, so
repair sizes its buffer on the pins alone: in the first ECO of release-1.1 a
``sg13g2_buf_1`` from fanout repair came to drive 0.142 pF, and sign-off read
``answer_data[8]`` at -0.614 ns where the session read +0.22 ns. After
``repair_design`` and after setup repair, every new buffer outside the clock
nets is therefore sized on its load pins and its net's half perimeter at the
signal wire's 0.193 fF/um (up to 15, 30, 60 and 120 fF for sizes 1, 2, 4 and
8), and never made smaller; on that database five of the six fanout buffers
became ``sg13g2_buf_4`` or ``sg13g2_buf_8``. It then settles the antenna
guards at the partitions' pins ("Antenna guards at hardened blocks" below),
mends the antennas that detailed routing left, legalizes, takes
the wires off every new net, every net whose pins changed and every net of a
new, moved or resized instance, and routes those again with the same antenna
rounds as detailed routing. When nothing changes, the routed database goes
on unchanged. The final stage's own reports read the nominal extraction.

Legalization holds every unchanged instance in place, so that only new and
resized cells move. Left free, it moved a clock tree's dummy load by 4 um in
the first ECO of release-1.1, and the leaf net that the load shares with
``bc_coef[2]`` was routed again with 10% more wire: that clock pin went from
167 ps at slow before the ECO to 197 ps at typical at sign-off.

The stage runs in three rounds (``eco-top`` from ``5_2_route.odb``,
``eco2-top`` from ``5_3_eco.odb`` and ``eco3-top`` from ``5_4_eco.odb``). A
round times its own rerouted wires only by estimate, so each later round
extracts the one before and repairs it again, with the same steps but for the
clock nets, which only the first round touches. A new buffer's nets carry no
extraction in the round that adds it. In release 1.5 the second round buffered
two nets of the decoded ``position`` fan-out for fanout and capacitance
(``fanout21058`` and ``fanout21057``, on 342 um and 161 um of net) and then
read setup at slow as met, while flat timing on the final database read the
path from ``position[4]`` to ``bc_coef[36]`` at -0.058 ns. The third round
times those buffers extracted.

Sign-off holds each port register's clock arrival within 0.5 ns of the mean
arrival of its clock's registers at the slow corner. The tree builder hangs
a few registers on trunk nets, ahead of the leaf buffers, and in release 1.5
one of them was a port register: ``g_window[0].u_selector.doubled[115]``,
the capture flop of ``cin_data[115]``, on ``clknet_4_2__leaf`` with five
clock buffers, read 0.590 ns early at sign-off. The ``skew-top`` stage
(``flow/port_skew.tcl``) times the extracted wires at slow with the late
derate, finds the registers on each port's net through buffers and
inverters, and puts an ``sg13g2_buf_4`` beside each one whose clock pin
arrives more than 0.5 ns (0.476 ns without the derate) ahead of its clock's
mean, again while one is left, up to three passes. Only the new buffers are
legalized, and only their nets are routed again. In release 1.5 it added six
buffers, two ahead of ``doubled[115]`` and one each ahead of
``out_data[9]``, ``[12]``, ``[14]`` and ``[15]``, and routed eight nets. In release-1.1 the first round upsized
``clkbuf_leaf_33_g_window[3].u_selector.clk`` for slew, the 1,220 um trunk net
into it was routed again, and a scan hold path into
``g_window[3].u_selector.win_valid`` came out at -0.002 ns at the fast corner
at sign-off, in every mode. With the second round that path passes and the
top signs off (hold +0.040 ns). Each round times the ports against
sign-off's own reference pins, as the next section describes.

``flow/finish.tcl`` writes ``6_final.odb``, the DEF and the netlist ahead of
extraction, which drops the router's patches, then extracts ``6_final.spef``
with the kit's rules and records the memory clock leads. ``flow/gds.py``
streams the DEF with the kit's cell and memory layouts, and, at the top, the
partition's own GDS in place of its abstract. It stops on a missing view, a
cell without layout, or routing without vias or pin labels.

Port budgets in the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from a register clock pin that the budgets'
helper picks at the mean clock arrival (sign-off's guide, timing, port
budgets). Two readings pick that pin, and each ECO round closes the port
paths against both.

* Sign-off times the top on the partition's timing views, one corner in each
  session, and reads the extraction ahead of the SDC, so it picks its own pin
  at each corner among the top's own registers. Each round finds the same
  pins before it repairs. It runs ``flow/eco.tcl`` once more for each corner
  with ``ECO_CORNER`` set, in a session that reads the round's source, the
  round's extraction scaled to that corner and the SDC in func mode, in that
  order. You find the pins and their arrivals in ``eco_reference_slow.txt``
  and ``eco_reference_fast.txt`` beside the databases (``eco2_`` and
  ``eco3_`` in the later rounds).
* The own ``flat-timing`` check links the partitions' netlists, so its mean
  counts the partitions' registers as well, and its pin can lie inside a
  partition and arrive earlier or later than sign-off's. Each round finds
  that pin at each corner as the check finds it: ``flow/flat_reference.tcl``,
  one ``sta`` session a corner, links the round's netlist
  (``eco_start.v``) and extraction with the routed partition's, scales both
  extractions to the corner, and reads the SDC in func mode
  (``eco_flat_reference_slow.txt`` and ``eco_flat_reference_fast.txt``).

The round's own session then sets every port delay that has a reference pin
again, with the value and clock edge that the SDC gave it, against the views'
pin of one corner, and widens it by the difference between the flat pin's
arrival and the views' pin's, at whichever corner that difference is larger.
A flat pin that arrives earlier moves each ``-min`` input delay and each
``-max`` output delay by that much, and one that arrives later moves each
``-max`` input delay and each ``-min`` output delay. A delay that the SDC
sets for both sides is set once for each. The round's setup and hold margins
then hold against both readings. OpenSTA keeps one reference pin for a port's
``-min`` and ``-max`` delays, so the ports are timed against the slow
corner's pins through design and setup repair and against the fast corner's
pins through hold repair. The log prints each clock's pins with their
arrivals at both corners, the flat pins with their difference, and the
widening of each clock's budgets (``eco: port budgets of clk widened by``).
The ``eco_start`` and ``eco_repaired`` lines give each corner against its own
widened budgets, with the worst slack at the output ports. While hold is
repaired, the setup guard on port paths reads the fast corner's pins at the
slow corner. The flat pins are found in func mode only; the flat-timing check
reads all three modes.

A round session that picks one pin for both corners and reads the SDC before
the extraction measures the clock wires without parasitics. In the second
round of release 1.2, which worked so, it picked
``g_window[3].u_selector.capture[0]`` for ``clk``, which arrived at 1.931 ns
at the fast corner against a mean of 1.578 ns. That round read
``out_tag[43]`` at -0.286 ns and put in 247 delay cells (RSZ-0032 reports
215). Of these, 241 lie on the paths to the 180 ``out_*`` ports, 62 on the
ports' own nets and the rest ahead of the port buffers. The same database,
timed at the fast corner alone, read +0.050 ns at ``out_tag[43]``, above the
0.04 ns hold margin. A session with both corners that read the extraction
first picked a pin within 1 ps of the mean at both corners, so the order of
reading caused most of the offset.

Both rounds were run with per-corner pins on a copy of release 1.2's
``5_2_route.odb``, with the release's thread counts. The test's figures were
then read in one session for each corner, on a fresh extraction of its
``5_4_eco.odb`` scaled by 1.12 and 0.88 as the stage scales it, with the SDC
read as sign-off reads it. On release 1.2's ``5_4_eco.odb`` the same
sessions gave sign-off's own figures: the same reference pins, hold +0.040
ns, setup +0.167 ns, and 0.184 ns and 1.930 ns at the output ports. Sign-off
itself was not run on the test's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - test on release 1.2's ``5_2_route.odb``
   * - hold buffers in the first round, on output port paths
     - 91, 34
     - 72, 15
   * - hold buffers in the second round, on output port paths
     - 247, 241
     - 8, 2
   * - worst setup slack of ``out_*`` at slow (budget 4.3 ns)
     - 1.930 ns (``out_data[11]``)
     - 3.085 ns (``out_data``)
   * - worst hold slack at output ports at fast
     - 0.184 ns (``reg_rdata[12]``)
     - 0.039 ns (``out_tag[18]``)
   * - worst setup slack at slow, worst hold slack at fast
     - 0.167 ns, 0.040 ns
     - 0.167 ns, 0.039 ns
   * - leakage of the top's cells at typical (``report_power``), routed and
       after the second round
     - 10.118 uW, 10.259 uW
     - 10.118 uW, 10.156 uW

A hold buffer counts as on an output port path when its output reaches the
port through buffers alone. Two output ports of the test end under the
stage's 0.04 ns hold margin at the fast corner, by 1 ps at most, and every
path keeps positive hold.

Antenna check
~~~~~~~~~~~~~

Sign-off's antenna check is the router's (``check_antennas``). It sees a
memory through the antenna statements of the memory's LEF and a partition
through those of the partition's abstract, which ``flow/antenna/pin_figures.tcl``
writes from the routed partition (``doc/handoff.rst``, "Antenna figures").
Each level's flow repairs what the router reports: diodes at global routing
(``repair_antennas``, margin 30%) and up to three rounds after detailed routing
and in each ECO round. The top's antenna stage (``flow/antenna_fix.tcl``,
``make antenna-top``) then upsizes each buffer whose input still breaks the
rule to the next size, whose larger gate (0.7254 um2 for ``sg13g2_buf_8``
against 0.3146 um2) takes the ratio of the same wire to less than half, since
a diode helps only where the router joins it below the layer that breaks the
rule. It legalizes the buffer with every other cell held, routes its nets
again and counts what is left for sign-off to judge.

The router misses two things that the layout holds. It counts a net's driver
as protection on every layer once any layer joins it, and so does the kit's
KLayout deck as shipped. And it reads a macro pin's gate area but not the
macro's own metal behind the pin. Behind each memory input the memory's
layout has 0.2009 um2 of thin-oxide gate, 0.182 um2 of Metal1 and 16.18 um2
of Metal2 (``flow/antenna/measure_sram.py``, a KLayout trace from each pin
through the kit's metal and via layers to the gate poly over active; the
LEF gives ``ANTENNAGATEAREA 0.20085`` and 16.11 um2 of Metal2), which is 81
of the limit of 200 before the partition adds any wire. A net into a memory
or a partition, or out of one, can thus pass sign-off and still be over the
limit when a driver or a diode counts only for the layers up to the one that
joins it. Each such pin therefore has a diode of its own beside it ("Antenna
guards at hardened blocks" below).

That stricter reading was run by hand on the final GDS of both levels, with
a copy of the kit's ``antenna.drc`` in which each layer's ratio counts as
zero only where a diffusion over 0.16 um2 joins the net by that layer, and
the diode flag that selects rule Ant.e is always zero (runs antenna-strict-1.6
and antenna-strict-1.7, ``runs/antenna-strict-1.6.rst`` and
``runs/antenna-strict-1.7.rst``; the project keeps no copy of the deck).
Release 1.7's GDS reads as release 1.6's in the rows without deletions. The
release 1.6 GDS with its diodes taken out shows that the reading finds what
it should:

.. list-table::
   :header-rows: 1

   * - GDS
     - items over the limit, all 31 rules
     - worst cumulative ratio
   * - partition, ``6_final.gds``
     - 0
     - under 200 on every net
   * - partition, the same with its 1,045 ``sg13g2_antennanp`` deleted
     - 136, on 32 gates (Metal2 to TopMetal2)
     - 344.5
   * - top, ``6_final.gds`` with the four partitions and 16 memories
     - 0
     - under 200 on every net
   * - top, the same with its 1,461 ``sg13g2_antennanp`` deleted (those
       inside the partitions kept)
     - 806, on 177 gates (Metal2 to TopMetal2)
     - 865.8

Antenna guards at hardened blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input of a hardened block (a memory in the partition, a partition at
the top) and each gate that a hardened block's output drives has an
``sg13g2_antennanp`` of its own beside it on its net (``flow/guard.tcl``), so
that the net has a diffusion of its own near each such pin, whatever route
it takes. Whether the router joins that diffusion below every layer that
would need it is read on the GDS ("Antenna check" above):

* Global placement of the partition reserves a diode in front of each of the
  852 memory inputs, fixed in the first four rows outside the memory's 40 um
  halo, at the free site nearest the pin: 41.8 um from the pin at the median
  and 47.3 um at most. The diodes join their pins' nets once tie repair has
  given each constant pin its own tie cell (836), and the clock pins' diodes
  once the tree stage builds the memory clock nets (four pins and four
  diodes a net).
* A diode is a load, and the cells' Liberty allows a fanout of 8. Each net
  over that limit, the diodes counted, gets a tree of ``sg13g2_buf_2`` leaf
  buffers, packed by memory and from west to east, that keeps each pin with
  its diode (130 buffers in the partition's global placement). Left to
  ``repair_design``, the broadcast of the memories' test data became a chain
  of 30 buffers from one flop.
* The top's clock-tree stage puts a diode beside every partition input and
  every gate that a partition drives (1,244).
* Repair parts pins from their diodes when it splits a net, and a buffer that
  repair puts in front of a pin leaves the pin bare. Global routing at both
  levels and each ECO round at the top therefore settle the guards after
  their last repair that may rebuffer: each memory diode joins its pin's net
  again, a diode goes beside each pin with none on its net within 80 um, each
  net that the diodes put over the fanout limit is split as above, and setup
  is then repaired by sizing alone. Global routing splits in the same way the
  nets that ``repair_antennas``'s own diodes put over the limit.
* The top's antenna stage puts a diode beside each partition pin still bare,
  and routes its net again.
* The final stage of each level stops when a pin of a hardened block has no
  diode on its net within 80 um, and writes ``reports/final_guards.txt``.
  ``make check-guards DATABASE=... REPORT=...`` runs the same check on any
  database: on the partition's ``2_pdn.odb``, before any diode exists, it
  lists 1,012 pins and fails.

In runs release-1.6 and release-1.7 the guards came to the same counts:

.. list-table::
   :header-rows: 1

   * - step
     - partition
     - top
   * - diodes reserved in front of memory inputs, global placement
     - 852
     - none, no memory
   * - diodes joined to their pins' nets: after tie repair, at the tree
       (the 16 memory clock pins and 3 that placement's repair had parted)
     - 836, 19
     -
   * - leaf buffers, global placement
     - 130
     -
   * - diodes beside partition pins and the gates that they drive, clock tree
     -
     - 1,244
   * - global routing: memory diodes joined again before repair, and after
       it; diodes put beside bare pins; leaf buffers
     - 17, 5; 160; 0
     - 0, 0; 123; 4
   * - leaf buffers for nets that ``repair_antennas``'s diodes put over the
       limit
     - 2
     - 0
   * - ECO rounds: diodes put beside bare pins, leaf buffers
     -
     - 0 and 0 in each of the three rounds
   * - antenna stage: diodes put beside bare pins
     -
     - 0
   * - final database: guard diodes, ``repair_antennas`` diodes, leaf buffers
     - 1,012, 33, 132
     - 1,367, 94, 4
   * - pins without a diode on their net within 80 um, final stage
     - 0
     - 0

A memory's diode stands about 42 um from its pin, since the halo keeps cells
away, and the router joins it on whatever layer the route takes; the
stricter reading above is what shows that this is enough on the routes of
this release. A new route can join a diode above the layer that would need
it, and the flow does not check the layer at which each diode joins.

ECO 1 on the routed top
-----------------------

Revision 0x05 (release 1.4) added ``LOCK_LIMIT`` (``doc/interface.rst``,
"Lock limit") as an ECO on release 1.3's routed top, with the partitions
untouched. Release 1.5 builds the top afresh from RTL that holds the change,
so the ECO's files are no longer part of the build or of CI. They stay in the
tree as the record of release 1.4 and run at commit 158a55e, where ``make
signoff`` rebuilds release 1.3 and then the ECO. The RTL, model and bench
changes were ``eco/eco1.patch``, which that commit applies to a copy of its
tree and which the tree now holds in ``rtl/``, ``model/`` and ``tb/``. The
stages are in ``flow/eco1.mk`` and ``flow/eco1_back_end.mk``, and write to
``build/eco1``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``eco1-tree``
     - ``flow/eco1/tree.sh``
     - copies ``rtl/``, ``model/``, ``tb/``, ``designs/`` and ``tests/cases``
       and applies every ``eco/*.patch`` with no fuzz
   * - ``eco1-synth``
     - ``flow/synth.tcl``
     - synthesizes the patched top with the top's own settings. With no
       patch it gives the released ``1_synth.v`` byte for byte
   * - ``eco1-plan``
     - ``flow/eco1/plan.py``
     - finds the registers whose next state changed and writes the patch
       plan, ``plan.json``
   * - ``eco1-frozen``, ``eco1-frozen-check``
     - ``flow/eco1/frozen.py``
     - writes ``signoff/zfb_top_eco1.frozen.toml`` (the frozen table and
       the goals) from the plan, or stops when the committed file differs
       from what the plan gives
   * - ``eco1-apply``
     - ``flow/eco1/apply.tcl``
     - applies the plan to ``6_final.odb``, scans the new flops, legalizes
       the new cells with every released cell locked, routes the changed
       nets and lists the released cells that remain in ``held.txt``
   * - ``eco1-eco``, ``eco1-eco2``
     - ``flow/eco.tcl``
     - the released top's two repair rounds on the extracted wires, with
       the cells of ``held.txt`` held in master and place (``ECO_HOLD``)
   * - ``eco1-fix``
     - ``flow/eco1/fix.tcl``
     - times the slow corner as sign-off does and, on the paths within
       0.05 ns of setup, puts a buffer beside each driver other than a buffer
       with a wire of over 60 um to a far load (for a held driver, only the
       ECO's cells among its loads); only the new buffers move and only
       their nets are routed again
   * - ``eco1-antenna``, ``eco1-final``, ``eco1-gds``
     - ``flow/antenna_fix.tcl``, ``flow/finish.tcl``, ``flow/gds.py``
     - as on the released top; the antenna stage stops rather than upsize a
       held cell
   * - ``eco1-stops``
     - ``flow/eco1/stops_test.tcl``
     - runs the stages' three stops (a held cell moved in a repair round,
       a cell moved in the fix stage, a new buffer reading a net it drives),
       read out of their own scripts, on the released top, once on a good and
       once on a bad input, within 900 s; part of ``make signoff`` at that commit
   * - ``eco1-pictures``
     - ``flow/picture.py``, ``flow/eco1/change_map.py``
     - ``doc/images/zfb_top_eco1.png`` and the change map
       ``doc/images/zfb_top_eco1_changes.png``: cells added in red, removed
       in blue (fill, decap and diodes left out)

No tool computes a functional patch, so ``plan.py`` does it from the two
syntheses. With the registers, ports and partition pins as cut points, it
proves each register's next-state function in the new netlist equal to the
old one with Yosys (``equiv_make``, ``equiv_struct`` and ``equiv_simple``).
``equiv_simple`` proves a point on the assumption that the other points of
its cone are equal, so the script drops every unproven point and proves again
until a round leaves none. A point that is not proven counts as changed,
whether or not random simulation finds it different. The old fan-in cone of each
changed register is traced back from its D pin in ``6_final.v`` through the
combinational cells, repair buffers included, and only cells that feed
nothing else are removed. The new cone comes from the new synthesis, and
stops at any routed net that is proven equal to one of its nets, or to its
inverse through one inverter. Before it writes the plan, the script applies
it to the routed netlist and proves every changed point against the new
synthesis again, and it checks that every pin is connected and that no
removed cell drives a kept one. With no patch the plan is empty.

A reused net keeps its released driver, which was sized for the released
loads. Where the new cones hang two or more new loads on one released net,
the plan adds a buffer (``sg13g2_buf_2`` up to 4 loads, ``sg13g2_buf_4`` up
to 8, ``sg13g2_buf_8`` above) that takes them, so the released driver gains
one load; clock and reset pins are left as they are. Without it, run eco1-1's
first plan hung seven new loads on the ``sg13g2_nor4_1`` ``_20307_``, which
had driven one, and 32 on one ``sg13g2_inv_1``, and its second repair round
started at -3.173 ns on that path with the released cells held. The plan now
adds 45 such buffers. A new name
avoids every cell and net name, routed or new, and the check stops on a name
that is both, since a Verilog netlist cannot hold a cell and a net of one
name: the first plan of run eco1-1 gave its inverters' cells and output nets
the same names (``eco1_inv_0``), and sign-off's netlist reader refused the
database that it made.

``apply.tcl`` creates the new flops as ``sg13g2_sdfrbpq_1`` and puts each
into the top chain ahead of the nearest chain flop of the same clock, so no
segment end moves and no lockup latch is needed. A new load on an existing
net goes to the nearest branch of that net's buffer tree with fewer than
eight loads. A new buffer sits in the tree of the net it reads, so its own
nets are never a branch for its input: run eco1-1's fourth attempt hung 14
of the plan's load buffers on their own outputs, which sign-off's
``structure`` check found as combinational loops and the ECO's four-state
check as ``reg_ack`` unknown throughout. The stage now stops on a buffer
that reads a net it drives. That stop, first run on a bad input by ``make
eco1-stops``, did not fire but hung: the walk down a buffer tree went round
the loop without end, so the stop was never reached. The walk now lists each
net once, which changes nothing on a tree without a loop. The script stops when a name is unknown, a pin is left open, a
chain differs from the release's record or lies more than 10% from the mean,
or an unchanged cell moves in legalization.

Held cells
~~~~~~~~~~

``[frozen]`` keeps release 1.3's placement, so no released cell may move. In trial eco1-trial-1 the
first repair round moved 198 unchanged cells. Its log shows the cause:
``repair_antennas`` inserted 32 diodes and then ran detailed placement over
all 35,951 cells (``Total cells: 35951``), before the round's own
legalization, which held only the cells that were still in place. The trial's
rounds also resized 56 released cells. The stages now hold the released
cells as follows:

* ``apply.tcl`` sets every released cell ``LOCKED`` once the fillers are out,
  and keeps them so to the end of the stage, antenna rounds included. It
  then stops if any of them moved or changed, sets their status back, and
  writes their names to ``held.txt``.
* With ``ECO_HOLD=build/eco1/held.txt``, each round of ``flow/eco.tcl``
  locks those cells for the whole round and stops at its end if one has
  moved. Repair may upsize a held cell only where the larger cell fits in
  its place: after ``repair_design``, setup repair and hold repair, a held
  cell whose new size would overlap a cell that the round started with, a
  block or the row's end gets its master back, and the round prints how many
  it kept larger and how many it gave back. A last sizing pass with the held
  cells ``dont_touch`` (``repair_timing -sequence sizeup``) lets the ECO's own
  cells make up for the sizes given back.
* Setup repair sizes, clones and splits loads only (``-sequence
  sizeup,clone,split``) and removes no buffer. Rebuffering, which rebuilds a
  net's tree from the incremental global routes, failed on every net of the
  worst path in run eco1-1's first round (``RSZ-0075``) and stopped its
  second (``RSZ-0074``).
* The first form of these rounds kept every held master, sizing only the
  ECO's cells. In run eco1-1 the second round then started at -3.173 ns,
  on ``u_coef_store.word[4]`` to ``answer_data[15]``: the new read cone
  reuses the released decode chain ``_20304_`` to ``_35980_`` (``inv_1``,
  ``nor2_1``, ``nor4_1`` at fanouts of 5 to 8), which takes 7 ns at the
  slow corner.
* ``flow/antenna_fix.tcl`` stops rather than upsize a held buffer.
* The fix stage ends what the rounds leave. In run eco1-1 the second round
  ended at -0.020 ns (-0.069 ns timed as sign-off times the slow corner) on
  ``u_coef_store.word[2]`` to ``answer_data[3]``: the held
  ``sg13g2_nand3b_1`` ``_38021_`` drove 0.09 pF of wire to the new
  ``eco1__38078_`` at a 1.20 ns slew, and did not fit in its place at a
  larger size. The stage put six ``sg13g2_buf_4`` beside such drivers and
  routed their 12 nets with no violation. In the fifth attempt the second
  round started at -0.380 ns on the new ``sg13g2_a221oi_1``
  ``eco1__39928_`` (0.09 pF at a 1.86 ns slew), so the stage now buffers
  the ECO's own drivers too; it added 12 buffers, and the project's own
  timing session then read slow setup +0.0205 ns and fast hold +0.0393 ns
  (``runs/eco1-1.rst``).

Without ``ECO_HOLD`` the rounds run as for release 1.3.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

``signoff/zfb_top_eco1.toml`` includes the top's limits and settings and
``signoff/zfb_top_eco1.frozen.toml``, which ``flow/eco1/frozen.py`` writes
from ``plan.json``, ``plan_summary.txt`` and the apply stage's log. Its start is
``build/zfb_top/6_final.odb``, the routed top that release 1.3 signs off. It
keeps ports, pins, pin order, outline, placement, the clock tree and the
logic, and excepts only:

* for placement, the cells that the plan removes;
* for the clock tree, the new flops, which join it as sinks;
* for the logic, the new registers and every register whose cone holds a
  cell that the plan adds or rewires (``rewired_point`` in
  ``plan_summary.txt``: the new cells' nets and the outputs of each kept
  cell with a reconnected pin, followed through the combinational cells). A
  register whose next state is unchanged counts too when its cone's cells
  differ. Registers that only share a net with the patch, a decode net that
  loses a load say, are left out: the plan's check proves all 904 points
  that its nets reach, but only these differ in structure.
* for the logic too, the chain flops that apply puts each new flop ahead of
  (their scan inputs now come from the new flops; read from the lines
  ``stitched into chain`` of ``apply.log``, which must name each new flop
  once) and the flop whose scan input the plan reconnects to close the
  chain around the removed ``u_framer.last_marker_bad``.

Sign-off fails an excepted name that matches no change, so the list cannot
hide more than the plan touches. The goals come from the plan's own counts:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - from A to A + R
     - A, the cells that the plan adds (its flops included); R, a repair
       allowance of 25% of A. Trial eco1-trial-1's two rounds added 67
       cells to its plan's 366 (18%). Diodes and fillers do not count.
   * - ``cells_removed``
     - exactly D
     - D, the cells that the plan removes. Repair removes no released cell.
   * - ``cells_resized``
     - at most R
     - released cells that repair upsizes in their place
   * - ``cells_moved``
     - 0
     - the held cells above
   * - ``nets_rerouted``
     - at most 2 (N + 3R)
     - N, the plan's new nets and the released nets whose pins it changes
       (``nets_new`` and ``nets_changed`` in ``plan_summary.txt``). A
       repair cell is routed with its input and output nets and the net it
       was taken from (3R), and the detailed router reroutes about one
       neighbour for each net that it routes: in run eco1-1's third attempt the apply stage
       routed 721 nets and sign-off counted 1,398 rerouted against release
       1.3. The first bound, N + 2R (880), did not allow for the
       neighbours.

Trial run
~~~~~~~~~

Run eco1-trial-1 took the RTL change of ``eco/eco1.patch`` through every
stage on a copy of release 1.3's first build (commit 6820a94), outside the
repository's ``build/``. Sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - eco1-trial-1
   * - registers changed, added, removed (proof)
     - 48, 8, 1
   * - cells in the plan: added, removed
     - 340, 277
   * - cells after apply: added (8 scan flops), removed
     - 366, 311
   * - longest chain's distance from the mean (chain 18, 719 flops)
     - 8.11%
   * - nets rerouted by apply, first round, second round
     - 777, 722, 9
   * - slow setup at the start of the first round
     - -15.038 ns (``reg_addr[8]`` to ``reg_rdata[25]``)
   * - after the second round, slow setup and fast hold
     - +0.132 ns, +0.040 ns
   * - routing markers, antenna nets
     - 0, 0
   * - stage times: plan, apply, eco, eco2, antenna, final
     - 360, 2,096, 4,016, 963, 17, 127 s

The 48 changed registers are ``answer_data``, 24 bits of ``reg_rdata``,
``reg_ack``, ``request``, ``u_regs.state``, ``u_framer.state`` and the
framer's ``locked`` and ``realign`` flops. Synthesis maps the read
multiplexers of ``u_regs`` and ``u_core_regs`` afresh around the new
address, so their cones are copied where no routed net is proven equal.

Two results kept the trial from sign-off, and both are addressed above:

* The plan removed the long-wire and fanout buffers of the old cones, so the
  new cell ``eco1__39631_`` drove 39 loads and 0.40 pF, and the first round
  started at -15.038 ns. Only the second round, on extracted wires, closed
  it, partly by resizing and moving released cells. The plan now buffers the
  new loads of released nets, and the rounds keep released cells in place.
* The first repair round moved 198 unchanged cells, by 0.48 to 26.9 um
  (median 3.78 um), which ``apply.tcl`` had not moved: ``repair_antennas``
  legalizes the whole block after it inserts diodes ("Held cells").

Constraints
-----------

``constraints/zfb_part.sdc`` and ``constraints/zfb_top.sdc`` take the mode
(``func``, ``shift`` or ``mbist``) from the Tcl variable ``sdc_mode`` or, under
sign-off, from ``SIGNOFF_MODE``, and default to ``func``. They can be read again
after clock-tree synthesis, with ``clock_tree_built`` set, and then measure port
budgets against the registers' mean clock arrival. The flow sets
``test_ports_free`` so that ``test_mode`` and ``scan_en`` are not held by case
analysis. Repair skips constant nets, and the shift paths need repair too. The
flow then gives both ports the whole period, since they settle long before the
clock edge that uses them.

.. list-table::
   :header-rows: 1

   * - clock
     - func, mbist
     - shift
   * - ``clk``
     - 8.695 ns
     - 50 ns
   * - ``mclk``
     - 20 ns
     - 50 ns
   * - ``tck``
     - 50 ns
     - 50 ns

Every clock has 0.26 ns setup and 0.05 ns hold uncertainty, every input is
driven by ``sg13g2_buf_4``, every output drives 10 fF, and cells and nets are
derated by 5% early and late.

.. list-table:: Port budgets (ns, maximum with a minimum of 0)
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``cin_*``
     - ``clk``
     - 3.9
     -
   * - ``out_*``
     - ``clk``
     -
     - 4.3
   * - ``reg_*``
     - ``mclk``
     - 9.0
     - 9.0
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 15.0
     - 15.0
   * - ``scan_in*``, ``scan_out*`` (top)
     - ``clk``
     - 3.0
     - 3.0
   * - every partition port
     - ``clk``
     - 4.0
     - 4.0

The TAP budget gives the board's JTAG chain and pads 30% of the ``tck`` period
each way. The partition budget comes from the top, which launches every
partition input from a flop and captures every output in a flop, up to about
1.5 mm away for the broadcast. That side takes clock-to-output or setup plus
buffered wire, about 2 ns at the slow corner, so each side gets 4.0 ns and the
partition keeps 4.7 ns for its first and last stage.

``test_mode`` and ``scan_en`` are held at 0 in ``func`` and ``mbist`` and at 1
in ``shift``, where every reset is also held released. Crossings between
``clk`` and ``mclk`` and between ``clk`` and ``tck`` are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``. No path runs between ``mclk`` and ``tck``. Each reset
port is bounded by one period of its own clock in the same way. There are no
clock groups and no full false paths.

Partition size
--------------

The outline was set from the first scan-inserted synthesis at 4 taps, plus 20%
for the clock tree, hold and repair, at 53% utilization (cells and macros over
the core) and an aspect of 1.5:1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after scan, without buffers
     - 471,664 um2
   * - plus 20%
     - 565,997 um2
   * - macros
     - 323,212 um2
   * - core area at 53%
     - 1,677,753 um2
   * - core (280 rows, 3308 sites)
     - 1587.84 x 1058.40 um
   * - die (4.80 um and 3.78 um margins)
     - 1597.44 x 1065.96 um

The bank row needs 3 x 419.95 um plus two 40 um gaps, 1339.85 um, which
leaves 124 um on either side. The corner turn (685.49 um) leaves 411 um of
south edge on each side for the pins.

Top size
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width: 2 x 28.80 margin + 2 x 1597.44 partitions + 60.00 channel
     - 3312.48 um
   * - height: 2 x 37.80 margin + 2 x 1065.96 partitions + 400.68 spine
     - 2608.20 um

The spine holds every top-level cell. It was first sized at 332.64 um (88
rows) across 3255 um, to hold the first scan-inserted top synthesis
(476,712 um2) plus 20% at 53%. At that size the finished top placement filled
the spine to 60% on average and the coefficient store to 85 to 100%, and
detailed routing did not converge there (``runs/top-16.rst``). The spine is
now 400.68 um (106 rows), which brings the average to about 49%
(``runs/top-17.rst``), and the 261 west pins at 0.84 um take 219 um of it. The channels between
the western and eastern partitions are 60 um wide, the limit, and hold only
buffers and TopMetal1 straps. The southern channel carries the 134
register-port, TAP and test nets to the spine. Its TopMetal1 straps (4 um at a
20 um pitch for each supply) drop vias to the Metal1 rails in every row. Full
width, those vias took about 40% of the channel's Metal2 and Metal4 tracks,
so a 48 um channel carried only about 80 of those nets, and the rest went
round the partitions through the margins. The vias are now two cuts wide
(``rail_via_columns``), which frees most of those tracks (``runs/top-12.rst``). The 37.8 um margins carry the
edge rails and, on the south edge, the same nets from their pins to the
channel.

What was run
------------

Every stage above has run at both levels, and ``make taps-count`` has written
``runs/taps.csv``. ``runs/runs.csv`` has the figures of each run and
``runs/*.rst`` the runs that decided something. The stage times of the runs,
on 8 threads for the partition and 4 for the top, were:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (s)
     - top (s)
   * - synthesis
     - 30
     - 15 to 24
   * - scan
     - 2
     - 2 to 3
   * - floorplan
     - 1
     - 1
   * - power grid
     - 6 to 7
     - 5 to 7
   * - global placement
     - 67 to 98
     - 193 to 301
   * - placement
     - 40 to 54
     - 40 to 49
   * - abstract, each corner
     - 3 to 5
     -

The back-end stages took, on the partition, 75 to 98 s for the clock tree,
54 to 87 s for global routing, 901 to 1358 s for detailed routing with its
antenna rounds, and 47 to 63 s for the final stage. The top's clock tree took
106 to 368 s, its global routing 186 to 893 s, its detailed routing with the
antenna rounds 1,855 to 2,385 s on 8 threads (runs top-17 and top-19 to top-21),
the ECO 541 to 1,122 s, the final stage 71 to 79 s, and the stream-out 5 to
8 s. Sign-off of the top took 35 to 45 minutes on 8 to 10 cores, most of it
in DRC, LVS and the gate-level runs.
