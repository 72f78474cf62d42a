Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later again by reading the plan against the
requirements. Each finding was worked as a concrete case. The table gives the
failing case, its severity, the fix that the specification took, and the
testbench run (``+test=NAME``) or flow run that covers it. The runs are
described in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``cin_sof`` was captured only in the gated input register, so after
       ``rst_n`` the frame counter free-ran at a random phase and every frame
       of a newly enabled window was zeroed as misplaced.
     - high
     - Framing markers captured in ungated flops; hunt, check and lock
       states; partitions start only when locked; realignment restarts running
       partitions and is counted.
     - ``errors``: reset at each of the 8 frame phases, then enable; marker
       slip while four windows run.
   * - DR-2
     - The selector and stream gates followed the enable bits, so disabling the
       last window lost up to 192 bins and enabling presented a stale first
       frame.
     - high
     - A run state per partition owns the gates. Selector and stream open
       during starting, at least 24 cycles before the first block, and close
       after the last bin has left.
     - ``modes``: enable 5 cycles before a block boundary; disable of the last
       window mid-block.
   * - DR-3
     - A BIST started while a window ran raised ``*_BIST_EN`` with memory
       enables high and let March data reach the output.
     - high
     - BIST is a sequencer state: running windows drain first, memory enables
       are low two cycles either side of each ``*_BIST_EN`` edge, windows
       restart with a full warm-up.
     - ``bist``: BIST through the TAP during full-load traffic; the SRAM
       wrappers' assertions; first block after the BIST against the model.
   * - DR-4
     - Enable off, new start, enable on within a few hundred ns let the
       selector take the new start mid-drain and relabel bins.
     - high
     - Start sampled only when the partition starts; start writes wait for the
       drain and are refused while enabled; tags formed from the captured
       start.
     - ``modes``: that exact sequence; ``regs``: start write while enabled.
   * - DR-5
     - A coefficient reload during traffic filtered blocks with a mix of old
       and new words, unmarked.
     - medium
     - Coefficient and gain writes take effect only while every window is
       off; a write otherwise is refused with a sticky bit.
     - ``regs``: writes during traffic and while idle.
   * - DR-6
     - The plan's core gave 57 to 59% utilization after scan, tree and repair.
     - medium
     - Outline set from the scan-inserted synthesis plus 20%, at 53%.
     - ``make check-floorplan`` in CI on the placed partition (utilization,
       aspect, keep-outs, pins, chains); run part-8 reaches 53.6% after
       routing.
   * - DR-7
     - SRAM input hold at slow (0.85 to 1.03 ns) against 0.3 ns flop
       clock-to-output needed hundreds of delay cells.
     - medium
     - Macros clocked about 0.6 ns early from the partition's tree.
     - Run part-8: the memories are clocked 0.66 to 0.78 ns ahead of their
       flops at slow, and sign-off reads a hold slack of +0.020 ns in every
       mode and corner of the routed partition (run part-5: 0.61 to 0.72 ns,
       51 hold buffers, +0.014 ns).
   * - R1
     - ``cin_sof`` marks only the frame, so after one block realigns, two
       channelizers on one chip could filter on block boundaries a frame
       apart, with a phase error the correlator cannot see.
     - high
     - Input ``cin_sob`` marks frame 0 of every block, shared by every
       channelizer on the chip; the framer aligns to it and checks it in every
       frame.
     - ``errors`` and ``framing``: block boundaries after a realignment fall
       on ``cin_sob``.
   * - R2
     - ``rst_n`` alone cleared the stores but the surviving enable restarted
       the window, which sent zero bins while coefficient writes were refused.
     - medium
     - ``rst_n`` clears both stores; after it a window starts only once its
       enable has been seen low.
     - ``resets``: ``rst_n`` alone with a window running, then reload.
   * - R3
     - A realignment during a drain let the remaining bins leave valid with
       gains and tags of the new alignment.
     - medium
     - Realignment masks the lane at once and stops draining partitions.
     - ``errors``: realignment while a window drains.
   * - R4
     - The east spine register opened only at the block boundary, so the
       first frame of an east window was stale.
     - high
     - ``stream`` and ``stream_east`` open in the starting state.
     - ``modes``: window 1 started from all off with large end coefficients.
   * - R5
     - ``mrst_n`` during a coefficient write cleared the held address and data
       while the core side was capturing them, so another word could be
       written.
     - medium
     - The held address, data and direction are not reset and change only
       while request and acknowledge are both low; ``mrst_n`` is at least 16
       ``mclk`` cycles.
     - ``resets``: ``mrst_n`` in each cycle of a coefficient write.
   * - R6
     - ``rst_n`` cleared the register handshake's answer together with its
       data, so the ``mclk`` side, which takes the data on the synchronized
       answer up to three ``mclk`` cycles later, could read a partly cleared
       word. In simulation a COEF read cut by ``rst_n`` returned zero.
     - medium
     - The answer data is not reset and changes only on the edge that raises
       the answer. An access acknowledged while ``rst_n`` is low returns the
       answer formed before the reset.
     - ``resets``: ``rst_n`` in each ``clk`` cycle of a COEF read and of
       COEF and GAIN writes.
   * - R7
     - ``rst_n`` cleared the BIST fail flags together with ``done``. A
       Capture-DR of ``MBIST_STATUS`` while the synchronized ``done`` was still
       high read done with cleared flags, so a failing run read as a pass.
     - high
     - The fail flags are not reset and change only on the run's last
       compare. The TAP passes them only while the synchronized ``done`` is
       high.
     - ``resets``: ``rst_n`` on each ``tck`` edge around the capture after a
       run that sets every flag.
   * - R8
     - ``mrst_n`` clears ``CTRL`` and ``START`` together, so a window whose
       synchronized enable is still high can load a partly cleared start.
     - low
     - No change. The window goes back off within three ``clk`` cycles, and
       it arms only after 16 cycles in the starting state, so no block carries
       that start.
     - ``resets``: ``mrst_n`` across a ``CTRL`` set and clear and across a
       ``START`` write.
   * - R9
     - ``rst_n`` in the March of a BIST run drops the macros' ``BIST_EN``
       just after an access, which the macro forbids in the cycle before and
       after a ``BIST_EN`` edge. The SRAM wrapper's checker stops the run.
     - low
     - Fixed at the cause. The ``part[i]`` root clock gates stay open while
       ``rst_n`` is low, and the BIST collar moves ``BIST_EN`` only on an edge
       at which its memory enable has been low for that edge and the one
       before; ``rst_n`` clears the enables at once and no longer resets
       ``BIST_EN``. The contents are lost, which a reset accepts.
     - ``resets``: ``rst_n`` 5000 cycles into the March, on the RTL and in
       both levels' gate-level runs.

