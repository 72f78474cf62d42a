Hand-off views
==============

Cassowary-ZFB goes to chip integration as two levels. The top ``zfb_top`` is a
hard block with its own LEF abstract and Liberty timing model. The partition
``zfb_part`` is placed four times inside it, and its views are the ones that the
top was built against. ``make handoff`` collects or writes the views of both
levels in ``build/handoff/``, reads each one back with the tool that consumes
it, and lists them with their checksums in ``build/handoff/MANIFEST.csv``.

Building the views
------------------

The views come from the signed-off databases and from the sign-off's own
extraction, so you run the sign-off first and then name the run that the
views belong to::

   make signoff
   make handoff HANDOFF_RUN=top-22

``make handoff`` empties ``build/handoff/`` and writes every view again. It
stops with a non-zero exit when an input is missing, when a session fails, or
when a read-back refuses a view. The manifest is written last, so a folder
without ``MANIFEST.csv`` is incomplete. The target does not read the sign-off
verdict, so you must check that ``make signoff`` passed before you hand the
views over.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF_RUN``
     - none, required
     - run name written into the manifest and the SDC headers
   * - ``HANDOFF_PART``
     - ``build/zfb_part``
     - folder of the final partition and its ``abstract/`` views
   * - ``HANDOFF_TOP``
     - ``build/zfb_top``
     - folder of the final top
   * - ``HANDOFF_SIGNOFF_PART``
     - ``build/signoff/zfb_part``
     - sign-off folder of the partition, whose ``parasitics/`` is handed off
   * - ``HANDOFF_SIGNOFF_TOP``
     - ``build/signoff/zfb_top``
     - sign-off folder of the top
   * - ``HANDOFF_OUT``
     - ``build/handoff``
     - output folder, which must lie under ``build/``
   * - ``HANDOFF_JOBS``
     - 3
     - OpenROAD and KLayout sessions run at once, one thread each
   * - ``HANDOFF_UNANNOTATED``
     - 10
     - loaded nets without parasitics that the SPEF read-back allows

To hand off a saved copy of a level, you point the variables at it and at its
sign-off folder, for example::

   make handoff HANDOFF_RUN=top-21 HANDOFF_TOP=build/top21/zfb_top \
     HANDOFF_SIGNOFF_TOP=build/top21/signoff_zfb_top \
     HANDOFF_SIGNOFF_PART=build/top21/signoff_zfb_part

On that copy of the top the whole target took 168 s to 185 s in three runs
with three jobs. Session logs are kept in ``build/handoff/logs/``.

Files
-----

Each level has a folder of its own with the same set of files.

.. list-table::
   :header-rows: 1

   * - file
     - ``zfb_part/``
     - ``zfb_top/``
   * - ``LEVEL.gds``
     - final layout, copied
     - final layout with the four partition layouts merged, copied
   * - ``LEVEL.lef``
     - partition abstract of the ``abstract-part`` target, copied
     - ``write_abstract_lef`` of the final database, with pin windows
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - partition timing views of the ``abstract-part`` target, copied
     - ``write_timing_model``, one session for each corner
   * - ``LEVEL.v``
     - final netlist, copied
     - final netlist, copied, with ``zfb_part`` as four leaf instances
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - sign-off extraction of each corner, copied
     - sign-off extraction of each corner, the top's own wires, copied
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - sign-off constraints of each mode, resolved
     - sign-off constraints of each mode, resolved

The corners are those of the kit's cell libraries (slow 1.08 V 125 C, typical
1.2 V 25 C, fast 1.32 V -40 C). The netlists carry no supply pins.

How the views are made
----------------------

Layouts and netlists are copies of the final stage. The SPEF files are the
sign-off's own extraction, one file for each corner, taken from
``parasitics/`` in the sign-off folder (``slow_1p08V_125C.spef``,
``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef``). You read each file at its
own corner. Sign-off extracts its copy of the database in ``layout/final.odb``,
so the copy step compares that file byte for byte with the level's
``6_final.odb`` and stops when they differ. A sign-off folder left from another
run is therefore refused.

On the top-21 database the three files of a level differ only in their
``*C_UNIT`` line (1.12 pF at slow, 1 pF at typical, 0.88 pF at fast), and
``*R_UNIT`` is 1 ohm in all three. The corners therefore scale the wire
capacitance and leave the resistance as extracted. The body of the typical file
equals the flow's own ``6_final.spef``, which is not handed off.

