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
session for each corner. Metal1 to Metal5 are obstructed over the whole
partition, except for a window in Metal2 around each pin.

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
of their layers, as the partition's TopMetal1 pins do. Neither LEF has antenna
data.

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

The model check (``flow/handoff/model_check.tcl``, one ``sta`` session for each
corner) reads the model as the only cell of a wrapper with the block's ports,
puts the same constraints on the wrapper, and times the worst setup and hold
path from each input and to each output. Each input's slack must be within
0.002 ns of the block's own in ``model_CORNER_derates.csv``. The three resets
are left out: their limits (``set_max_delay -ignore_clock_latency``) have no
Liberty form, and the model's arcs count the clock tree, which the limits
leave out. The outputs are listed and printed, not judged. On the release-1.1
top (run model-test) every input was within 0.0001 ns at all three corners,
and the clock-to-output arcs lay later than the block's paths by up to
0.040 ns at slow, 0.023 ns at typical and 0.013 ns at fast (``out_data[126]``
each time): pessimistic for the chip's setup and optimistic for its hold by
that much. The cause was not found.

The model therefore describes functional and BIST operation. ``test_mode`` and
``scan_en`` are held low and have no arcs, and nothing in the model times
scan shift. ``VDD`` and ``VSS`` appear as plain input pins without
``pg_pin`` groups, as in the partition views, and the models carry no power
data.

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
the derates added.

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
