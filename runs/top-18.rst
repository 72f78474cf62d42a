top-18: first ECO on the routed top
===================================

Run top-17 routed clean but missed setup by 0.696 ns once extracted, and six
nets broke the fanout limit (``runs/top-17.rst``). ``flow/eco.tcl`` is a stage
between detailed routing and the final database (``make eco-top``, writing
``5_3_eco.odb``). It extracts the routed wires, splits clock nets over the
fanout limit into groups of at most eight loads, runs ``repair_design`` and
``repair_timing`` (setup margin 0.1 ns, hold margin 0.04 ns) inside an
incremental global route, legalizes, takes the wires off every changed net,
and routes again with the same antenna rounds as detailed routing.

The attempts, each on a copy of run top-17's routed database:

=======  ===========================================================  ==========================
Attempt  What happened                                                Change that followed
=======  ===========================================================  ==========================
1        ``insert_buffer`` without ``-buffer_name`` crashed (signal   buffers named
         11 in ``makeNewInstName``)                                   ``eco_split_N``
2        repair reached +0.164 ns (estimated on the changed nets);    wires also taken off nets
         the router then refused 13 wires it had written itself,      whose pins changed
         short diagonal jogs at partition and die pins (DRT-1010)
3        the same DRT-1010 on nets that the ECO had not touched       wires taken off every net
                                                                      to a partition or a port
4        2,714 nets routed again; iteration 0 passed 80% with         still running
         417,910 markers
=======  ===========================================================  ==========================

Attempt 4's repair, from its log: 2 clock nets split with 4 buffers, 194
long-wire buffers on 192 nets, 7 cells upsized for setup, 25 hold buffers,
and 506 instances new, moved or resized.

The marker count of attempt 4's first iteration is far above the 30,361 of the
full route, so removing the wires of every net at the partitions' pin edges
probably leaves the router a worse start than routing those nets from their
guides. That is not yet understood.

Streaming out
-------------

The first stream-out of the top failed with ``gds: 1 cells without layout,
such as zfb_part``. The partition's abstract LEF was passed by a relative path,
which the DEF reader takes from the DEF's folder, so it made a dummy macro.
``make gds-top`` now passes absolute paths for the abstract and the
partition's GDS. It has not run since, because the top has no final database
from the ECO stage yet.

What was not run
----------------

The ECO stage has not produced a routed database, so ``make final-top`` and
everything after it (GDS, top sign-off, flat timing, workload power, IR and
the own checks on the final netlist) have not run on the top. The final
stage now reads the ECO's database (``FINAL_SOURCE``); the partition's final
stage was run again with the changed script and gave the same database,
netlist and DEF, and a SPEF that differs only in its date line.
