Run r12: scan_en in its capture window, two slew and capacitance rounds
=======================================================================

r12 is the closure run on the frozen RTL. It ran ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/``. Two
trials on r11's second-round database came first and settled the fixes
for r11's two sign-off misses.

Causes on r11
-------------

**Capture setup.** r11 missed setup in ``capture`` by 0.128 ns, from
``scan_en`` to the falling-edge register ``port_clock_q``. r11's record
said that no ECO round times ``scan_en``. That was wrong. The flow's
constraints leave ``scan_en`` free, with the input delay of the other scan
pins (40% of ``clk``) and two cycles for setup, so every round timed it,
but with 9.6 ns to the falling-edge registers where ``capture`` leaves
5 ns. With the flow's input delay for ``scan_en`` set so that the window
is 5 ns, the flow's own extraction of r11's layout reads the same path at
-0.124 ns:

.. code-block:: text

   0* | ... |   -0.164 | ... | u_core.u_mbist.all_one_q\[6\]$_DFFE_PN0P_/D
   2* | ... |   -0.124 | ... | u_core.u_result.port_clock_q$_DFFE_NN0P_/SCE
   4* | ... |    0.023 | ... | u_core.u_range.product_q\[0\]$_DFFE_PP_/D

**Capacitance.** r11's record blamed the last round's setup sizing for
``fanout10348/X`` at 322.8 fF. That was wrong too. Between the second
round's database and the final one, the net kept its driver, its eight
loads and their places, but its extracted wire grew from 0.229 to 0.287 pF
(nominal), and its routed wire was new (238 wire codes before, 248
after). The round's own detailed
routing and antenna repair had routed it again. The round judged nets
with 5% more wire capacitance than extracted, which a net that is routed
again can exceed.

Fixes
-----

* ``constraints/coswig_flow.sdc`` gives ``scan_en`` a maximum input delay
  of 1.5 cycles less 5 ns (8.04 ns), so that under the two-cycle setup the
  falling-edge registers get the 5 ns of ``capture``. Every repair of the
  flow then sees the ``scan_en`` tree as ``capture`` does.
* The slew and capacitance round sizes cells for setup first, with 0.1 ns
  of margin, and then judges every net with 30% more wire capacitance.
* That round now runs twice (``eco_3`` writes ``13_eco``, ``eco_4`` writes
  ``final``), because its routing moves and lengthens some nets that it
  did not repair.

Trials on r11's layout
----------------------

Each trial ran the round's script on r11's ``12_eco`` database at 4
threads, outside ``make``, and the last one was judged by ``signoff run
--only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - trial
     - round
     - result
   * - 1
     - sizing first, 5% margin: 40 drivers (34 upsized, 6 buffered)
     - ``fanout10348/X`` 0.34 pF and ``fanout10305/X`` 0.30 pF in the flow's
       extraction, both over
   * - 2
     - sizing first, 30% margin: 163 drivers (138 upsized, 25 buffered),
       513 nets routed again
     - ``fanout10348`` mended. Three read registers' outputs over (sign-off:
       ``read_data_q31[18]`` 327.1 fF, ``read_data_q31[7]`` 315.8 fF). Their
       scan chain neighbours had become ``sdfrbpq_2``, and legalization
       moved them up to 37 um. Slack passed 78 of 78 items, with
       ``capture`` at +0.403 ns.
   * - 3
     - the same round again on trial 2's extraction: 14 drivers (12
       upsized, 2 buffered), 62 nets routed again, no router marker
     - ``electrical`` 37 of 37 and ``slack`` 78 of 78 passed. Setup
       +0.098 ns in ``func`` and ``bist``, +0.981 ns in ``shift``, +0.427 ns
       in ``capture``. Hold +0.045 ns (fast).

The trials' hold fell from r11's +0.060 ns to +0.045 ns, because the
round upsizes more cells. The round does not repair hold.

The run
-------

r12 started ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``b9e9ca1`` with an empty ``build/``. While it routed, the trials above
landed (``d2ff795``), so ``make`` was stopped as ``eco_3`` began, the clone
was brought to that commit, and ``make`` went on. Its stage keys showed
that only ``eco_3``, ``eco_4`` and the GDS had new inputs, so every earlier
database is the same as a run from the later commit would give.

With those scripts the run reached sign-off, but ``eco_4`` had left one
path at -0.150 ns in the flow's extraction. Its sizing had taken the path
into ``u_cordic.y_q[17]`` from -0.020 to +0.085 ns estimated, and routing
gave -0.150 ns:

.. code-block:: text

     2    0.106    1.367    1.105    8.332 ^ _83492_/Y (sg13g2_xnor2_1)
     2    0.046    0.727    0.654   11.331 ^ _88545_/Y (sg13g2_o21ai_1)
                                    -0.150   slack (VIOLATED)

Neither cell has a stronger twin, so sizing can't speed them up. The
sign-off run was stopped, and two rounds that repair setup with buffers
replaced the second slew and capacitance round (``eco_4`` and ``eco_5``,
commit ``588d13f``). In the first try ``repair_timing`` stopped with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_83493_/Y' and net '_38950_' at grid (1270800, 1054800): found route to 1 pins, expected 2

