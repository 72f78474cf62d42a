top-4 to top-8: the top's clock tree and global route
=====================================================

These runs took the top from placement into routing for the first time, on the
abstract views of the routed partition (``make route-top``). Each row of the
table is one run of the stages from the one named.

The partitions' clock
---------------------

The routed partition's timing views give a mean insertion delay of 1.67 ns at
slow from ``clk`` to its flops (``abstract/insertion_slow.txt``). The four root
gates are taken off the clock while the tree is built, hung on the port's net
ahead of it, and buffers are added on the early side until the top's flops are
clocked as late as the partitions' flops plus the lead. The first run balanced
to a lead of zero::

   cts: top flops 4.293 ns, partition pins 1.944 ns, short by -0.681 ns
   cts: delay step 4 ahead of the gates, lead -0.002 ns

Causes and fixes
----------------

===  =========  ==================================================================  ==================================================================
Run  Stage      What the reports showed                                             Fix in the next run
===  =========  ==================================================================  ==================================================================
4    cts        setup -0.19 ns, ``rst_n`` to the selectors' resets: the flow gave   The flow gives the reset ports an arrival at the clock port, not at a
                the port an arrival at a register's clock pin, 4.1 ns into the      register (``constraints/zfb_top.sdc``).
                tree, which the one-period bound then counted
5    cts        setup -1.01 ns, window 0's ``lane_slot`` into window 1's           Synthesis keeps every RTL flop (commit e2460f3); the top's tree
                selector: synthesis had merged the windows' equal registers, so    buffers every 200 um, not 100.
                one flop served two gated clocks 1.1 ns apart. Mean flop clock
                5.3 ns at slow, 19 balancing buffers ahead of the register tree
5    grt        stopped after 17 of 50 overflow rounds, with the partition's        The top keeps 0.3, 0.25, 0.1 and 0.1 of Metal2 to Metal5 free.
                layer adjustments (0.65 and 0.5 on Metal2 and Metal3)
6    cts, grt   cts setup -0.006 ns, mean flop clock 3.65 ns. grt 0 overflow,      ``test_mode`` is not timed into the ``mclk`` and ``tck`` domains in
                41% usage, but setup -3.6 ns from ``test_mode`` through the reset   the flow, where it is free only to be buffered; sign-off holds it
                bypass into ``mclk`` flops                                          by case analysis.
7    cts        the top's flops came out early, and 40 buffers went in ahead of     The insertion point is found by tracing a flop's clock up to the
                a wire buffer that also fed the root gates, moving nothing          root gates' net; a step that moves nothing stops the stage.
8    grt        cts setup +0.198 ns, hold +0.035 ns. grt estimate: setup -12.4 ns,  Open, see below.
                hold -4.2 ns, after repair setup -3.16 ns on ``reg_addr`` paths
                that hold repair had filled with delay cells
===  =========  ==================================================================  ==================================================================

Clock nets in global routing
----------------------------

In run 8, hold repair at global route answered clock skew that only the global
router's estimate showed. With timing loaded, the router took the ``mclk`` leaf
net ``clknet_4_9_0_mclk``, from a buffer in the south channel 300 um from its
seven flops, over 5.5 mm of Metal2 and Metal3::

   Net clknet_4_9_0_mclk
    Wire capacitance: 0.943
   ... clkbuf_4_9_0_mclk/X ... 0.97 pF, 7.39 ns slew at the flop

The same net routed in 525 um in a session without the constraints, and its
placement estimate was 0.066 pF. The detour makes the capture clock of those
flops 3.9 ns late, and hold repair then put delay cells on every register-port
path into them. With ``-critical_nets_percentage 0`` the same session routed
the net in 497 um (0.079 pF), so the detour came from the router's handling of
timing-critical nets. ``flow/grt.tcl`` now routes with no critical share.

Run 8 went on into detailed routing as it stood. The router's markers fell
slowly, and the run was stopped after three iterations, since its database
carried the delay cells of the false skew::

   [INFO DRT-0199]   Number of violations = 34069.
   [INFO DRT-0199]   Number of violations = 15574.
   [INFO DRT-0199]   Number of violations = 14839.

Run 9
-----

The whole flow was run again from the partition's global route with no
critical share (partition run part-9: 0 router violations, setup +0.568 ns and
hold +0.022 ns after extraction, insertion delay 1.62 ns). The top's tree
balanced in one step, and after its repair the top read setup +0.097 ns and
hold +0.029 ns. Global routing then stopped on congestion::

   Metal2          195929        100415           51.25%             0 /  2 / 47
   Metal3          372141        211261           56.77%             1 /  0 / 49
   Total          1246981        561644           45.04%             2 /  5 / 109
   [ERROR GRT-0116] Global routing finished with congestion.

95 of the 109 overflows lie at x 28 to 108 um and y 1029 to 1087 um, in cells
of zero capacity over the south-west partition's corner, on coarse-input nets
(``cin_data[1]``, ``cin_data[4]``, ``cin_data[16]``) and their buffers. Run 8
had routed the same nets without overflow while it treated some nets as
critical. Run 8's global-route database shows why these nets leave the spine:
repair put 15 long-wire buffers (``wire18819``, ``wire20584`` and others) in
the 28.8 um west margin beside the south-west partition, down to y = 911 um,
while the coarse-input pins sit at y = 1161 um and up. The margins beside the
partitions carry only the edge rails, so the next run keeps them free of cells
with placement blockages and leaves repair the spine and channels.

Run 10
------

Hard placement blockages over the margins beside the partitions (all of the
west, east and north margins, and the south margin apart from 112 um either
side of the channel's centre) cleared the west overflows, but global routing stopped on
267 overflows, all of them at the south channel's mouth (x 1400 to 1900 um,
y 900 to 1100 um)::

   Metal2          195929         95355           48.67%             0 /  1 / 138
   Total          1246981        575991           46.19%             2 /  2 / 267

The nets with the most overflow join logic cells that global placement had put
700 um down the 48 um channel to cells in the spine, for example ``_16557_``
from ``_39508_`` at (1647, 791) to ``_39519_`` at (1643, 1105). The channels
were meant for buffers only, so the next run puts soft blockages over both,
which keep global placement out and let repair place buffers there.

Run 11
------

With soft blockages over both channels as well, global placement kept logic
out of them and global routing finished with no overflow at 40.6% usage. The
routed estimate before repair was sane this time, setup -1.32 ns and hold
-0.21 ns, against -12.4 ns and -4.2 ns in run 8::

   Total          1246981        506102           40.59%             0 /  0 /  0
   grt: slow setup worst slack -1.324
   grt: slow hold worst slack -0.205

The repair inside the stage then added long-wire buffers that detailed
placement could not legalize::

   [INFO DPL-0034] Detailed placement failed on the following 133 instances:
   [INFO DPL-0035]  wire21002
   [ERROR DPL-0036] Detailed placement failed.

All 133 cells are ``wire*`` buffers, which ``repair_design`` adds for its
500 um wire limit along long nets. Where they stand has not been read yet. The
soft-blocked channels and the hard-blocked margins are the likely places, and
whether the channels should keep sites for them is the next work.