The partition LEF and Liberty are the files in ``build/zfb_part/abstract/``.
They were written from the routed partition by ``flow/abstract.tcl``, one
session for each corner. Each Liberty view is timed on the flow's extraction
with its capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast),
and its setup and hold arcs and output pins are treated as those of the top
model below, with the same script (``flow/handoff/derates.tcl``). Metal1 to
Metal5 are obstructed over the whole partition, except for a window in Metal2
around each pin.

The top LEF comes from ``write_abstract_lef -bloat_occupied_layers`` on the
final top database (``flow/handoff/lef.tcl``), which obstructs every layer
from Metal1 to TopMetal2 over the whole block. The script then rewrites the
obstruction of each layer that carries signal pins, as the partition abstract
does for Metal2. Each signal pin gets a window on its own layer, which is the
pin widened along the edge by the spacing that the technology LEF gives for the
pin's width and depth (0.21 um on Metal2 and Metal3 for the 0.3 um by 1 um
pins). The window runs from the block edge to the pin's inner end, and the rest
of the layer stays obstructed.

.. list-table::
   :header-rows: 1

   * - layer
     - signal pins
     - window
   * - Metal2
     - 134 on the south edge, 0.96 um pitch
     - 0.72 um wide, 1 um deep
   * - Metal3
     - 261 on the west edge and 180 on the east edge, 0.84 um pitch
     - 0.72 um wide, 1 um deep
   * - Metal1, Metal4, Metal5, TopMetal1, TopMetal2
     - none
     - none, obstructed over the whole block

Between two neighbouring windows the obstruction is left as a strip 0.24 um
wide on Metal2 and 0.12 um wide on Metal3. The supply pins are the edge ends of
the top's TopMetal1 and TopMetal2 straps, and they keep the written obstruction
of their layers, as the partition's TopMetal1 pins do. Both LEFs carry antenna
figures on their signal pins ("Antenna figures" below).

The top Liberty comes from ``write_timing_model`` (``flow/handoff/model.tcl``).
Each corner is written in its own session, because with several corners
loaded the faster models get the slow corner's delays. The session reads the
routed top, the hand-off SPEF and the partition's Liberty view of that
corner, with the partitions as macros. It then reads the hand-off func
constraints without their ``set_driving_cell`` lines. ``write_timing_model`` would otherwise add the
driving cell of every input, the clock ports included, to each arc from that
input (about 0.12 ns at the slow corner), and the chip adds its own drivers.
Each input and output delay is set to 0 ns at its clock's port, without its
reference pin, so that the session's constraints name only ports and clocks.

``write_timing_model`` leaves out the derates of the constraints (early 0.95,
late 1.05): on the release-1.1 top, the fast model came out byte for byte the
same with and without them, and with and without the port delays. A setup or
hold arc of the model is then the block's check without the derates on its
clock tree and on its paths from the port, which the chip cannot put back,
since it derates only the delays it sees. On the release-1.1 top that made the
hold arcs 0.055 to 0.105 ns and the setup arcs up to 0.113 ns too easy at fast,
and up to 0.244 ns (hold) and 0.293 ns (setup) at slow (run model-test of
``make handoff`` on that build, ``model_CORNER.out``). The session therefore
times each input's worst setup and hold path twice, with the derates and
without, from an input delay of 0 ns, and adds the difference of the slack to
the input's arcs of that check. Each input has arcs to one clock, and an arc
without a timed path, or against another clock than the timed path's, stops
the target. The model as written is kept as
``logs/zfb_top/model_CORNER_raw.lib``, the timed slacks and differences as
``logs/zfb_top/model_CORNER_derates.csv``. The clock-to-output arcs are delays,
which the chip derates as it does any cell's, and nothing is added to them.

``write_timing_model`` also gives each output pin a capacitance, that of the
block's own net at the port (6.8 fF on ``out_data[126]`` at slow). The pin's
clock-to-output tables already count that net, since their index is the load
outside the port. OpenSTA adds a driving pin's own capacitance to the load
that its arcs see, so each arc was read at the external load plus the pin's
capacitance. The model check read ``out_data[126]`` at 16.8 fF instead of
10 fF, which made its arc 0.038 ns late at slow before the derate. The session
therefore writes every output pin without capacitance. At the external load
the written tables give the block's own arrival without derates within
0.0004 ns for every output at all three corners, the earlier of the rise and
fall arcs for the minimum path and the later for the maximum path. One
``rising_edge`` arc for each output thus serves both checks, and no separate
minimum and maximum libraries are written.

