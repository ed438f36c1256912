Run r03: legalization after a partial blockage
==============================================

The first complete run to placement met the stage checks but lost most of
its timing in legalization:

.. code-block:: text

   [INFO RSZ-0062] Unable to repair all setup violations.   (repair_timing ends at -1.022 ns)
   max displacement          495.2 u
   delta HPWL                   13 %
   worst slack max -9.88
   tns max -740.20

The worst path, from ``u_core.u_peak.tree_sum_b_q[32]`` to
``u_core.u_peak.best_b_q[30]``, had cells driving 0.09 to 0.2 pF through
``sg13g2_buf_1`` fanout buffers, so its cells had been pulled far apart.
The picture showed the gap between the macro columns empty and a dense
wedge at each of its mouths. Global placement had filled that gap to the
50% of its partial blockage, and legalization had pushed every cell out
again.

Two changes followed. The gap between the columns now has a full placement
blockage, so that global placement and legalization see the same free
area. The placement stage also legalizes after ``repair_design`` and runs
``repair_timing`` on legal locations, with a second legalization for the
repairs.

Run r04 took both changes on the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - largest legalization move (um)
     - WNS (ns)
     - TNS (ns)
     - placed utilization
   * - r03
     - 495.2
     - -9.88
     - -740.20
     - 51.3%
   * - r04
     - 115.7, then 5.8 after timing repair
     - -1.34
     - -169.62
     - 51.4%

In r04 the worst path of the core clock runs from
``u_core.u_fft.u_control.readout_valid_q`` to
``u_core.u_peak.sep_b_im_q[16]`` at -0.52 ns. The run's WNS of -1.34 ns is
on the ``scan_en`` pad's paths to ``SCE`` of registers on ``adc_clk`` and
``spi_sck``, which the flow constraints bound at 8.0 ns as crossings after a
3.48 ns input delay. The ``res_data`` outputs miss by up to 0.85 ns against
an ideal ``res_clk``. Placed utilization is 51.4% before the clock tree and
hold repair. Nothing was routed, so there is no overflow or DRC count, and
the hold figures rest on ideal clocks.

This run's setup slack also rests on ideal clocks. Its worst hold slack
(-7.14 ns at the fast corner) is on paths from the ``scan_en`` pad to the
result port's registers on the ``res_clk_launch`` clock, which the flow
constraints pair across clocks. It is not a placement figure.
