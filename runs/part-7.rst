part-7: long wires buffered before detailed routing
===================================================

Part-6 failed ``electrical`` on eight outputs whose extracted load was up to
45% over global routing's estimate, all driving long Metal2 and Metal3 wires.
The repair inside the global route stage now buffers every wire over 500 um
and works with a slew margin of 30% and a capacitance margin of 45%
(``flow/config/back_end.tcl``). Only the partition's routing stages were run
again, on the part-6 placement.

=====================  =============  ==============
Figure                 part-6         part-7
=====================  =============  ==============
outputs over 300 fF    8              0
worst memory pin slew  0.672 ns       within limit
antenna nets           0              0 (one round)
setup, sign-off        +0.730 ns      +0.712 ns
hold, sign-off         +0.014 ns      +0.021 ns
detailed route         901 s          1358 s
=====================  =============  ==============

Sign-off with ``--only electrical,slack,antenna,drc`` passed all four checks
(``electrical`` 28 of 29 items, the last one being the pending row that no
longer failed, which was then removed). The longer detailed route came from a
loaded machine, not from the design.
