Cassowary-ZFB interface
=======================

This is what you see at the ports and registers of ``zfb_top``. The function
behind it is given in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - use
   * - ``clk``, ``rst_n``
     - in
     -
     - west
     - core clock, 115 MHz, and its asynchronous active-low reset
   * - ``cin_data[255:0]``
     - in
     - ``clk``
     - west
     - 16 lanes, lane ``L`` in bits ``16L+15 .. 16L``: Q in the upper byte, I
       in the lower, two's complement
   * - ``cin_valid``
     - in
     - ``clk``
     - west
     - the lanes carry samples
   * - ``cin_sof``
     - in
     - ``clk``
     - west
     - slot 0 of every frame
   * - ``cin_sob``
     - in
     - ``clk``
     - west
     - slot 0 of frame 0 of every block (every 256 cycles)
   * - ``out_valid[3:0]``
     - out
     - ``clk``
     - east
     - lane ``i`` carries a kept bin of window ``i``
   * - ``out_data[127:0]``
     - out
     - ``clk``
     - east
     - lane ``i`` in bits ``32i+31 .. 32i``: Q in the upper 16 bits, I in the
       lower, two's complement
   * - ``out_tag[47:0]``
     - out
     - ``clk``
     - east
     - lane ``i`` in bits ``12i+11 .. 12i``: coarse channel in the upper 7
       bits, fine bin in the lower 5
   * - ``mclk``, ``mrst_n``
     - in
     -
     - south
     - management clock, 50 MHz, and its reset
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - ``mclk``
     - south
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``mclk``
     - south
     - register acknowledge and read data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - ``tck``
     - south
     - IEEE 1149.1 TAP
   * - ``tdo``
     - out
     - ``tck``
     - south
     - TAP data out, changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - in
     -
     - south
     - scan test; both low in normal operation
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - all
     - south
     - scan chains

Input stream
------------

The stream is continuous: every cycle carries 16 samples, and ``cin_valid`` is
normally high. In slot ``f`` of a frame lane ``L`` carries coarse channel
``16f + L``. ``cin_sof`` is high in slot 0 of each frame and ``cin_sob`` in slot
0 of frame 0 of each 32-frame block.

After ``rst_n`` the framer hunts for the first cycle with ``cin_sof`` and
``cin_sob`` both high. That cycle is slot 0 of frame 0. When frames 0 and 1 both
have their markers in place, the framer locks at the end of frame 1, and frame 2
is the first frame judged as locked. A frame with a marker out of place while
the framer checks sends it back to hunting. While locked, a frame with
``cin_valid`` low in any cycle or with a marker out of place is an error frame.
Its samples are replaced by zeros and it is counted. Error frames in a row with
markers out of place drop the lock once their number reaches ``LOCK_LIMIT`` (two
after ``rst_n``), and the framer hunts for the next block marker. Starting
windows, and running windows whose enable is set and whose BIST is not
requested, then start again with a full warm-up once the framer has locked
again. A window that is draining, or running with its enable clear or its BIST
requested, drains to its end and goes off. The lanes are masked until every
block taken before the realignment has left, so no bin taken before it leaves
as valid.

Output lanes
------------

For a window that runs, the lane sends the 24 kept bins of each channel of
each block, in the order given in :doc:`plan`: within every 32 cycles, 12
valid cycles (bins 0 to 11), 8 idle cycles and 12 valid cycles (bins 20 to 31).
The channels follow in window order, so one block takes 256 cycles on the lane.
The tag carries the coarse channel ``(start + c) mod 128`` and the bin ``m``.

While ``out_valid[i]`` is low, ``out_data`` and ``out_tag`` of lane ``i`` keep
their last values. They are zero after ``rst_n``.

The first valid block after a start is the fourth block taken. Its first bin
leaves at most 64 cycles after the last sample of the block's last frame for
the window (see the latency table in :doc:`plan`).

Register port
-------------

