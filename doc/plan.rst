Cassowary-ZFB specification
===========================

Cassowary-ZFB is a four-window zoom fine channelizer for one polarization of a
radio-telescope correlator front end. It takes the 128-channel coarse stream
from the on-chip coarse filterbank, picks up to four zoom windows of eight
adjacent coarse channels, and splits every channel of a window into 32 fine
channels with a 4-tap, 32-branch polyphase filterbank. Of the 32 fine bins of
each coarse channel, the 24 that the 4/3 oversampling leaves clean are kept.

The block is built in IHP SG13G2 at 115 MHz as a top level, ``zfb_top``, and one
hardened partition, ``zfb_part``, which is placed four times (``u_part0`` to
``u_part3``), one per window. What is seen at the ports and registers is given
in :doc:`interface`. This document gives the function, the numbers, the
schedule and the implementation plan.

Function
--------

Input stream
~~~~~~~~~~~~

The coarse stream arrives as 16 lanes per cycle on ``cin_data``. A frame takes 8
cycles and carries one sample of each of the 128 coarse channels. In slot ``f``
of a frame, lane ``L`` carries coarse channel ``16f + L``. A sample is a complex
number with an 8-bit two's complement real part (I, lower byte of the lane) and
an 8-bit imaginary part (Q, upper byte).

A block is 32 frames (256 cycles). ``cin_sof`` is high in slot 0 of every frame,
and ``cin_sob`` is high in slot 0 of the first frame of every block. Frame
``n`` of a block (0 to 31) feeds branch ``n`` of the polyphase filter. Every
Cassowary-ZFB on a chip takes ``cin_sob`` from the same coarse filterbank, so
all of them filter on the same block boundaries.

Windows
~~~~~~~

Window ``i`` (0 to 3) covers the coarse channels ``(s_i + c) mod 128`` for
``c = 0 .. 7``, where ``s_i`` is the window's start channel and ``c`` is the
channel's place in the window. A start above 120 wraps to channel 0 of the same
frame. Window ``i`` is processed by partition ``i`` and leaves on output lane
``i``.

Polyphase filter
~~~~~~~~~~~~~~~~

Let ``x_b[n]`` be the sample of one window channel in frame ``n`` of block
``b``. The filter output for that channel is

.. math::

   v_b[n] = \mathrm{sat}_{16}\left(\left(\sum_{k=0}^{3} h[n][k]\,x_{b-k}[n] + 2^7\right) \gg 8\right)

computed separately for I and Q. ``h[n][k]`` is the coefficient of branch
``n`` and tap ``k``, a 16-bit two's complement number, so tap 0 weights the
current block and tap 3 the block three blocks earlier. ``>>`` is an arithmetic
shift (rounding toward minus infinity after the half is added) and
``sat16`` clamps to -32768 .. 32767.

Transform
~~~~~~~~~

Each block of 32 filter outputs of a channel goes through a 32-point
decimation-in-time radix-2 FFT with a fixed scale of one half in every stage.
The input is taken in bit-reversed order, ``a[i] = v_b[rev5(i)]``, and the
datapath is 18 bits wide. For stages ``s = 0 .. 4``, with ``m = 2^(s+1)`` and
``h = 2^s``, each pair ``(u, w) = (a[k+j], a[k+j+h])`` with ``k`` a multiple of
``m`` and ``j < h`` becomes

.. code-block:: none

   t_re = (W_re * w_re - W_im * w_im + 2^13) >> 14
   t_im = (W_re * w_im + W_im * w_re + 2^13) >> 14
   a[k+j]   = (u + t) >> 1
   a[k+j+h] = (u - t) >> 1

with ``W = W32^(j * 32 / m)``. The twiddle ``W32^q`` is stored as
``W_re = round(16384 cos(2 pi q / 32))`` and
``W_im = round(-16384 sin(2 pi q / 32))``. The trivial twiddles ``W32^0`` and
``W32^8`` give ``t = w`` and ``t = -j w`` exactly under these formulas, so the
hardware can leave out their multipliers. After stage 4, ``X_b[m] = sat16(a[m])``
for bins ``m = 0 .. 31`` in natural order.

The components of every stage output stay within 17 bits, because a stage never
increases the largest complex magnitude by more than its rounding, and the
input magnitude is at most ``2^15 sqrt 2``.

Gain and discard
~~~~~~~~~~~~~~~~

Bins 12 to 19 overlap the neighbouring coarse channels and are discarded. Each
kept bin is scaled by a real, unsigned 16-bit gain with unity at ``0x4000``:

.. code-block:: none

   Y_b[m] = sat16((X_b[m] * g[m] + 2^13) >> 14)