Revision 0x05: lock limit
-------------------------

The change that adds ``LOCK_LIMIT`` was reviewed in the same way, with only the
requirements, the change request and the changed specification. The fixes
below are in ``doc/interface.rst`` and ``doc/plan.rst``. The cases run in
``framing``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A stream that slips by whole frames keeps ``cin_sof`` in place. At a
       limit of 3 a one-frame slip gives two bad frames and then a good one
       in every block, so the lock never drops and every block is filtered
       on the wrong branches. A slip of 2 to 30 frames is missed at every
       limit from 2 up, the released limit included.
     - high
     - No change to the design. The change request keeps the released
       behaviour at the reset value, and a rule that drops the lock on a
       moved ``cin_sob`` would change it. "Lock limit" gives the limit that
       catches each slip, and says to watch ``FRAME_ERRORS`` above 2.
     - ``framing``: two-frame slip at limit 2 (lock kept, two error frames a
       block) and at limit 1 (lock dropped); one-frame slip at limit 3.
   * - L2
     - Limit 2, count 1, a write of 5 on its way. The bad frame is judged
       against 5, the next frame is good, and the lock never drops, while the
       row said it drops once.
     - high
     - The row says the lock drops at most once, and ``REALIGNS`` counts it
       only if it drops.
     - ``framing``: limit raised from 2 to 6 in the frame that reaches 2 and
       over three stray frames, at two request timings.
   * - L3
     - Limit 15, count 1, a write of 2 that spans two frame ends. Both frames
       may be judged against 15, while the row said the second one drops the
       lock.
     - high
     - The timing rule is given from the port: frames before ``reg_req``
       take the old value, frames after ``reg_ack`` the new one, frames in
       between either, the old one first. The rows follow it.
     - ``framing``: limit lowered from 6 to 2 in a slip and over stray
       frames, at two request timings.
   * - L4
     - Limit 15, count 10, a write of 5. A good frame clears the count
       first, or the next bad frame is judged against 15, and the lock does
       not drop, while the row said the next bad frame drops it.
     - high
     - The row names the first bad frame judged against the new value,
       unless a good frame clears the count first.
     - ``framing``: limit lowered from 15 to 6 and to 3 at a count of 6, and
       to 3 at a count of 4 followed by good frames.
   * - L5
     - Whether the frame that starts on the block marker is one of the two
       frames checked before lock was not given, so the first locked frame
       was open by one.
     - medium
     - Frames 0 and 1 are checked, the lock is gained at the end of frame 1,
       and frame 2 is the first locked frame.
     - ``framing`` and ``errors``: the bench's framer locks at the end of
       frame 1, and every case compares ``FRAME_ERRORS`` and ``REALIGNS``
       with it.
   * - L6
     - A realignment while a window starts had no exit in the sequencer
       table, so the window could go running while the framer hunts.
     - medium
     - The starting row needs the framer locked, and a realignment keeps the
       partition starting until the framer locks again (the RTL already did).
     - No directed case. A realignment meets only running, draining and off
       windows in ``errors`` and ``framing``.
   * - L7
     - ``rst_n`` and ``mrst_n`` together over a ``LOCK_LIMIT`` write, and
       whether ``reg_ack`` rises after ``mrst_n`` alone, were not given.
     - medium
     - Rows for ``mrst_n`` during a ``clk`` register write and for both
       resets together, with ``reg_req`` held and lowered.
     - ``framing``: both resets with the request held and withdrawn, and an
       access in the first cycle after them.
   * - L8
     - After scan test the limit holds whatever was shifted in, while only
       the coefficient and gain stores were said to be lost.
     - medium
     - "Scan test" says shifting overwrites every register, and that you
       reset and load the registers again.
     - Documentation only.
   * - L9
     - A read of an unlisted address of the ``clk`` range while ``rst_n`` is
       low could wait for the reset or be answered at once.
     - medium
     - Unlisted addresses are answered by the ``mclk`` side within three
       cycles.
     - ``regs``: unmapped addresses, 0x014 among them. The run allows them
       12 ``mclk`` cycles, not 3.
   * - L10
     - The range of the limit was given three ways (1 to 15, "reaches",
       0 acts as 1), and bits above 15 of a write were not named.
     - low
     - Stated once in the register table (0 to 15, 0 acts as 1), and bits
       ``[31:4]`` ignored.
     - ``framing``: limit 0 and a write of 0xFFFFFFFF.
   * - L11
     - Rows for a write of 0 and for when a new value takes effect were
       missing, and the rule on timing did not end at a later write or
       ``rst_n``.
     - low
     - Rows added, and the rule holds until the next write or ``rst_n``.
     - ``framing``: ``rst_n`` alone after a write of 9.
   * - L12
     - The first cycle in which a lane is masked after a realignment was
       worded two ways.
     - low
     - Given as within six ``clk`` cycles of the end of the frame that drops
       the lock, the bound that the testbench checks.
     - ``errors``: slips while four windows run.
