part-5: first routed partition and sign-off
===========================================

The placed partition was taken through the clock tree, global and detailed
routing, fill and stream-out with ``make -f Makefile -f flow/back_end.mk
gds-part``, and sign-off was run with ``--only layout,timing,logic``.

Memory clocks
-------------

The memory clock pins were taken off ``clk`` before the tree and hung back on
an earlier branch through one ``sg13g2_buf_4`` per macro. The first choice of
branch guessed the buffer's delay and left the macros 0.75 to 0.96 ns early.
The flow now measures the delay from the branch to the macro pin and picks the
branch again, which gave these leads after extraction (slow corner, late):

=================================  ========  ========  =======
Macro                              Macro ns  Flops ns  Lead ns
=================================  ========  ========  =======
``u_history.g_bank[0]``            1.130     1.852     0.722
``u_history.g_bank[1]``            1.140     1.852     0.712
``u_history.g_bank[2]``            1.243     1.853     0.610
``u_turn``                         1.136     1.812     0.676
=================================  ========  ========  =======

The tree and hold repair added 45 hold buffers after the tree and 6 at global
route.

Global route
------------

With only the tree's repair, setup read -0.25 ns at global route::

   grt: slow setup wns -0.248 tns -1.683

The global route stage now repairs setup and hold on the routed wires inside
an incremental route. Two cells were sized up and 7 buffers added, with no
overflow before or after.

==========  =========  =========  ========  ========
Stage       Setup WNS  Setup TNS  Hold WNS  Overflow
==========  =========  =========  ========  ========
cts         -0.042     -0.123     +0.020    not run
grt before  -0.248     -1.683     +0.015    0
grt after   +0.009     0.000      +0.040    0
final       +0.203     0.000      +0.028    0
==========  =========  =========  ========  ========

Slack is at the slow corner for setup and the worse corner for hold. Final
timing is after extraction with the kit's RC rules. Detailed routing took
952 s on 8 threads and ended with 0 router violations.

Sign-off
--------

Setup and hold pass in every mode and corner. Sign-off reads a setup slack of
+0.699 ns and a hold slack of +0.014 ns, and 40.0 mW of power::

   SIGNOFF FAIL zfb_part (not signed off): 17 passed; failed: rtl, antenna, electrical

These checks failed:

* ``antenna``: 5 nets into the memories' ``A_BIST_ADDR`` pins on Metal3,
  ratio up to 411 against 200. Diodes were added after global route only.
* ``electrical``: 9 outputs over 300 fF at slow (worst 360.8 fF on
  ``u_gain.product_bin[4]``) and ``u_turn`` ``A_BIST_MEN`` slew 0.78 ns
  against 0.595 ns. Repair ran on estimated, not extracted, parasitics.
* ``rtl``: 504 of 2727 registers and the turn memory's ``A_MEN`` differ from
  the RTL. ``equiv`` passes, so the difference is already in the synthesis
  netlist.

The decks (drc, lvs), the function and project groups and ``ir`` were not run
in this pass.
