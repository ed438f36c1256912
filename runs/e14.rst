Run e14: antenna repair against a tightened ratio, rebuilt from an empty build folder
=====================================================================================

e14 is the rebuild of the final flow from an empty build folder, in a
fresh clone with ``build/`` linked to a new, empty folder. It ran in three
steps, each a ``make`` in that clone, and every stage that the final
layout rests on ran from the inputs that the final commit gives it:

- ``make test_hold`` at ``b983a56``: synthesis to the tree and scan hold
  stages, whose inputs the later commits do not change (their keys
  matched, and they were not run again);
- ``make -j4 signoff SIGNOFF_ARGS=--record`` at ``f956c01``: routing and
  ``eco_1`` to ``eco_5``, which then wrote ``final.odb``. The sign-off
  command was stopped after its first checks, because the router's own
  check still found one gate over the kit's rule (below);
- ``make -j4 signoff SIGNOFF_ARGS=--record`` at ``40af220``: ``eco_5``
  again (its output was renamed to ``15_eco``), the new round ``eco_6``,
  the GDS, the sign-off command, the own checks and the hand-off views.

So e14 is not one ``make signoff`` invocation from an empty folder, but
no stage in it ran from a database that an earlier flow made.

Cause
-----

The rebuild e13 (run record r13) failed the stricter antenna deck on two
gates that the named-pin diode round of r13 did not reach. A probe of
e13's GDS (KLayout's netlist extractor up to Metal3, run by hand) and the
router's ``check_antennas -verbose -net`` on e13's ``final.odb`` gave:

.. list-table::
   :header-rows: 1

   * - gate
     - net and route
     - stricter deck
     - OpenROAD, cumulative
   * - ``u_buffer0_bank1.u_macro/A_ADDR[0]``
     - ``net7637``, 190 um of Metal2 from the macro's pin to a Metal3
       trunk, driver joined on Metal3
     - 237.3 at Metal2
     - 191.7 at Metal2
   * - ``u_buffer3_bank0.u_macro/A_BIST_ADDR[5]``
     - ``net10103``, 266 um of Metal2 and 650 um of Metal3 shared with a
       repeater's input, driver joined on Metal4
     - 225.9 at Metal3
     - 156.6 at Metal3

Both checks give the driver's diffusion credit only from the layer on
which it is joined. The difference is the SRAM's own metal behind the
pin, which its LEF gives as ``ANTENNAPARTIALMETALAREA`` and which
OpenROAD's check leaves out: up to 10.6 um2 of Metal2 and 3.5 um2 of
Metal3 at a gate area of 0.20 um2, or up to 71 of the ratio. The flow's
``repair_antennas -ratio_margin 30`` did not cover it, because OpenROAD
applies the margin to the partial ratios only (``checkPAR`` and
``checkPSR`` of its antenna checker), and the kit's technology LEF sets
only the cumulative ratio (200) on the metals. A repair of e13's
``final.odb`` with ``-ratio_margin 40`` found 0 violations.

Fix
---

``flow/antenna.tcl`` cuts the cumulative ratio of every metal in the
session's technology to 60% of the kit's (120) while antennas are
repaired, and puts it back before the database is written. The routing
stage repairs so on the global routes and, after detailed routing, on the
detailed routes of every net, at most three rounds. Every ECO round ends
with the same repair of every net. The named-pin round ``eco_6`` is gone,
and ``eco_5`` writes ``final.odb``. A trial on e13's ``final.odb`` found
247 nets over the tightened ratio, among them both failing nets, and one
repair put 679 diodes on them.

The repairs on e14, at the tightened ratio:

.. list-table::
   :header-rows: 1

   * - stage
     - nets over 120, diodes added, by round
   * - ``route``, global routes
     - 583 nets; 1,125, 145, 15, 9 and 6 diodes in five iterations
   * - ``route``, detailed routes
     - 175 nets and 360 diodes, 23 and 65, 2 and 2; one net left
   * - ``eco_1``
     - 44 and 91, 4 and 10, 1 and 1
   * - ``eco_2``
     - 23 and 68, 4 and 7, 1 and 1
   * - ``eco_3``
     - 33 and 67, 6 and 12, 2 and 2
   * - ``eco_4``
     - 5 and 12, 1 and 1, 1 and 1
   * - ``eco_5``
     - 1 and 1 in each of three rounds, the same net

The final layout has 2,003 diodes, against 776 on e13.

