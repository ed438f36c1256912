Run r07: clock tree
===================

The tree stage ran on the r07 placement (8 threads, 729 s). Every macro
clock arrives ahead of its read registers, as the plan asks, after timing
repair:

.. code-block:: text

   macro clock u_core.u_fft.u_buffer0_bank0.u_macro     leads its read registers by 0.217 to 0.298 ns
   macro clock u_core.u_fft.u_buffer2_bank0.u_macro     leads its read registers by 0.247 to 0.422 ns
   macro clock u_core.u_fft.u_buffer3_bank0.u_macro     leads its read registers by -0.000 to 0.136 ns
   macro clock u_core.u_window.u_coefficients.u_macro   leads its read registers by 0.007 to 0.055 ns
   check: every macro clock leads its read registers by at most 0.8 ns

The check allows 0.5 ps of rounding. A run of the older tree script, which
did not move late macro chains up the tree, left ``u_buffer3_bank0`` 46 ps
late and failed the check.

The tree database was timed again alone at the slow corner, with the
``func`` sign-off constraints, propagated clocks and placement parasitics.
The result outputs, which read -0.97 ns with ideal clocks at placement,
now count the forwarded ``res_clk`` through its own pad:

.. code-block:: text

   max_delay/setup group res_clk
   res_data[3] (output)                   31.29   27.66    3.63 (MET)
   min_delay/hold group res_clk
   res_data[2] (output)                   23.00   25.93    2.93 (MET)
   wns max 0.00
   tns max 0.00

These figures rest on placement parasitics and are estimates until the
routed layout is extracted. Detailed routing of this tree was still running
when this record was written.