The port is a four-phase handshake on ``mclk``. You drive ``reg_write``,
``reg_addr`` and ``reg_wdata`` and then raise ``reg_req``, holding all four
until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high and zero otherwise. You then lower ``reg_req``, and the block lowers
``reg_ack`` one or two cycles later. A new request may start once ``reg_ack`` is
low.

Registers of the ``mclk`` domain answer within three ``mclk`` cycles, and
answer a request held through ``mrst_n`` within five ``mclk`` cycles of the
release. Registers
of the ``clk`` domain are reached through a synchronized handshake and answer
within 12 ``mclk`` cycles while ``clk`` runs. Addresses count 32-bit words.
Unlisted addresses read as zero and ignore writes, and are acknowledged by the
``mclk`` side within three ``mclk`` cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - bits
   * - ``0x000``
     - ``ID``
     - ``mclk``
     - read
     - ``0x5A460106``: ``[31:16]`` block code ``0x5A46``, ``[15:8]`` version
       ``0x01``, ``[7:0]`` revision ``0x06``
   * - ``0x001``
     - ``CTRL``
     - ``mclk``
     - read, write
     - ``[3:0]`` window enables
   * - ``0x002``
     - ``STATUS``
     - ``mclk``
     - read, write 1 to clear bit 8
     - ``[3:0]`` window running (any state but off), ``[4]`` framer locked,
       ``[5]`` BIST busy (as in ``MBIST_STATUS``), ``[8]`` start write refused
       (sticky)
   * - ``0x004`` + ``i``
     - ``START0`` to ``START3``
     - ``mclk``
     - read, write
     - ``[6:0]`` start channel of window ``i``
   * - ``0x010``
     - ``CSTATUS``
     - ``clk``
     - read, write 1 to clear
     - ``[0]`` coefficient or gain write refused, ``[1]`` error frame seen,
       ``[2]`` realignment seen (all sticky)
   * - ``0x011``
     - ``FRAME_ERRORS``
     - ``clk``
     - read, write to clear
     - ``[15:0]`` error frames, saturating
   * - ``0x012``
     - ``REALIGNS``
     - ``clk``
     - read, write to clear
     - ``[15:0]`` realignments, saturating
   * - ``0x013``
     - ``LOCK_LIMIT``
     - ``clk``
     - read, write
     - ``[3:0]`` error frames in a row with markers out of place that drop the
       lock, 0 to 15 (0 acts as 1), 2 after ``rst_n``
   * - ``0x100`` + ``4n`` + ``k``
     - ``COEF``
     - ``clk``
     - read, write
     - ``[15:0]`` coefficient ``h[n][k]``, two's complement
   * - ``0x180`` + ``k``, ``k`` = 0 to 23
     - ``GAIN``
     - ``clk``
     - read, write
     - ``[15:0]`` gain of kept bin ``k``, unsigned, unity ``0x4000``

The ``running``, ``locked`` and ``busy`` bits pass through two-flop
synchronizers, so they follow the core by up to three ``mclk`` cycles. The
synchronizers are ``mclk`` registers, so ``STATUS[5:0]`` read zero until they
have refilled, for up to five ``mclk`` cycles after ``mrst_n`` is released. A
``STATUS`` read held through ``mrst_n`` therefore returns them as zero. Unused
bits read as zero.

The revision is raised with every change that is seen at the ports or
registers. Revision ``0x06`` is release 1.5, and releases 1.6 and 1.7, which change
only the layouts. In it the TAP latches its instruction and the ``MBIST_START`` request on the falling edge of ``tck``,
and a window that drains from starting, its enable cleared or a BIST
requested, drains one block longer, so that no bin taken before a
realignment leaves later. Revision ``0x05`` is release 1.4. Revision
``0x04`` is release 1.3, which has no ``LOCK_LIMIT``, so ``0x013`` reads zero
and ignores writes, and the limit is fixed at two.

