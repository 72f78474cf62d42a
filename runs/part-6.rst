part-6: antenna rounds after detailed routing, first whole sign-off
===================================================================

The partition was rebuilt from a clean ``build/`` with the flow of commit
45686fc and sign-off was run on every check (``signoff run
signoff/zfb_part.toml -j 6``).

Antennas
--------

In part-5 the diodes were placed after global routing only, and detailed
routing lengthened five nets into the memories' ``A_BIST_ADDR`` pins past the
Metal3 rule. The routing stage now checks the routed wires, takes the fill out,
adds diodes with ``repair_antennas``, fills again and reroutes, for up to three
rounds::

   [INFO ANT-0002] Found 7 net violations.
   drt: antenna round 1 for 7 nets
   [INFO ANT-0002] Found 1 net violations.
   drt: antenna round 2 for 1 nets
   drt: 0 nets break the antenna rule after 2 rounds

Sign-off's ``antenna`` check passed. Detailed routing with both rounds took
901 s on 8 threads and ended with 0 router violations.

Sign-off
--------

``drc`` and ``lvs`` ran for the first time and passed (the memories are the
kit's black boxes). Setup +0.730 ns and hold +0.014 ns in every mode and
corner, 40.0 mW, and the IR drop within the partition's 0.5%. The misses:

=============  ===================================================================
Check          Result
=============  ===================================================================
electrical     8 outputs over 300 fF at slow (worst ``u_gain.product_bin[4]``
               346.7 fF), ``u_turn`` ``A_BIST_MEN`` slew 0.672 ns against 0.595 ns
rtl            504 of 2727 registers and ``u_turn`` ``A_MEN`` not paired with the RTL
gatesim        run ``idle`` fails from every random start
bench          run ``framing`` failed on a bench that was being extended
=============  ===================================================================

``u_gain.product_bin[4]`` drives two loads 1.1 mm away on one unbuffered wire,
305 fF of it extracted. Global routing's estimate was below the 20% margin of
that run, so the repair did not see it. Run part-7 buffers long wires.
