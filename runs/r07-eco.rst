Run r07: scripted ECO on the routed database
============================================

``flow/eco.tcl`` ran once on the routed r07 database, outside make, and
took 1,871 s. It left the router with no markers. The timing figures below
come from the flow's own nominal-RC extraction, with one corner per
session. Sign-off was not run on the ECO database, and ``signoff/coswig.toml``
still names ``final.odb``, which is the layout before the ECO.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ns)
     - hold before (ns)
     - setup after (ns)
     - hold after (ns)
   * - func, slow
     - -0.229
     - -0.213
     - +0.015
     - +0.092
   * - func, fast
     - +2.67
     - -0.117
     - +2.67
     - +0.004
   * - shift and capture, slow
     - met
     - -0.625
     - met
     - -0.61
   * - shift and capture, fast
     - met
     - -0.303
     - met
     - -0.30

The ``bist`` mode matches ``func``. Hold in test mode still misses by up
to 0.61 ns, because the three test-mode clock multiplexers sit on an early
branch. The result port's launch registers then see ``clk`` about 0.6 ns
before the main tree does.

``scripts/clock_slew.tcl`` on this layout failed at the typical corner. It
found five pins over 150 ps in ``func`` and two in ``shift``, the worst
being 452 ps in the ``res_clk`` chain and 247 ps on ``u_pad_spi_sck/p2c``.
The kit's density deck failed four global rules: Activ 34.91%, GatPoly
12.70%, Metal1 34.08% and Metal2 26.62%, each against a minimum of 35%
(15% for GatPoly).
