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
4        2,714 nets routed again; iteration 0 passed 90% with         stopped
         417,910 markers
=======  ===========================================================  ==========================

Attempt 4's repair, from its log: 2 clock nets split with 4 buffers, 194
long-wire buffers on 192 nets, 7 cells upsized for setup, 25 hold buffers,
and 506 instances new, moved or resized.

The cause was found after this table: the stage extracted the wires in the same
session that routed them again. Extraction rewrites the wires it reads (in run top-17's routed
database, its 61,404 patch rectangles were gone afterwards and the paths were
reordered into junctions and shorts, read with ``odb.dbWireDecoder`` before and
after ``extract_parasitics``), and the router then refused them. The stage
now extracts in a session of its own (``flow/extract.tcl``), reads the SPEF,
and takes the wires off only the nets that repair touched.

=======  ===========================================================  ==========================
Attempt  What happened                                                Change that followed
=======  ===========================================================  ==========================
5        same repair (506 instances, 1,087 nets routed again); 16     none
         markers after iteration 0, none after iteration 1; one
         antenna round for 7 nets; 0 markers and 0 antenna violations
=======  ===========================================================  ==========================

Attempt 5 used the fitted wire capacitances of ``runs/top-19.rst`` for its
repair and took about 20 minutes on 8 threads. The final stage on its
database, extracted, gave slow setup -0.245 ns (TNS -0.355 ns), fast hold
+0.041 ns, and no fanout violation. The run is an experiment on a copy of run
top-17; the project's top goes on from run top-19.

Streaming out
-------------

The first stream-out of the top failed with ``gds: 1 cells without layout,
such as zfb_part``. The partition's abstract LEF was passed by a relative path,
which the DEF reader takes from the DEF's folder, so it made a dummy macro.
``make gds-top`` now passes absolute paths for the abstract and the
partition's GDS. It ran next on run top-19 (``runs/top-19.rst``).

What was not run
----------------

Attempt 5's database was not streamed out or signed off; it served to prove
the stage, and run top-19 goes on from the fitted wire model.