The model check (``flow/handoff/model_check.tcl``, one ``sta`` session for each
corner) reads the model as the only cell of a wrapper with the block's ports,
puts the same constraints on the wrapper, and times the worst setup and hold
path from each input and to each output. Each port's slack, for inputs and
outputs alike, must be within 0.002 ns of the block's own in
``model_CORNER_derates.csv``. The three resets are left out: their limits
(``set_max_delay -ignore_clock_latency``) have no Liberty form, and the model's
arcs count the clock tree, which the limits leave out.

The models of run model-load, written from the release-1.2 top databases with
the release-1.2 partition views, passed the check at every corner with these
largest differences (model slack less block slack, in ns):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - slow
     - -0.0001
     - -0.0001
     - -0.0004 (``out_data[121]``)
     - +0.0003 (``out_data[121]``)
   * - typical
     - -0.0001
     - +0.0001
     - -0.0003 (``out_data[79]``)
     - +0.0004 (``out_data[67]``)
   * - fast
     - -0.0001
     - +0.0001
     - -0.0003 (``reg_rdata[28]``)
     - +0.0003 (``out_data[121]``)

In release 1.3's ``make handoff`` the check passed at every corner, with
every input within 0.0001 ns and every output within 0.0006 ns of the
block's slack (``runs/release-1.3.rst``).

The release-1.2 hand-off models, whose output pins keep their capacitance,
fail the same check. Their clock-to-output arcs lie later than the block's
paths by up to 0.040 ns at slow and 0.013 ns at fast (``out_data[126]``), which
is pessimistic for the chip's setup and optimistic for its hold by that much.

The model therefore describes functional and BIST operation. ``test_mode`` and
``scan_en`` are held low and have no arcs, and nothing in the model times
scan shift. ``VDD`` and ``VSS`` appear as plain input pins without
``pg_pin`` groups, as in the partition views, and the models carry no power
data.

Antenna figures
---------------

Both LEF abstracts carry antenna figures on every signal pin, so that the
chip's router sees the gates behind the block's inputs and the drivers behind
its outputs. ``write_abstract_lef`` writes none, and
``flow/antenna/pin_figures.tcl`` adds them to the written LEF from the routed
database that the LEF abstracts. ``flow/abstract.tcl`` calls it in its slow
session for the partition and ``flow/handoff/lef.tcl`` for the top, each after
the obstructions are rewritten. The statements follow the pin's ``USE`` line,
in the order of the kit's cell and memory LEFs:

.. code-block:: text

     PIN scan_in[3]
       DIRECTION INPUT ;
       USE SIGNAL ;
       ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
       ANTENNAPARTIALMETALAREA 2.1248 LAYER Metal2 ;
       ANTENNAPARTIALMETALAREA 0.8260 LAYER Metal3 ;
       ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
       ANTENNAPARTIALCUTAREA 0.0722 LAYER Via2 ;
       ANTENNAMODEL OXIDE1 ;
         ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
       PORT

Each figure is taken from the level's own net at the pin, in square microns.

.. list-table::
   :header-rows: 1

   * - statement
     - how it is obtained
   * - ``ANTENNAGATEAREA``
     - sum of the ``OXIDE1`` gate areas that the kit's cell and memory LEFs,
       and at the top the partition abstract, give for the instance pins on
       the net; left out when the net reaches no gate
   * - ``ANTENNADIFFAREA``
     - sum of the diffusion areas of the instance pins on the net, which are
       the driver's output and any ``sg13g2_antennanp`` diode
   * - ``LAYER`` of both
     - the lowest metal that, with every layer below it, joins the pin to a
       gate (or a diffusion), or the layer that a memory's or partition's own
       LEF gives for its gate where that is higher
   * - ``ANTENNAPARTIALMETALAREA``
     - for each metal, the merged area of the net's routed segments and via
       pads and of the pin's own shape, plus the partial metal areas that a
       memory or partition LEF gives for its pin on the net
   * - ``ANTENNAPARTIALCUTAREA``
     - for each via layer, the cuts of the net's routed vias, plus the partial
       cut areas of a memory or partition pin on the net

