Run r05: readout register and scan pins in the flow constraints
===============================================================

Run r04 left eight core-clock endpoints failing, all but one in the peak
unit's separation registers:

.. code-block:: text

   -0.521 u_core.u_fft.u_control.readout_valid_q/Q -> u_core.u_peak.sep_b_im_q[16]/D
   -0.497 u_core.u_fft.u_control.readout_valid_q/Q -> u_core.u_peak.sep_b_im_q[15]/D
   -0.113 u_core.u_fft.u_twiddle.cosine[4]/Q -> u_core.u_fft.u_butterfly.imag_cosine_low_q2[22]/D

The path ran from the buffer-role register through the engine's readout
multiplexer (a select net of fanout 64 behind four levels of fanout
buffers) into the 17-bit separation adders. The peak unit now registers
the read data where it enters the unit, with one more tag stage, so the
multiplexer and the adders sit in different cycles. The latency grows by
one fixed cycle, to 6,094 or 6,095 cycles in every case.

The run's worst slack of -1.34 ns was on ``scan_en`` into registers of
``adc_clk`` and ``spi_sck``, bounded at 8.0 ns as a crossing. The flow
constraints leave ``test_mode`` free, so the scan pins were also paired
with the functional clocks, which never happens on silicon: in test mode
every register behind them runs on ``clk``. The flow SDC cuts those
pairings. The sign-off modes are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - worst core-clock slack (ns)
     - failing core-clock endpoints
     - worst slack, all groups (ns)
     - TNS (ns)
   * - r04
     - -0.521
     - 8
     - -1.340
     - -169.62
   * - r05
     - -0.370
     - 1
     - -0.789
     - -6.36

The remaining core-clock endpoint is
``u_core.u_fft.u_twiddle.octant_index_q[3]`` to
``u_core.u_fft.u_twiddle.sine[2]``, within the 0.43 ns (5%) allowed at
placement. The worst slack overall, -0.79 ns on ``res_frame``, comes from
ideal clocks: the data path holds the output pad's 4.9 ns into 10 pF,
while the forwarded ``res_clk`` is counted without its own pad, which
lands in its latency once the tree is built and clocks are propagated.
Hold (-0.57 ns at the fast corner) is not repaired before the tree.

Utilization after placement is 51.3% (734,244 um2 of cells and 683,068 um2
of macros in a 2,761,466 um2 core). The picture is ``r05/placed.png``.