One gate did not converge. The input of ``fanout6750``, a ``buf_1`` on
``net10528``, sits at the end of a 230 um Metal2 run to a repeater that
its driver joins only on Metal3. Every round put one more diode on the
net, but with no free site beside the gate the diodes landed 26 to 100 um
north of it and the router joined them on Metal3. After ``eco_5`` the
net had 15 diodes, and both checks still read the gate over the rule:

.. code-block:: text

   Pin:   fanout6750/A (sg13g2_buf_1)
     Layer: Metal2
       Cumulative area ratio:  253.97
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

   antenna-strict: gate shape at (1177.980, 858.820) to (1178.110, 859.370) um, ratio 254.7, Ant.b_Metal2, ...
   antenna-strict: FAIL: 2 gate shapes over the deck's ratios

That stricter run (2,295 s, on the GDS of ``eco_5``'s ``final.odb``)
found no other gate, so every SRAM input was under 200 there.

Second fix
----------

``flow/eco_6.tcl`` adds a last ECO round. Its repair
(``flow/eco_antenna_gates.tcl``) reads the router's check at the kit's
rule, and swaps each flagged cell for the smallest twin of its family
whose input gate area brings the ratio to 80% of the rule. A macro pin
or a cell without such a twin is reported and left.

.. code-block:: text

   antenna gates over the kit's rule: 1
     fanout6750/A: 1.27 times the rule, sg13g2_buf_1 to sg13g2_buf_4
   antenna repair by gate size: 1 cells
   ECO changed 2 nets
   routing violations: 0
   eco_6: 457.55 s, 5082820 kB

Sign-off
--------

The sign-off command ran on e14's final database and GDS (signoff 1.6d):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 192 s
   PASS  slack        78 of 78 items passed, 299 s
   OPEN  routing      5 of 6 items passed, 829 s
   PASS  lvs          25 of 25 items passed, 2532 s
   PASS  drc          3 of 3 items passed, 4177 s
   SIGNOFF OPEN coswig (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of ``top_layer``, with the same 53
bond-pad ports as on r09 to r13. ``runs/signoff.csv`` is recorded from
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - e14
   * - setup, ``func`` and ``bist``, slow
     - +0.191 ns
     - +0.148 ns (``u_twiddle.octant_index_q[0]`` to ``sine[7]``)
   * - setup, ``shift`` and ``capture``, slow
     - +0.835 ns and +0.480 ns
     - +0.913 ns and +0.325 ns
   * - hold, fast
     - +0.063 ns
     - +0.060 ns
   * - clock pin slew, typical
     - 118.3 ps
     - 126.3 ps
   * - ``adc_clk`` port registers from their mean, slow
     - 0.226 ns
     - 0.217 ns
   * - cell area, utilization
     - 793,455 um2, 53.4%
     - 801,070 um2, 53.7%
   * - antenna diodes
     - 794
     - 2,003
   * - wire length
     - 2,939,557 um
     - 2,995,510 um
   * - static IR drop, ``VDD`` (estimate)
     - 0.78%
     - 0.79%
   * - power at typical (estimate)
     - 57.8 mW
     - 58.0 mW
   * - gates over 200 in the stricter antenna deck
     - 0
     - 0

The project's guard bands (setup of at least +0.05 ns in every mode at
the slow corner, clock pins at most 140 ps at typical) still hold.

The own checks passed: ``antenna-strict`` (2,775 s, no gate over the
deck's ratios), ``scan-sim`` (136 s, every flop at its listed position),
``xcheck`` (5,039 samples, none unknown), ``em`` (worst 34.2% on Metal1 of
``VDD``), ``utilization`` (53.7%), ``signal-layers`` (53 pad links) and
``pinout-check``. ``antenna-strict`` ran by hand with ``make
antenna-strict`` on the final GDS beside the sign-off command, so ``make
signoff`` found its pass mark up to date. ``make views`` wrote 25 files,
each read back. The whole ``make`` at ``40af220`` took 107 minutes.

``make bad-inputs`` then ran on e14's build folder, and all eight checks
failed on their bad inputs (10 minutes beside other runs).

Not run: a single ``make signoff`` call at the final commit from an empty
folder.

A weakness of the new round: ``flow/eco_antenna_gates.tcl`` does not
compare the number of pins that it read from the report with the count
that ``check_antennas`` returns. A change of the report's format would
leave the round doing nothing, and only sign-off's antenna check would
then show the gate. Commit ``2506546`` added that comparison
(``FLW-0045``); run record e15 shows it failing on a reworded report.