Clock and scan pins are treated like any other signal pin. The script stops
the session, and leaves the LEF as it was, when a LEF pin has no port in the
database, when a port has no net, when an instance pin on the net has neither
a gate nor a diffusion area in the LEFs it was given, when a net with instance
pins has no routed wire, when the wire does not reach one of them, or when the
LEF already holds antenna statements. A port with no instance pin at all gets
only the metal area of its own shape. At the top these are the 16 unused
inputs ``reg_wdata[16]`` to ``reg_wdata[31]``.

At the top a partition pin counts with the figures of the partition abstract
that the top reads (``block_lefs`` in ``flow/config/zfb_top.tcl``), so you must
write that abstract with its figures first. On the release-1.2 top no port's
net reaches a partition pin, since every port is buffered, so none of the top's
figures includes a partition's.

OpenROAD reads both LEFs without a warning, and the gate and diffusion areas
that ``odb`` holds for each signal pin after ``read_lef`` equal the written
ones. Its ``check_antennas`` uses the gate area of a macro pin but not the
partial metal and cut areas. On the release-1.2 partition its ratios at the
memory pins equal the partition's own wires over the memory's gate area. The
partial areas serve a router that reads them. Whether ``check_antennas`` uses
a macro pin's diffusion area was not checked.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Run release-1.2-antenna ran ``flow/abstract.tcl`` (slow corner,
``ABSTRACT_FROM=6_final``) and ``flow/handoff/lef.tcl`` on copies of the
release-1.2 ``6_final.odb`` of both levels.

.. list-table::
   :header-rows: 1

   * - level
     - signal pins
     - with gate area
     - with diffusion area
     - time
   * - ``zfb_part``
     - 312
     - 258
     - 54
     - below 1 s of a 34 s to 55 s session
   * - ``zfb_top``
     - 575
     - 322
     - 243, of which 6 also have a gate area
     - 6 s for the whole session

Two partition pins were worked by hand from the routed wires of
``6_final.odb``. Each net leaves its pin on Metal2, crosses on Metal3 and comes
down on Metal2 to a Via1 on the cell's pin, so each gate or diffusion is joined
at Metal3. A wire is 0.2 um wide, a Via1 or Via2 cut is 0.19 um square, and a
via pad overhangs its wire by 0.045 um at the end and 0.005 um at the sides.
The Metal2 area of ``scan_in[3]`` is the pin (0.300), the first wire less its
overlap with the pin (0.828), the second wire (0.964) and the pad overhangs
(0.0328), which is 2.1248.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scan_in[3]``, input
     - ``scan_out[3]``, output
   * - instance pin on the net
     - ``hold10600/A`` (``sg13g2_dlygate4sd3_1``)
     - ``output6948/X`` (``sg13g2_buf_1``)
   * - route from the pin
     - Metal2 4.30 um, Metal3 4.04 um, Metal2 4.82 um
     - Metal2 4.72 um, Metal3 9.32 um, Metal2 3.14 um
   * - Metal1, one Via1 pad
     - 0.0609
     - 0.0609
   * - Metal2
     - 2.1248
     - 1.8728
   * - Metal3, the wire and two pad overhangs
     - 0.8260
     - 1.8820
   * - Via1, Via2
     - 0.0361, 0.0722
     - 0.0361, 0.0722
   * - gate area
     - 0.1092 on Metal3
     - none
   * - diffusion area
     - none
     - 0.7086 on Metal3

With the new partition abstract the router sees the gate behind each partition
input. ``check_antennas`` was run on the release-1.2 top's ``6_final.def``,
read after the kit's LEFs and the partition abstract, with each abstract in
turn. The net ``net21723`` runs from ``wire21729`` to ``u_part2/scan_in[3]``
and ``mouth_3119156/A``.

.. list-table::
   :header-rows: 1

   * - partition abstract
     - reading at ``u_part2/scan_in[3]``
     - whole top
   * - release 1.2, without figures
     - none. The net's only reading is at ``mouth_3119156/A``, 96.96 on
       Metal3
     - no violation
   * - with figures
     - 368.91 on Metal3, cumulative 373.82 against 200
     - one violation, on ``net21723``