Lock limit
~~~~~~~~~~

While the framer is locked it counts the error frames in a row that have a
marker out of place. A frame with its markers in place clears the count, even
when ``cin_valid`` was low in it, and the count starts from zero each time the
lock is gained. At the end of every frame with a marker out of place, the
count with that frame included is compared with ``LOCK_LIMIT``, and the lock
drops when the count is equal or greater. A value of 0 acts as 1, so the first
such frame drops the lock. It reads back as 0. Write bits ``[31:4]`` are
ignored, and ``[31:4]`` read as zero.

A frame ends on the rising edge of ``clk`` that takes its slot 7 from
``cin_data``. The ``clk`` side executes a write in one ``clk`` cycle, before
``reg_ack`` rises, and the write leaves the count as it is. Every frame that
ends before ``reg_req`` rises is judged against the old value, and every frame
that ends after ``reg_ack`` has risen against the new one, until the next write
or ``rst_n``. A frame that ends while the write is on its way is judged against
either value, and once one frame has been judged against the new value, every
later one is too. A write can be on its way for up to four frame ends. Writes
are accepted in every framer state. While the framer hunts or checks, the limit
judges nothing, and the value in the register when the lock is gained applies.

Blanking removes markers from their slots but adds none elsewhere. A stream that
slips by whole frames keeps ``cin_sof`` in place and moves ``cin_sob``. A slip
of one or 31 frames gives two error frames in a row with a marker out of place
in every block, and a slip of 2 to 30 frames gives two that are not in a row.
The lock therefore drops on a slip of one or 31 frames only with a limit of 1 or
2, and on a slip of 2 to 30 frames only with a limit of 1. At a higher limit a
slipped stream stays locked and adds two error frames to ``FRAME_ERRORS`` in
every block, so you watch that count while ``LOCK_LIMIT`` is above 2.

Enables and starts
~~~~~~~~~~~~~~~~~~

Setting a bit of ``CTRL`` starts the window at the next block boundary once the
framer is locked, and clearing it stops the window after its current block has
left. The enable of a running window is judged at each block boundary, so a
clear undone before the boundary leaves the window running. The window's
``START`` value is sampled when the window starts, and is used until the next
start.

A write to ``START`` ``i`` while ``CTRL`` bit ``i`` is set is acknowledged
without effect and sets ``STATUS[8]``. While ``CTRL`` bit ``i`` is clear and
window ``i`` is still draining (``STATUS[i]`` set), the write waits, and
``reg_ack`` rises once the drain has ended.

After ``rst_n`` every window stays off until its ``CTRL`` bit has been seen
clear, and the coefficients and gains are zero. You clear the enables, load the
coefficients and gains again and set the enables.

Coefficients and gains
~~~~~~~~~~~~~~~~~~~~~~

Writes to ``COEF`` and ``GAIN`` take effect only while every window is off. A
write while any window is starting, running, draining or under BIST is
acknowledged without effect and sets ``CSTATUS[0]``, so every block is filtered
with one complete set. Reads are allowed at any time.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0101``. The block has no pads and so no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0000``
     - ``EXTEST``
     - bypass (1 bit)
   * - ``0001``
     - ``SAMPLE``/``PRELOAD``
     - bypass
   * - ``0010``
     - ``IDCODE`` (selected after Test-Logic-Reset)
     - 32 bits, ``0x15FB0001``
   * - ``1000``
     - ``MBIST_START``
     - 1 bit. Update-DR with 1 requests a BIST run. Update-DR with 0 lowers
       the request, so that the next 1 starts another run. A run already
       requested is not cancelled
   * - ``1001``
     - ``MBIST_STATUS``
     - 18 bits, captured in Capture-DR: ``[15:0]`` fail flags, ``[16]`` done,
       ``[17]`` busy. Busy rises and done clears as soon as ``clk`` sees the
       rising request. Busy stays high while running windows drain and
       through the run, and falls as done rises
   * - others, ``1111``
     - ``BYPASS``
     - bypass

