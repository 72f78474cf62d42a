antenna-strict-1.6: the stricter antenna reading on release 1.6's layouts
=========================================================================

Sign-off's antenna check is the router's, which counts a net's driver on
every layer once any layer joins it and leaves out a memory's own metal
behind its pin (``doc/flow.rst``, "Antenna check"). This run reads the final
GDS of both levels with a copy of the kit's KLayout deck in which a driver or
a diode counts only from the metal that joins it. The copy was made outside
the repository from the kit's ``antenna.drc`` (``rule_decks`` of the kit's
KLayout set-up), with three edits: the per-net diode flag is zero, each
layer's ratio is evaluated with the diffusion on the net by that layer, and
that ratio is zero where that diffusion is over 0.16 um2::

   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=LEVEL -rd report=antenna.lyrdb -rd threads=N

where ``D`` is the kit's ``libs.tech/klayout/tech/drc/rule_decks``. Rule
Ant.b then judges every cumulative metal ratio against 200, and Ant.d every
cumulative via ratio against 20.

The GDS read are those of the flow at commit 5ef0f05, built in a build
folder of its own. Run release-1.6 built the same commit from a clean
checkout (``runs/release-1.6.rst``), and its two GDS files have the same
shapes: a KLayout XOR of each layer, 34 at the partition and 38 at the top,
found no difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - GDS
     - threads, time
     - items
   * - ``zfb_part/6_final.gds``
     - 6, 12 min
     - 0 in all 31 categories
   * - the same GDS with its 1,045 ``sg13g2_antennanp`` instances deleted
       (852 memory diodes, 160 beside gates driven by a memory, 33 from
       ``repair_antennas``)
     - 4, 10 min
     - 136: Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2 (32 each),
       Metal3 (6) and Metal2 (2), on 32 gate polygons; worst cumulative ratio
       344.5
   * - ``zfb_top/6_final.gds``, with the four partitions and 16 memories
     - 4, 29 min
     - 0 in all 31 categories
   * - the same GDS with the top's own 1,461 ``sg13g2_antennanp`` instances
       deleted (1,367 guard diodes and 94 from ``repair_antennas``; the
       partitions' kept)
     - 4, 34 min
     - 806: Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2 (177 each),
       Metal3 (81) and Metal2 (17), on 177 gate polygons; worst cumulative
       ratio 865.8

The runs with the diodes deleted show that the copy reports nets over the
limit on these layouts, and that the diodes are what clears them.

Not run or not checked
----------------------

* The copy was not run on the hand-off GDS files themselves, but on the
  build's; ``runs/release-1.6.manifest.csv`` gives their hashes.
* Ant.e and Ant.f, the limits with a diode, never apply under the copy,
  since the diode flag is zero; a net with a diode is judged by Ant.b and
  Ant.d on the layers below the one that joins the diode.