The script was also given a copy of the release-1.2 partition abstract with
pin ``scan_in[3]`` renamed ``scan_in[9]``. It stopped with
``pin_figures: LEF pin scan_in[9] has no port in zfb_part``. Given a cell LEF
without gate areas, it stopped at the first input pin, ``bc_bin[0]``, because
``hold10598/A`` had neither a gate nor a diffusion area.

Constraints
-----------

The sign-off constraints in ``constraints/`` read their mode from
``::sdc_mode`` and source the sign-off helper ``/opt/signoff/sdc.tcl``, which
places each port budget at the mean clock arrival of the built tree. The chip
team has neither, so ``flow/handoff/sdc.tcl`` reads the routed level and the
slow, typical and fast views in one OpenROAD session, with the hand-off SPEF of
each corner read at that corner. It reads the sign-off constraints with the
mode set and with ``test_mode`` and ``scan_en`` held as sign-off holds them,
and writes them back with ``write_sdc``. The
hand-off SDC sources nothing and uses no variables.

Compared with the sign-off constraints, the hand-off SDC has these differences:

* Every value is a number, and every command names its ports, pins and clocks.
  Port budgets are written port by port, each with ``-add_delay``.
* Each clock has an explicit ``set_propagated_clock``. At sign-off the helper
  propagates the clocks when it measures their arrival.
* Each port budget counts from the clock pin of one register (its
  ``-reference_pin``). Sign-off picks the register nearest the mean arrival in
  each corner's own session, so it can name a different register at each
  corner. The hand-off SDC names one register for each clock, the one nearest
  the mean at all three corners together. On the top-21 database those
  registers were within 3.0 ps of the mean arrival at every corner. The SDC
  session prints this offset for each clock and corner.
* Pin names are those of the final database, such as
  ``g_window[1].u_sequencer.enable_request$_DFFE_PN0P_/CLK``. They match the
  escaped names of the hand-off netlist in OpenROAD.
* The SDC begins with a comment that names the script, the run, the source
  constraints and the database they were resolved on.

Manifest
--------

``MANIFEST.csv`` has one row for each view. The logs and the read-back
records are not listed.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``file``
     - path below the hand-off folder
   * - ``bytes``, ``sha256``
     - size and SHA-256 checksum
   * - ``made_by``
     - ``cp`` for a copy, or the script that wrote the view
   * - ``from``
     - the copied file, or the level folder that the script read
   * - ``run``
     - ``HANDOFF_RUN``
   * - ``commit``
     - ``git rev-parse HEAD`` of the work tree
   * - ``tree``
     - ``clean``, or ``dirty`` with the number of changed and untracked paths

You can compare the checksums with the output of ``sha256sum`` on the received
files.

Read-back checks
----------------

KLayout reads each level's layout once (``flow/handoff/read_gds.py``). The
other views are read once for each level and mode in a fresh OpenROAD session
(``flow/handoff/read_back.tcl``) that does not source the sign-off helper. It
reads only the hand-off views, the kit's technology, cell and SRAM views and,
at the top, the hand-off partition views. Any warning or error while a file is
read stops it.

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - GDS
     - KLayout reads it, the only top cell is the level, the outline equals the
       LEF size, and every master of the netlist has a drawn cell
   * - LEF
     - ``read_lef`` after the kit's LEF, a block of the level's name with
       ``VDD`` and ``VSS`` pins. Every signal pin touches the block edge and
       lies in a window free of obstruction on its layer, the pin widened along
       the edge by the technology LEF's spacing for its width and depth. No
       window overlaps another pin's shape, and on each layer with signal pins
       the obstruction covers everything outside the windows
   * - Liberty
     - ``read_liberty`` at each corner, one cell of the level's name with the
       LEF's signal pins, the corner's voltage and temperature, and clock tree
       delays that fall from slow to typical to fast
   * - netlist
     - ``read_verilog`` and ``link_design``, ports equal to the LEF's signal
       pins, a Liberty cell for every master, four ``zfb_part`` blocks at the
       top and only SRAMs in the partition
   * - SPEF
     - ``*DESIGN`` is the level, ``read_spef`` of each file at its own corner
       on the linked netlist, at most ``HANDOFF_UNANNOTATED`` loaded nets
       without parasitics at each corner, and a total wire capacitance of the
       first 100 nets with wires (in name order) that falls from slow to
       typical to fast
   * - SDC
     - no ``source``, ``read_sdc`` or ``include``, ``read_sdc`` on the linked
       and annotated netlist, every clock propagated, a clean ``check_setup``,
       and the worst setup and hold slack of each corner within 1 ps of the
       sign-off constraints on the same database