Test-Logic-Reset entered through ``tms`` keeps the ``MBIST_START`` request.
Only ``trst_n`` or an Update-DR with 0 lowers it.

A rising edge of the request starts one BIST run, unless busy is set. The
fail flag of macro ``j`` of partition ``i`` is bit ``4i + j``, with ``j`` = 0 to
2 for the history banks and ``j`` = 3 for the corner turn. The fail flags are
final once ``done`` is set, and stay until the next run. ``rst_n`` clears
``done``, and the flags then read as zero. To run again, write 0 and then 1 to
``MBIST_START``.

A BIST request while windows run lets each running window finish its current
block, as a clear of its enable does, and then runs. Windows enabled during the
run wait for its end. When it ends, every enabled window starts again with a
full warm-up.

Scan test
---------

``test_mode`` and ``scan_en`` are low in normal operation. While ``test_mode``
is high, every clock gate is open and each reset reaches its flops without its
synchronizer. The SRAM macros are then neither read nor written, by the
datapath or by the BIST, so that scan shifting never disturbs them. A BIST run
that tests a port of a macro while ``test_mode`` is high reads none of its
patterns back and sets the fail flag of that macro. Shifting overwrites every
register, the coefficient and gain stores and ``LOCK_LIMIT`` among them. After
test mode you assert ``rst_n``, ``mrst_n`` and ``trst_n``, and then load the
coefficients, gains and ``LOCK_LIMIT`` again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ``clk`` register access while ``rst_n`` is low
     - ``reg_ack`` waits until ``rst_n`` has been released, and the access then
       completes on the reset state
   * - ``mrst_n`` during a ``clk`` register write
     - the write takes full effect or none, on the requested word: the held
       address, data and direction are not reset and change only when
       ``reg_req`` and ``reg_ack`` are both low
   * - a ``COEF`` or ``GAIN`` write while a window is not off
     - no effect, ``CSTATUS[0]`` set
   * - a ``START`` write while the window's enable is set
     - no effect, ``STATUS[8]`` set
   * - a ``START`` write while the window drains
     - waits for the end of the drain, then takes effect
   * - an enable set during a drain
     - the window starts after the drain with a full warm-up
   * - an enable set during a BIST run
     - the window starts after the run
   * - a BIST request while windows run
     - running windows drain, then the BIST runs
   * - ``trst_n`` during a BIST run
     - the run completes; its result can be read afterwards
   * - ``rst_n`` in any cycle of a ``clk`` register read or write, from the
       request to ``reg_ack`` low again
     - ``reg_ack`` rises once for the request. An access acknowledged while
       ``rst_n`` is still low was answered before the reset and returns that
       answer whole, since the answer data is not reset (a write acknowledged
       then took effect, and the reset then cleared it). Any other access is
       served again once ``rst_n`` has been released, on the reset state: a
       read returns the reset value and a write takes effect
   * - ``mrst_n`` while a window starts or stops (``CTRL`` set or cleared) or
       while a ``START`` write is on its way
     - ``mrst_n`` clears ``CTRL``, ``START`` and ``STATUS[8]`` together. A
       running window stops as if its enable were cleared. A window whose
       synchronized enable is still high may load the clearing ``START``; it
       goes back off within three ``clk`` cycles, before it is armed, so no
       block carries that value. ``START`` reads zero afterwards unless a
       ``START`` write is still requested at the release
   * - a request still high when ``mrst_n`` is released
     - the request is served after the release, whatever its address, and
       ``reg_ack`` rises once. A ``START`` write is then served without
       waiting for a drain, so ``START`` takes the written value. If you lower
       ``reg_req`` during the reset, no ``reg_ack`` is given
   * - ``rst_n`` while ``MBIST_STATUS`` is captured
     - ``rst_n`` clears ``done`` and ``busy`` but not the fail flags. A
       Capture-DR while the synchronized ``done`` is still high (up to three
       ``tck`` cycles after ``rst_n`` falls) reads ``done`` with the last run's
       flags whole; a later one reads ``done`` low and no flags
   * - ``rst_n`` during a BIST run
     - the run ends at once and ``busy`` and ``done`` read low. The memory
       enables fall at once; the partitions stay clocked in reset and take the
       macros out of BIST two cycles later, as the macros ask. The memories'
       contents are lost. A request still at 1 when ``rst_n`` is released
       starts a new run
   * - ``trst_n`` while ``MBIST_START`` passes a request to ``clk``
     - ``trst_n`` clears the request. A request seen high on a rising
       ``clk`` edge starts a run, which completes; one cleared before any
       rising ``clk`` edge starts none
   * - ``rst_n``, ``mrst_n`` and ``trst_n`` together
     - every domain is reset as each reset alone resets it; an access in the
       first cycle after the resets end is answered as the rows above say
   * - a ``LOCK_LIMIT`` write of 0
     - the limit acts as 1 and reads back as 0
   * - a ``LOCK_LIMIT`` write while the framer is locked
     - frames that end after ``reg_ack`` has risen are judged against the new
       value, and frames that end while the write is on its way against either
       value, the old one first. The count is kept
   * - a ``LOCK_LIMIT`` write while the framer hunts or checks
     - the register takes the value, and the value held when the lock is
       gained judges the frames from then on
   * - a ``LOCK_LIMIT`` write on its way in the frame in which the count
       reaches the old limit, the new one being higher
     - the frame is judged against either value. Either the lock drops at
       the end of that frame, or the count goes on towards the new limit.
       The lock drops at most once for the run of frames, and ``REALIGNS``
       counts a realignment only if it drops
   * - a ``LOCK_LIMIT`` write on its way in the frame in which the count
       reaches the old limit, the new one being lower
     - the lock drops at the end of that frame, against either value
   * - a ``LOCK_LIMIT`` write on its way in the frame in which the count
       reaches the new limit, the old one being higher
     - the lock drops at the end of the first frame with a marker out of
       place that is judged against the new value. Frames that end while the
       write is on its way may still be judged against the old one. A frame
       with its markers in place clears the count first, if one comes
   * - a ``LOCK_LIMIT`` write of a value at or below the count
     - the count is kept. The first frame with a marker out of place that is
       judged against the new value drops the lock, unless a frame with its
       markers in place clears the count first
   * - ``rst_n`` during a ``LOCK_LIMIT`` write
     - the limit returns to 2. The write is then served as the rows on
       ``rst_n`` above say: one acknowledged before the reset was cleared by
       it, and one served again after the reset takes effect
   * - ``mrst_n`` during a ``clk`` register write, ``LOCK_LIMIT`` among them
     - ``mrst_n`` does not reset ``LOCK_LIMIT``, and the cut write takes full
       effect or none. A request still high at the release is then served
       again, as for any address
   * - ``rst_n`` and ``mrst_n`` together during a ``LOCK_LIMIT`` write
     - the limit returns to 2. If ``reg_req`` is still high once both resets
       have been released, the write is served again, ``reg_ack`` rises once
       and the limit takes the written value. If you lower ``reg_req`` during
       the resets, no ``reg_ack`` is given and the limit stays 2
   * - a write 1 to clear in the cycle a sticky bit is set
     - the bit stays set
   * - a counter clear in the cycle of a new count
     - the counter reads 1
   * - a read and a write of one SRAM address in one cycle
     - never issued: the history banks write two samples behind the read, and
       the corner-turn halves alternate by block
   * - realignment while a window drains
     - the lane is masked within six ``clk`` cycles of the end of the frame
       that drops the lock. The drain runs to its end, and the window then
       goes off. Until then ``STATUS[i]`` stays set, ``COEF`` and ``GAIN``
       writes are refused and a ``START`` write waits
