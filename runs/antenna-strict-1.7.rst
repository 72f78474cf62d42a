antenna-strict-1.7: the stricter antenna reading on release 1.7's layouts
=========================================================================

This run reads the final GDS of both levels of release 1.7 with the same
copy of the kit's KLayout antenna deck as run antenna-strict-1.6, in which a
driver or a diode counts only from the metal that joins it
(``runs/antenna-strict-1.6.rst`` gives the three edits and the command). The
copy was made again outside the repository by the same ``sed`` command from
the kit's ``antenna.drc``. Rule Ant.b judges every cumulative metal ratio
against 200, and Ant.d every cumulative via ratio against 20.

The GDS read are those of the flow at commit 35dcab6, built in a build
folder of its own. Run release-1.7 built the same commit from a clean
checkout (``runs/release-1.7.rst``). Both builds' final databases and
netlists are byte for byte the same, and KLayout's ``strmcmp`` finds no
difference between the two builds' GDS files at either level; the files
differ only in their time stamps.

Results
-------

.. list-table::
   :header-rows: 1

   * - GDS
     - threads, time
     - items
   * - ``zfb_part/6_final.gds``
     - 4, 8 min
     - 0 in all 31 categories
   * - ``zfb_top/6_final.gds``, with the four partitions and 16 memories
     - 4, 24 min
     - 0 in all 31 categories

Not run or not checked
----------------------

* The runs with the diodes deleted, which show that the copy reports nets
  over the limit on these layouts, were not repeated; run
  antenna-strict-1.6 made them on release 1.6's layouts (136 items at the
  partition and 806 at the top).
* The copy was not run on the hand-off GDS files themselves, but on the
  build's; ``runs/release-1.7.manifest.csv`` gives their hashes.
* Ant.e and Ant.f, the limits with a diode, never apply under the copy,
  since the diode flag is zero; a net with a diode is judged by Ant.b and
  Ant.d on the layers below the one that joins the diode.
