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