because a routed database read back into an ECO session has no global
routes to build buffer trees from. The rounds now put a ``buf_4`` at the
pin of each driver on a path within 0.1 ns of a miss whose stage takes
more than 0.4 ns and that has no stronger twin, then size and repair
slew and capacitance as before (commit ``0d8d160``). On ``13_eco`` that
buffers five drivers. ``make`` then went on from ``eco_4``.

The flow's own figures, worst ``clk`` setup at the slow corner on its own
extraction, with the rounds that changed:

.. list-table::
   :header-rows: 1

   * - stage
     - r11
     - r12
   * - ``eco_2``
     - -0.16 ns
     - -0.09 ns
   * - ``eco_3``
     - -0.04 ns, then +0.14 ns with the setup sizing
     - -0.02 ns
   * - ``eco_4``
     - not run
     - +0.19 ns (5 drivers buffered, 18 cells upsized, 1 buffered for
       capacitance, 131 nets routed again)
   * - ``eco_5``
     - not run
     - +0.19 ns, no change

Stage times of r12: placement 278 s, tree 690 s, scan hold 77 s, routing
2,342 s, finishing 138 s, ``eco_1`` 2,091 s, ``eco_2`` 1,288 s, ``eco_3``
1,458 s, ``eco_4`` 1,421 s, ``eco_5`` 454 s and the GDS 152 s.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off command in full on
r12's final database and GDS (DRC 4,689 s, LVS 2,487 s, at 8 cores beside
the release run), then the own checks and the hand-off views. The tool's
summary:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 681 s
   PASS  slack        78 of 78 items passed, 690 s
   OPEN  routing      5 of 6 items passed, 817 s
           fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1483.000 um, ...
   PASS  drc          3 of 3 items passed, 4689 s
   SIGNOFF OPEN coswig (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the ``tool:`` row of ``top_layer``, which signoff
1.6d still fails with the same 53 bond-pad ports as before (a run of the
``routing`` check alone on r11's layout gave the same list).

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
     - guard band
   * - setup, ``func`` and ``bist``, slow
     - +0.142 ns
     - +0.192 ns
     - at least +0.05 ns
   * - setup, ``shift``, slow
     - +1.05 ns
     - +0.835 ns
     -
   * - setup, ``capture``, slow
     - -0.128 ns (miss)
     - +0.480 ns
     -
   * - hold, worst (fast)
     - +0.060 ns
     - +0.063 ns
     - no worse than r09 (+0.055 ns)
   * - clock pin slew, typical
     - 110.8 ps
     - 118.3 ps
     - at most 140 ps
   * - slew and capacitance misses, slow
     - 1 (322.8 fF against 300)
     - 0
     -
   * - ``adc_clk`` port registers from their mean, slow
     - 0.235 ns
     - 0.226 ns
     -
   * - cell area
     - 793,036 um2
     - 793,439 um2
     -
   * - utilization
     - 53.4%
     - 53.4%
     -
   * - wire length
     - 2,961,783 um
     - 2,939,513 um
     -
   * - power, typical (estimate)
     - 57.90 mW
     - 57.84 mW
     -
   * - IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.78%, 0.50%
     - 0.78%, 0.50%
     -

DRC passes with the density rules, LVS passes 25 of 25 items, and
``rtl``, ``equiv``, ``gatesim`` (24 of 24) and ``mutants`` (30 of 30 and
20 of 20) pass. The own checks: ``scan-sim`` (four chains shifted bit for bit,
every flop at its listed position, 134 s), ``xcheck`` (5,039 samples, none
unknown), ``em`` (worst 34.0% on Metal1 of ``VDD``), ``utilization``
(53.4%), ``signal-layers`` (53 pad links, nothing else above Metal5) and
``pinout-check`` all passed. ``make views`` wrote
25 files, each read back.

Stricter antenna deck
---------------------

The kit's antenna deck, changed so that a diode that only a higher metal
joins earns no credit, was run by hand with KLayout on both GDS files.

.. list-table::
   :header-rows: 1

   * - GDS
     - time
     - gates over a ratio of 200
   * - r11
     - 2,634 s
     - one, 234.9 at (1390.3, 2239.4) um
   * - r12
     - 3,059 s
     - three: 200.2 at (1012.9, 1196.2) um, 200.5 at (1370.4, 2235.4) um,
       239.4 at (729.9, 1465.2) um

Two of r12's gates are within about 0.3% of the ratio. The third needs a
diode, which a further ECO round would add. That round and its sign-off
were not run.

Release bars
------------

``signoff run signoff/coswig.toml --release`` ran twice on r12's final
database and GDS, beside the recorded run, at 6 and 7 cores. The first
try began at the same time as the recorded run and compared its figures
with r11's record, since r12's was not yet written, so ``record`` failed
on ``setup_slack_ns`` (0.19236 against -0.12845) and
``excepted_endpoints`` (6,220 against 6,180). The second began once the
record was committed (``ee9d7bf``), in a clone at that commit, and ended

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 941 s
   PASS  drc          3 of 3 items passed, 2253 s
   PASS  lvs          25 of 25 items passed, 2476 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars let nothing stay open, so the ``tool:`` row of
``top_layer`` fails them, and release 1.0 stands as not signed off for
that item alone. Its figures equal the recorded run's.

Not run
-------

No ECO round for the antenna gate at 239.4 was run.
