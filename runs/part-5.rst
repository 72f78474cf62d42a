part-5: placement on the signal layers only
===========================================

Global placement now estimates routing on Metal2 to Metal5, the layers that
signals may use. Before, its routability mode counted the TopMetal layers too.
The estimate rose from 0.997 to 1.121 weighted congestion, and the extra
inflation cost setup on the scan enable tree, which the flow timed with a
4.0 ns input budget::

   u_fft.g_stage[3].g_inner.u_stage.g_twiddle.common_high[9]$_DFF_P_/SCE   8.01   8.10   -0.09 (VIOLATED)

``scan_en`` and ``test_mode`` are static in ``func`` and ``mbist`` and timed at
50 ns in ``shift``, so the flow now gives them the whole period (input delay 0)
while it leaves them free.

.. list-table::
   :header-rows: 1

   * - run
     - WNS flow (ns)
     - worst slack flow (ns)
     - worst slack func (ns)
     - hold (ns)
     - global route overflow
   * - part-4
     - 0.00
     - 0.08
     - 0.51
     - -0.56
     - 0
   * - part-5, 4.0 ns on scan_en
     - -0.09
     - -0.09
     - 0.70
     - -0.56
     - not run
   * - part-5
     - 0.00
     - 0.92
     - not run
     - -0.55
     - 0

The global route check used 19% of the Metal2 to Metal5 capacity, as before,
so the higher estimate costs placement a little spreading and no routing. The
floorplan check (``make check-floorplan``) passes all 19 items on this
placement. Its keep-out item fails on ``3_gpl.odb``, where 425 tie cells and
about 70 port and repair buffers stand unlegalized next to the macro pins,
which is why the target reads ``3_place.odb``.
