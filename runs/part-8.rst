part-8: flops kept by name through synthesis
============================================

Sign-off's ``rtl`` check had failed on every routed partition: 504 of 2727
registers and the corner turn's ``A_MEN`` were not paired with the RTL, while
``equiv`` from the synthesised to the final netlist passed. Synthesis was the
cause, in two ways, and neither changed the function:

* ``read_slang`` turns unpacked arrays and the twiddle tables into memories,
  and Yosys's memory passes reshaped them (``Widening base width of memory
  u_fft.g_stage[4].g_last.u_stage.delay_im ... by factor 8``), so their flops
  came out under new names.
* Equal registers were merged across names, for example
  ``u_turn.write_en_pipe[0]`` into ``u_turn.block_ok``, so the check reported
  ``write_en`` and ``A_MEN`` as different.

A bounded comparison of the RTL and the old netlist from reset, over 40 cycles
on the 98 signals concerned, found no difference. ``flow/synth.tcl`` now maps
arrays to flops before the memory passes and holds every flop apart with
``keep`` until generic synthesis is done. Each half alone still failed:

=============================  ========================================
Netlist                        ``rtl``
=============================  ========================================
original synthesis             504 of 2727 registers differ, and A_MEN
arrays mapped only             241 of 3126 differ
flops held apart only          217 of 2831 differ
both                           passes; 619 of 10497 points by random cycles
=============================  ========================================

The partition went from 41,987 to 41,973 cells and 3,229 to 3,196 registers.
The whole flow was then run again from synthesis, and sign-off of every check
(``signoff run signoff/zfb_part.toml -j 6 --record``) passed 26 checks:
setup +0.419 ns and hold +0.020 ns in every mode and corner, 39.9 mW, IR drop
0.087%, 0 DRC and LVS errors, coverage 100% of lines and branches, mutants
86.7% and 70%. It failed ``gatesim``, whose ``idle`` run read random store
contents from every random start. That was the bench: it did not clear its
store models at power-on, and from a start with the reset synchronizer's
output low no reset edge reached the flops behind closed clock gates. The
bench now raises every reset before asserting it and clears its models.

At the top, the same change split the windows' merged selector registers,
which had put one flop on two gated clocks 1.1 ns apart (``runs/top-4.rst``).
