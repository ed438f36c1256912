Run e15: one make call from an empty build folder, and hold repair in the last ECO round
=======================================================================================

e15 is one ``make -j4 signoff THREADS=10 SIGNOFF_ARGS=--record`` call in
a fresh clone at ``2506546``, with ``build/`` linked to a new, empty
folder. It ran every stage from synthesis to the GDS and the sign-off
command, and failed sign-off on one hold path. e15b is the same clone and
build folder after the fix below (commit ``6b24e44``): one more ``make
-j4 signoff THREADS=10 SIGNOFF_ARGS=--record`` call, in which only
``eco_6``, the GDS, the sign-off command, the own checks and the views ran
again, since no other stage's inputs had changed.

So the final layout is not one ``make signoff`` call from an empty
folder: ``eco_1`` to ``eco_5`` come from e15 at ``2506546``, whose inputs
to those stages are the same as at ``6b24e44``.

e15, from an empty folder
-------------------------

Stage times at ten threads, with a CI run and nothing else beside them:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - ``scan``, ``pdn``, ``place``
     - 94, 34, 255
   * - ``cts``, ``test_hold``
     - 515, 56
   * - ``route``
     - 2,293
   * - ``finish``
     - 96
   * - ``eco_1`` to ``eco_6``
     - 1,128, 1,238, 1,153, 1,046, 390, 325
   * - ``gds``
     - 130

The GDS was written 2 h 28 min after the call (19:40 to 22:08). The
gate-size antenna round found no gate over the kit's rule, and the
router's check found none after it. ``make antenna-strict`` ran by hand
on the GDS beside the sign-off command and passed (2,083 s). The sign-off
command (signoff 1.6d) ended:

.. code-block:: text

   FAIL  slack        74 of 78 items passed, 227 s
           fail hold/func/fast_1p32V_m40C: -0.01178 ns (at least 0), u_core.u_fft.bank_address_q[45]$_DFF_P_/Q to u_core.u_fft.u_buffer2_bank1.u_macro/A_ADDR[0]; 1 of 11954 endpoints miss, by 0.01178 ns in all
   PASS  lvs          25 of 25 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 3129 s
   SIGNOFF FAIL coswig (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The same endpoint missed in all four modes. The make call was stopped
after the sign-off command, so e15's own checks (other than
``antenna-strict``) and views did not run.

Cause
-----

The path is a register, one repair buffer (``wire7651``, ``buf_4``) and
the SRAM's address pin: 0.41 ns of data delay at the fast corner, against
a macro clock that arrives 0.17 ns after the register's (sign-off's
report, and the trial session below).
The flow's own reading of hold after each ECO round (the extracted
parasitics scaled to the fast corner, two decimals) shows where it went:

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - worst hold after the round
   * - ``eco_1``, ``eco_2``
     - timing, hold margin 0.03 ns ("No hold violations found")
     - +0.07 ns, +0.07 ns
   * - ``eco_3``
     - slew and capacitance: 129 cells upsized, 27 drivers buffered
     - -0.01 ns
   * - ``eco_4``, ``eco_5``
     - setup, slew and capacitance
     - -0.01 ns, -0.01 ns

No round after ``eco_2`` repaired hold, so what the sizing rounds took
from a path stayed taken. e14 ran the same rounds and ended at +0.060 ns;
its routes differed from e15's from the routing stage on (the flow is not
bit-exact from one call to the next), and its sizing rounds cut no hold
path below zero.

A trial of ``repair_timing -hold -hold_margin 0.03`` on e15's ``15_eco``
database, in memory (OpenROAD, four threads), found the one endpoint at
-0.012 ns, made no change to the netlist (0 resized, 0 buffers), and then
read the path at +0.053 ns. The nets that it had tried and taken back had
lost their extracted parasitics, so the figure was not the path's. That
command was therefore not used.

Fix
---

``flow/eco_hold.tcl`` (commit ``6b24e44``) repairs hold at the start of
the last ECO round, ``eco_6``, before the gate-size antenna repair
(``flow/eco_final.tcl`` sources both). Each fast-corner endpoint under
0.03 ns gets up to four ``dlygate4sd3_1`` cells at its pin, each read on
the extracted parasitics, as the timing rounds do for the launch
registers of the divided clock. A pin with less than 0.5 ns of setup at
the slow corner is reported and left; ports are left to the port
constraints. A trial on e15's ``15_eco`` database, in memory:

