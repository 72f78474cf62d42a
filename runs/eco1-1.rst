eco1-1: ECO 1 on release 1.3's top, to sign-off
================================================

Run eco1-1 takes ECO 1 (``LOCK_LIMIT``, ``eco/eco1.patch``) through every
ECO stage on the databases of run release-1.3b, signs the ECO'd top off with
``signoff/zfb_top_eco1.toml`` and runs the project's own checks on its
netlists. With release 1.3's partition, this is release 1.4.

Where it ran
------------

A checkout of the repository whose ``build/`` is a copy of run release-1.3b's
(commit e5279bb, ``runs/release-1.3b.rst``), so that the ECO starts from the
routed top that release 1.3 signs off, byte for byte the one that ``make
signoff`` rebuilds. The ECO's stages ran with ``make eco1-gds -o final-top
-o gds-part``: the commits of this run change ``flow/eco.tcl`` and
``flow/antenna_fix.tcl``, which the released top's own stages hash, but
only behind ``ECO_HOLD``, which those stages do not set, so the copied
release stages were not run again. Sign-off and the own checks then ran as
``SIGNOFF_FROM=eco1 make signoff`` runs them.

Attempts
--------

The run took four attempts at the ECO's stages, each stopped on a cause
found in its logs and fixed before the next. The figures of each are from
its own logs.

1. The apply stage failed in detailed placement (``DPL-0036``): it had
   locked the released cells before it took the fillers out, so no room was
   left for the new cells. The fillers now go first.
2. The apply stage ran (2,311 s), but sign-off's frozen check could not read
   its database: the plan had given its 23 inverters' cells and output nets
   the same names (``eco1_inv_0`` and so on), which a Verilog netlist cannot
   hold. New names now avoid every cell and net name, and the plan's check
   stops on such a name; run on the first plan, it fails with ``23 problems:
   eco1_inv_0 names both a cell and a net; ...``.
3. Apply (2,334 s) and the first round (851 s) kept every released cell
   where it was (sign-off's frozen check on the apply database: placement,
   clock tree and logic within the except list, 0 moved and 0 resized). The
   second round started at -3.173 ns slow setup, on ``u_coef_store.word[4]``
   to ``answer_data[15]``, and then stopped in repair on ``RSZ-0074``. The
   new read cone had hung seven new loads on the released ``sg13g2_nor4_1``
   ``_20307_``, which had driven one, and the rounds could neither resize
   held cells nor rebuffer (``RSZ-0075`` on every net of the path). The
   plan now buffers the new loads of such nets, and repair may upsize a held
   cell where it fits in place.
4. The plan adds 385 cells (45 of them load buffers) and removes 277; the
   stages then ran to GDS as below.
