Run r07: first full sign-off pass
=================================

The r07 layout was routed (no router markers, no antenna violations after
three rounds of diode repair), finished with filler and metal fill, and
streamed with the kit's seal ring. The sign-off command then ran in five
groups side by side (``--only timing``, ``layout``, ``logic``, ``gatesim``
and ``decks``, 3 or 4 cores each).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - gatesim
     - pass
     - every bench run on the synthesized and the final netlist, 22 items
   * - size, structure, equiv, crossings
     - pass
     - 40,000 logic cells; final netlist equal to the synthesized one
   * - rtl
     - fail
     - 338 of 5,533 registers and 5 macro inputs differ
   * - placement, macros, grid, antenna, power, ir
     - pass
     - utilization 53.0%, power 56.1 mW, static drop 0.77% (9.2 mV)
   * - routing
     - fail
     - ``top_layer``: the 53 pad-to-bond-pad nets on TopMetal2
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - clock slew 112 ps at typical, port skew 1.04 ns within its bar
   * - slack
     - fail
     - setup -0.88 ns (func and bist, slow), hold -0.19 ns (func), -0.67 ns (shift)
   * - electrical
     - fail
     - 40 slew, 29 capacitance and 5 fanout misses at the slow corner
   * - drc, lvs
     - not finished in this pass
     -

The tool's own lines for the misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.88391 ns (at least 0), u_core.u_adc.sample_valid$_DFF_PN0_/Q to u_core.u_adc.sample_ref_b[8]$_DFFE_PP_/D; 18 of 12130 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.12047 ns (at least 0), u_core.u_fft.bank_data_q[249]$_DFF_P_/Q to u_core.u_fft.u_buffer3_bank1.u_macro/A_DIN[25]; 43 of 11970 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.67137 ns (at least 0), u_core.u_result.res_data[1]$_DFF_PN0_/Q to u_core.u_range.raw_phase_b_q[4]$_DFFE_PP_/SCD; 23 of 12108 endpoints miss
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_adc_clock_tap_net8961/X 16 (at most 8)
   fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1483.000 um, adc_data[0] on TopMetal2 ...
   fail registers: 338 of 5533 registers' next states differ from the RTL: u_core.u_fft.a2_address0_q[8], ...

Diagnosis so far:

* The setup misses start at ``sample_valid`` in the ADC FIFO's read side,
  which enables every sample register in the ``clk`` domain. The flow
  repaired timing with both corners in one session and with its own
  constraints, in which ``test_mode`` is free. Sign-off times each mode
  and corner alone, so this fanout net was not repaired against the
  ``func`` constraints after routing.
* The hold misses into the macros' ``A_DIN`` are the plan's SRAM input
  hold (0.85 ns at slow), with the macro clock up to 0.42 ns early. The
  tree stage repaired hold with placement parasitics only.
* Shift-mode hold along the chains is not repaired by the flow at all yet,
  because the flow constraints time scan hops only in the test clocks'
  pairing that the free ``test_mode`` creates.
* The ``adc_clk`` tree's taps drive 16 sinks, twice the kit's fanout limit.
  The tree stage builds that spine with its own buffers.
* The ``top_layer`` item counts the pad cells' own connection to their bond
  pads, which the kit draws on TopMetal2. It is listed as a miss of the
  locked limit, not of the layout.
* The ``rtl`` miss sits where synthesis merged equal select registers of the
  FFT engine and around the FIFO's Gray pointers. ``equiv`` passes, so the
  layout matches its synthesized netlist. The cause is not found yet.

The project's own checks on this pass: the current-density check on the
sign-off run's IR currents passed, with the worst item at 20% of the
technology LEF's limit (VSS Metal1). The scan shift simulation (all four
chains, bit for bit, 248 s) and the unknown-output simulation (no output
unknown over 5 us after reset) passed on the final netlist.

Next: an ECO round on the routed database, as a scripted stage, for the
setup and hold misses and the electrical ones, with each mode's own
constraints loaded; then a full run again.