.. code-block:: text

   hold repair: 1 pins under 0.03 ns at the fast corner
     u_core.u_fft.u_buffer2_bank1.u_macro/A_ADDR[0]: hold -0.012 ns, 1 delay cells, now 0.217 ns
   hold repair: 1 delay cells

e15b, the last round again
--------------------------

``eco_6`` in the flow gave the same three lines, then "ECO changed 2
nets" and "routing violations: 0", and the round's own reading of hold
after extraction was +0.06 ns (420 s). The whole call took 4,162 s. The
sign-off command ended:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 214 s
   OPEN  routing      5 of 6 items passed, 722 s
   PASS  lvs          25 of 25 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 3388 s
   SIGNOFF OPEN coswig (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of ``top_layer``, with the same 53
bond-pad ports as on r09 to e14. ``runs/signoff.csv`` is recorded from
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - e14
     - e15b
   * - setup, ``func`` and ``bist``, slow
     - +0.148 ns
     - +0.116 ns (``u_resampler.slot_b_q`` to ``offset_a_q[1]``)
   * - setup, ``shift`` and ``capture``, slow
     - +0.913 ns and +0.325 ns
     - +0.881 ns and +0.881 ns
   * - hold, fast
     - +0.060 ns
     - +0.064 ns (``u_fft.bank_enable_q[1]`` to ``u_buffer0_bank1`` ``A_MEN``)
   * - clock pin slew, typical
     - 126.3 ps
     - 102.0 ps
   * - ``adc_clk`` port registers from their mean, slow
     - 0.217 ns
     - 0.206 ns
   * - cell area, utilization
     - 801,070 um2, 53.7%
     - 801,883 um2, 53.7%
   * - antenna diodes
     - 2,003
     - 2,022
   * - wire length
     - 2,995,510 um
     - 2,986,821 um
   * - static IR drop, ``VDD`` (estimate)
     - 0.79%
     - 0.85% (10.2 mV)
   * - power at typical (estimate)
     - 58.0 mW
     - 58.0 mW
   * - gates over 200 in the stricter antenna deck
     - 0
     - 0

The project's guard bands (setup of at least +0.05 ns in every mode at
the slow corner, clock pins at most 140 ps at typical) still hold.

The own checks passed: ``antenna-strict`` (2,125 s, no gate over the
deck's ratios; run by hand with ``make antenna-strict`` on the new GDS
beside the sign-off command, so ``make signoff`` found its pass mark up
to date), ``scan-sim`` (125 s, four chains bit for bit, every flop at its
listed position), ``xcheck`` (5,039 samples, none unknown), ``em``
(worst 37.4% of the limit, on Metal1 of ``VSS``), ``utilization`` (53.7%),
``signal-layers`` (53 pad links, no other shape above Metal5) and
``pinout-check``. ``make views`` wrote 25 files, each read back.

``make bad-inputs`` then ran on e15b's build folder, and all nine checks
failed on their bad inputs (286 s). The ninth is new: the gate-size
antenna round's report reader stops with ``FLW-0045`` on e14's antenna
report with each ``(VIOLATED)`` reworded, after reading the report as
written to its one gate (``tests/cases/antenna_report_reworded.tcl``).
This closes the weakness listed in run record e14.

Release bars
------------

``signoff run signoff/coswig.toml --release --out build/signoff-release``
ran on e15b's database and GDS in the same clone, with e15b's
``runs/signoff.csv`` (2,120 s):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 800 s
   PASS  drc          3 of 3 items passed, 1994 s
   PASS  lvs          25 of 25 items passed, 2109 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars the open ``tool:`` row fails, and nothing else
did. The release's DRC ran the kit's main deck and density, not its extra
rules ("this is a release of over 10,000 cells"); the sign-off run above
ran them and passed.

Not run
-------

- A single ``make signoff`` call from an empty folder at ``6b24e44``
  was not part of this run. Run e16, started at the same time as e15b,
  is that call (run record e16).