separately for I and Q. The gain table holds 24 words, indexed by the kept-bin
index ``k = m`` for ``m < 12`` and ``k = m - 8`` for ``m >= 20``. The gains flatten
the ripple of the coarse filter across a coarse channel.

Output order
~~~~~~~~~~~~

Lane ``i`` sends the kept bins of block ``b`` channel by channel, ``c = 0 .. 7``,
and within a channel in FFT index order 0 to 11, then 20 to 31. Bin ``m`` of
channel ``c`` leaves in the cycle ``OUT_BASE + 32c + m`` after the block's
reference cycle, so a lane is valid for 12 cycles, idle for 8 and valid for
12 again in every 32. Each bin carries the tag ``{coarse channel, m}``, with the
coarse channel ``(s_i + c) mod 128``. Four windows give exactly three bins a
cycle.

Warm-up and validity
~~~~~~~~~~~~~~~~~~~~

A block is sent only when it and the ``TAPS - 1`` blocks before it were all
taken while the partition ran, ``TAPS`` being the number of taps (see `Size
and taps`_). After a start, the first ``TAPS - 1`` blocks fill the history and
are not sent, so with four taps the fourth block is the first valid one. Frames
with errors (see `Input errors and framing`_) still count as taken; their samples
enter the filter as zeros.

Input errors and framing
~~~~~~~~~~~~~~~~~~~~~~~~

``cin_sof``, ``cin_sob`` and ``cin_valid`` are captured in flops that are never
gated, next to the schedule counters, so framing is watched even while every
window is off.

The framer has three states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - hunting
     - after ``rst_n`` or a realignment; no partition may start
     - a cycle with ``cin_sof`` and ``cin_sob`` both high: the slot and frame
       counters load 0 there and the framer enters checking
   * - checking
     - counters run; no partition may start
     - two frames in a row with their markers in place: locked. A frame with
       a marker out of place: hunting
   * - locked
     - partitions may run
     - ``LOCK_LIMIT`` frames in a row with a marker out of place (two after
       ``rst_n``): realignment to hunting

A frame has its markers in place when ``cin_sof`` is high exactly in its slot 0,
and ``cin_sob`` is high exactly in slot 0 of frame 0 and never elsewhere. The
markers of a frame are judged over all eight of its cycles.

While locked, a frame with ``cin_valid`` low in any cycle, or with a marker out of
place, is an error frame. It is counted in ``FRAME_ERRORS`` and in the sticky
``frame_error`` bit, and its samples enter every window as zeros. The schedule
does not move, so the partitions stay in lockstep.

Error frames in a row that each have a marker out of place cause a
realignment once their number reaches ``LOCK_LIMIT``, which is 2 after
``rst_n`` and can be set from 0 to 15 through the register port (0 acts as 1).
The realignment is counted in ``REALIGNS`` and the sticky ``realign`` bit. A
window that is starting, or running with its enable high and no BIST
requested, restarts with a full warm-up once the framer locks again. A window
that is draining, or running with its enable low or a BIST requested, drains to
its end and goes off (see `Sequencer`_). In both cases the output lane is
masked from the cycle after the realignment until every block taken before it
has passed, so no bin taken on the old alignment leaves as valid.

Sequencer
---------

The top owns one run state for each partition. The clock gates follow the
state, never the enable bits directly.

.. list-table::
   :header-rows: 1

   * - state
     - partition clock ``part[i]``
     - selector clock ``sel[i]``
     - ``win_valid``
     - leaves when
   * - off
     - stopped
     - stopped
     - low
     - BIST requested and every window off: bist, for every window together.
       Enable high, seen low since ``rst_n``, framer locked, no BIST
       requested: starting
   * - starting
     - on from one frame before the first block (armed), and throughout
       after a realignment from running
     - on
     - low
     - enable low or BIST requested: off if the partition is not armed, and
       otherwise draining, for one block (256 cycles) longer than from
       running. The first block boundary at least 24 cycles after
       the selector opened, with the framer locked: running. A realignment
       keeps the window starting until the framer locks again
   * - running
     - on
     - on
     - high
     - realignment, also at a block boundary: starting, with the partition
       kept armed. Otherwise, enable low or BIST requested at a block
       boundary: draining
   * - draining
     - on
     - on
     - low
     - the last bin of the last block has left the top's output register: off.
       A realignment masks the lane but does not shorten the drain
   * - bist
     - on
     - stopped
     - low
     - BIST done: off (a set enable then starts with a full warm-up)

``stream`` (the input register, the broadcast register and the output lanes) is
on while any partition is starting, running or draining, and
``stream_east`` (the spine register for the lanes that go east) while
partition 1 or 3 is. Both therefore open with the first selector, so the first
frame of the first block is captured by a running input register.