The last SDC check shows only that the written SDC times this database as the
sign-off constraints do in a three-corner session. It does not repeat sign-off.
On top-21 these slacks were within 2.1 ps of the sign-off figures of the same
mode and corner. The largest difference is at the top's fast corner, where the
reference register of ``clk`` sits 1.9 ps from the mean arrival.

Pin access trial
----------------

``flow/handoff/route.tcl`` checks each level's hand-off LEF with the OpenROAD
router. It places the block in an empty die with a margin of 40.32 um on every
side, and gives every signal pin a net from a die pin on the nearest die edge,
five tracks along it. It then runs ``global_route`` and ``detailed_route`` on
Metal2 to Metal5. The trial passes when the router reports no violation and
every net has a wire that overlaps or abuts both its die pin and its block
pin. It takes about 13 s for the top and 5 s for the partition.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - violations
     - wires overlapping the block pin
     - wires meeting the block pin at the edge
   * - ``zfb_top``
     - 575
     - 0
     - 180
     - 395
   * - ``zfb_part``
     - 312
     - 0
     - 0
     - 312

The same trial also passes, with no violation, on the top LEF as
``write_abstract_lef -bloat_occupied_layers`` writes it, with every layer
obstructed over the pins. The trial therefore shows that OpenROAD reaches the
pins, and not that its router needs the windows. The windows are there for a
router that honours an obstruction over a pin. A pin moved 3 um into the block
is not reached (DRT-0073).

What is not checked
-------------------

The read-back and the trial do not check the following:

* design rules, LVS and antennas of the layouts, which sign-off judges on its
  own copies;
* pin access by a router other than OpenROAD, or from a layer other than the
  pin's own, since every other layer is obstructed over the pins;
* how a chip connects to the supply pins, which lie under the obstruction of
  their layers;
* that the partition views match the partition master stored in the top
  database, other than by their pin names;
* the extraction itself, and corner resistance, which the three SPEF files
  leave as extracted;
* whether sign-off passed, which the target does not read;
* any tool other than OpenROAD and KLayout.

Fault cases
-----------

``make handoff-fault`` damages copies of the partition views and the top model of an existing
``build/handoff/`` and runs the check that must refuse each one. Each must be
refused with its own message. On top-21 the ten cases took 45 s to 50 s. The
eleventh case gives the model check the top's fast model as written, without
the derates added, and the twelfth the fast model with the rise arc of
``out_data[126]`` made 0.005 ns late.

.. list-table::
   :header-rows: 1

   * - damaged input
     - refused by
   * - ``zfb_part.gds`` cut after 1 MB
     - KLayout's read error
   * - ``zfb_part_func.sdc`` with ``rst_n`` written as ``rst_x``
     - three STA-0366 warnings while it is read
   * - ``zfb_part_fast.lib`` with three times its clock tree delay
     - the corner order of the clock tree delays
   * - ``zfb_part_fast.spef`` empty
     - the empty file
   * - ``zfb_part_fast.spef`` replaced by the slow file
     - the corner order of the wire capacitance
   * - sign-off folder whose ``layout/final.odb`` is the top's database
     - the byte comparison in the copy step
   * - ``zfb_part.lef`` with Metal2 obstructed over the whole block
     - the LEF read-back, a pin window under obstruction
   * - ``zfb_part.lef`` with pin ``clk`` widened 300 um to the west
     - the LEF read-back, a window that reaches other pins
   * - ``zfb_part.lef`` without the Metal2 obstruction above the pin strip
     - the LEF read-back, Metal2 open outside the windows
   * - ``zfb_part.lef`` with pin ``clk`` 3 um inside the block
     - the LEF read-back, a pin off the edge, and the pin access trial,
       DRT-0073 (no access point)
   * - ``zfb_top_fast.lib`` as ``write_timing_model`` wrote it
     - the model check, inputs up to 0.113 ns off the block's slack
   * - ``zfb_top_fast.lib`` with the ``out_data[126]`` rise arc 0.005 ns late
     - the model check, that output's hold slack 0.0041 ns off the block's
       (run model-load)
