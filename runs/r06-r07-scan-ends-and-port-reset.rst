Runs r06 and r07: chain ends and the result port's reset
========================================================

The unknown-output simulation (``make xcheck``) on the r05 netlist failed:
three of the four ``scan_out`` bits stayed unknown after reset in
functional mode.

.. code-block:: text

   FAIL scan_out[0] unknown from 96 ns
   chain 0 ends on u_core.u_fft.bank_data_q[223] (RESET_B tied high)

Each chain ended on a data register without a reset, which drives its
``scan_out`` pad directly. The scan stage now ends every chain on a flop
that reset clears, as well as keeping synchronizer first stages off the
ends. Run r06 placed that netlist.

r06 also showed the core reset at -0.56 ns against the recovery check of
the result port's falling-edge clock flop, which has half a cycle:

.. code-block:: text

   Startpoint: u_core.u_clocks.u_core_reset.stage2_q
   Endpoint:   u_core.u_result.port_clock_q (recovery check against rising-edge clock clk')
   ... seven fanout buffers of the reset tree, 4.27 ns
   -0.563   slack (VIOLATED)

The path was met by 0.35 ns in r05, so it rests on how the reset tree is
buffered. The result port now releases that one flop through its own
``reset_sync``, bypassed in test mode like the others, so the recovery path
starts beside it. Run r07 placed the new RTL.

.. list-table::
   :header-rows: 1

   * - run
     - core clock (ns)
     - asynchronous group (ns)
     - res_clk outputs, ideal clocks (ns)
     - chains
   * - r05
     - -0.370
     - +0.394
     - -0.789
     - 1,386 to 1,387
   * - r06
     - -0.322
     - -0.563
     - -1.054
     - 1,386 to 1,387
   * - r07
     - +0.038
     - +0.846
     - -0.973
     - 1,387 to 1,388

The ``res_clk`` figure stays an artefact of ideal clocks, as in r05.
Utilization in r07 is 51.3% (734,288 um2 of cells, 683,068 um2 of macros,
2,762,560 um2 of core). The picture is ``r07/placed.png``.