The ``part[i]`` gate opens one frame before the block boundary at which
``win_valid`` rises, so the partition sees ``win_valid`` low and clears its
count of fresh blocks. A draining partition runs until its last bin has left,
for ``DRAIN_CYCLES`` after the block boundary at which ``win_valid`` falls.
The longer drain from starting lets a block taken before a realignment, which
may still be in the partition then, leave, masked, before the partition stops.

After ``rst_n`` a window stays off until its enable has been seen low through
its synchronizer. A host that resets the core clock alone must therefore clear
the enables, load the coefficients and gains again, and set the enables.

Schedule and partition contract
-------------------------------

The top counts slots and frames on the input side, and every signal of the
window bus and the broadcast reaches all four partitions through the same
number of register stages. The contract at the partition's pins, in cycles of
the partition's ``clk``, is:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``win_slot``, ``win_branch``
     - slot ``s`` and frame ``n`` of the word on ``win_data``; slot counts 0 to
       7 and the word is stable for those 8 cycles
   * - ``win_block_start``
     - high in the cycle with slot 0 and branch 0, the block's reference cycle
       ``P``
   * - ``win_data[16c+15:16c]``
     - window channel ``c`` of frame ``n``, zero for an error frame
   * - ``win_valid``
     - high in every cycle of a block that the partition must take
   * - ``win_start``
     - the start channel captured when the partition started; static while it
       runs and drains
   * - ``bc_coef[16k+15:16k]``
     - ``h[n][k]`` for the branch on ``win_branch``, in the same cycles
   * - ``bc_bin``, ``bc_gain``
     - bin ``(t - P - GAIN_BASE) mod 32`` and its gain, zero for a discarded
       bin, in cycle ``t``
   * - ``out_valid``, ``out_data``, ``out_tag``
     - bin ``m`` of channel ``c`` of block ``b`` in cycle
       ``P_b + OUT_BASE + 32c + m``, when the bin is kept and the block is
       valid

The constants are set by the partition's pipeline. ``GAIN_BASE`` is 277, one
cycle before bin 0 leaves the FFT, because the partition registers ``bc_bin``
and ``bc_gain`` on the way in. ``OUT_BASE`` is 280, and ``DRAIN_CYCLES`` is
``OUT_BASE + 4`` = 284.

Partition
---------

Sample serializer
   Takes window channel ``c`` from ``win_data`` in slot ``c`` into the input
   register, so the partition handles one sample a cycle in frame order.

History memory
   Three ``RM_IHPSG13_2P_256x16_c2_bm_bist`` banks. Bank ``k`` holds the
   samples of block ``b - 1 - k`` at address ``8n + c``. Each bank is read one
   cycle ahead of need through port B, and the read data is registered before
   the multipliers. The sample that leaves bank ``k`` is written into bank
   ``k + 1`` through port A, and the new sample into bank 0. The write address
   in a cycle is two samples behind the read address, so a port never writes
   the word that the other port reads in the same cycle.

Filter
   Eight 8x16 multipliers (four taps, I and Q) in two pipeline stages, a
   two-stage adder tree, and rounding and saturation to 16 bits.

Corner turn
   One ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as a double buffer of two 256-word
   halves, alternating by block. Writes follow frame order. Reads take one
   channel at a time in bit-reversed branch order, and start for channel 0 as
   soon as every word that the read order needs has been written. The read data
   goes straight into a register.

FFT
   A radix-2 single-path delay-feedback pipeline in decimation in time, with
   delays 1, 2, 4, 8 and 16 and one sample a cycle. Bit-reversed input gives
   natural-order output with no reorder buffer.

Gain and discard
   The complex bin times ``bc_gain``, rounded and saturated, and the output
   register. Bins 12 to 19 leave with ``out_valid`` low.

BIST collar
   Drives the macros' BIST ports from ``bist_cmd`` and compares the read data
   of both ports at speed. Each macro has a sticky fail flag.

Memory BIST
-----------

The BIST runs March C- at speed on ``clk``, on port A and then on port B of each
macro:

.. code-block:: none

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The three history banks of all four partitions run together over addresses 0 to
255, and then the four corner-turn memories over 0 to 511. Every memory enable
is low for two cycles before and after each ``*_BIST_EN`` edge, with the clock
running, as the macro's datasheet requires. This holds in reset too: the
``part[i]`` gates stay open while ``rst_n`` is low, ``rst_n`` clears the
collar's command, and so every memory enable, at once, and the collar moves
``*_BIST_EN`` only on an edge at which the enable has been low for this edge
and the one before. ``*_BIST_EN`` therefore falls on the second edge after an
access cut by ``rst_n``, and the 16-cycle reset gives it 14 more. The gates
close on the edge that releases ``rst_n``, so a partition leaves reset with its
clock off, as before. The BIST is started and read
through the TAP (see :doc:`interface`).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 8.695 ns (func, mbist), 50 ns (shift)
     - core datapath, schedule, sequencer, BIST
   * - ``mclk``
     - 20 ns (func, mbist), 50 ns (shift)
     - register port
   * - ``tck``
     - 50 ns
     - TAP

