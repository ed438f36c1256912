Run e16: one make call from an empty build folder at the final flow commit
==========================================================================

e16 is one ``make -j4 signoff THREADS=10 SIGNOFF_ARGS=--record`` call in
a fresh clone at ``6b24e44``, with ``build/`` linked to a new, empty
folder. It ran every stage from synthesis to the GDS, the sign-off
command, the own checks and the hand-off views. ``make antenna-strict``
ran by hand beside the sign-off command once the GDS was written (the
same make rule on the same GDS), so the call found its pass mark up to
date. It ran beside e15b's sign-off, its release run, a bad-input run and
two CI runs, so the machine was loaded above its 15 cores at times.

Stage times at ten threads:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - ``scan``, ``pdn``, ``place``
     - 83, 28, 182
   * - ``cts``, ``test_hold``
     - 436, 53
   * - ``route``
     - 2,466
   * - ``finish``
     - 110
   * - ``eco_1`` to ``eco_6``
     - 1,399, 1,302, 1,208, 1,068, 412, 443
   * - ``gds``
     - 171

The GDS was written 2 h 37 min after the call (23:01 to 01:38).

Repeatability
-------------

The DEF written by every stage from placement to ``final`` (``7_place``,
``10_finish``, ``11_eco`` to ``15_eco`` and ``final``) and the final
netlist are byte for byte equal to e15's and e15b's (``md5sum`` and
``cmp``), although e15 ran at ``2506546`` and e16 under a heavier load.
The GDS files differ in their bytes (the stream records its write time),
not compared further. The hold repair of ``eco_6`` gave the same line as
in e15b:

.. code-block:: text

   u_core.u_fft.u_buffer2_bank1.u_macro/A_ADDR[0]: hold -0.012 ns, 1 delay cells, now 0.217 ns

Sign-off
--------

The sign-off command (signoff 1.6d) ended:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 241 s
   OPEN  routing      5 of 6 items passed, 866 s
   PASS  lvs          25 of 25 items passed, 2333 s
   PASS  drc          3 of 3 items passed, 3667 s
   SIGNOFF OPEN coswig (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of ``top_layer``, with the same 53
bond-pad ports. Of the 130 figures in the run's report, 129 are equal to
e15b's; the one that differs is the RTL simulation's run time (11.2 s
against 8.7 s). The ``runs/signoff.csv`` that the call recorded is equal
to e15b's, byte for byte. The whole call took 13,346 s (3 h 42 min) and
exited 0.

Figures, all equal to e15b's (run record e15):

.. list-table::
   :header-rows: 1

   * - figure
     - e16
   * - setup, ``func`` and ``bist``, slow
     - +0.116 ns
   * - setup, ``shift`` and ``capture``, slow
     - +0.881 ns and +0.881 ns
   * - hold, fast
     - +0.064 ns
   * - clock pin slew, typical
     - 102.0 ps
   * - ``adc_clk`` port registers from their mean, slow
     - 0.206 ns
   * - cell area, utilization
     - 801,883 um2, 53.7%
   * - wire length
     - 2,986,821 um
   * - static IR drop, ``VDD`` (estimate)
     - 0.85%
   * - power at typical (estimate)
     - 58.0 mW

The own checks passed: ``antenna-strict`` (2,409 s, no gate over the
deck's ratios), ``scan-sim`` (four chains bit for bit, every flop at its
listed position), ``xcheck`` (none unknown), ``em`` (worst 37.4% of the
limit, on Metal1 of ``VSS``), ``utilization`` (53.7%), ``signal-layers``
(53 pad links, no other shape above Metal5) and ``pinout-check``. ``make
views`` wrote 25 files, each read back.

Not run
-------

- ``make bad-inputs`` on e16's build folder (it ran on e15b's, whose
  databases are the same, 9 of 9).
- The release bars on e16 (they ran on e15b's layout).