The three clocks are asynchronous to each other. Every crossing goes through a
two-flop synchronizer or a request and acknowledge handshake whose data is held
stable.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - every ``clk`` flop: framer (hunting), sequencer (all off),
       coefficient and gain stores (zero), counters and sticky bits of the
       ``clk`` side, BIST controller, partitions, output lanes. The answer
       data of the register handshake and the BIST fail flags are not reset:
       each is read only behind its flag (``answer``, ``done``), which is, so
       a reader in another domain takes it whole
     - 16 ``clk`` cycles, with the ``part[i]`` clocks running
   * - ``mrst_n``
     - the ``mclk`` registers (enables, starts, sticky bits) and the
       handshake's request. The held address, data and direction are not
       reset
     - 16 ``mclk`` cycles
   * - ``trst_n``
     - the TAP (Test-Logic-Reset, IDCODE selected) and the BIST start request
     - 2 ``tck`` cycles

Every reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset of one domain alone leaves the others running. While a
domain is in reset, no port that reaches it accepts a transfer: a register
access to a ``clk`` register waits until ``rst_n`` has been released.

Latency
-------

The latency of a block is counted from the cycle in which the last sample of
the block's frame 31 for the window's eight channels is on ``cin_data``, to the
cycle in which bin 0 of window channel 0 of that block is on ``out_data``. The
limit is 64 cycles, and the design target is 56 or less.

The cycle counts below are for the worst case, a window whose eight channels
all arrive in slot 0 (starts 0 to 8). ``T`` is the cycle of the last sample on
``cin_data`` and ``P`` the partition's reference cycle of the block, so the word
of branch 31 reaches the partition pins in slot 0 at ``P + 248``.

.. list-table::
   :header-rows: 1

   * - stage
     - event
     - cycle
     - cycles
   * - input register, capture or spine register, presentation register
     - word of branch 31 at the partition pins
     - ``T + 10`` (``P + 248``)
     - 10
   * - input register, history read, filter (multiply 2, add 2, round 1)
     - channel 0 of branch 31 written to the corner turn
     - ``T + 17``
     - 7
   * - corner-turn reads of channel 0 in bit-reversed order
     - last FFT input of channel 0 registered
     - ``T + 27`` (``P + 265``)
     - 10
   * - FFT, five stages
     - bin 0 of channel 0 out of the FFT
     - ``T + 40`` (``P + 278``)
     - 13
   * - gain multiply, output register
     - bin 0 at the partition pins
     - ``T + 42`` (``P + OUT_BASE``)
     - 2
   * - spine or near-east register, east output register
     - bin 0 on ``out_data``
     - ``T + 44``
     - 2

The block latency is therefore 44 cycles for starts 0 to 8, and 37 to 43 for
the others (44 less the slot of the window's last channel to arrive). The
testbench measures it for every start and reports the worst
(``FIGURE latency_cycles``).

Size and taps
-------------

The number of taps per branch is a parameter of the partition, with one
history bank for every tap but the first. Synthesis of the partition at 3, 4
and 5 taps (``make taps-count``, mapper buffers left out) gave:

.. list-table::
   :header-rows: 1

   * - taps
     - cells
     - flops
     - cell area (um2)
     - macros
   * - 3
     - 30,076
     - 3,047
     - 411,191
     - 3
   * - 4
     - 32,797
     - 3,229
     - 444,860
     - 4
   * - 5
     - 35,732
     - 3,439
     - 481,958
     - 5

A tap is worth about 2,900 cells. The planned 18,000 cells of a partition was
low by more than that at every tap count, so the tap count is not its cause.
The difference is in the FFT's pipelined complex multipliers and in the kit's
flops, which all have a reset pin, so every datapath flop gets a tie cell. Four
taps are kept, which keeps the 16 macros, and the planned size is corrected to
the synthesis figures: about 32,800 cells a partition and 23,500 in the top,
mapper buffers left out. The specification's cell limits of 36,000 (partition)
and 30,000 (top) hold these counts.

Floorplan
---------

The partition is a 1.5:1 rectangle. Its outline was set from the first
scan-inserted synthesis: 471,664 um2 of cells plus 20%, and 323,212 um2 of
macros, at 53% give a core of 1587.84 x 1058.40 um and a die of
1597.44 x 1065.96 um. The top places the four partitions in a 2x2 around a
400.68 um spine, with a 60 um channel between the western and eastern
partitions, in a die of 3312.48 x 2608.20 um. The placement of macros, pins
and power straps, and the derivation of these sizes, are given in
:doc:`flow`.
