Run r11: read registers beside their macros, a tree built to the slew limit
==========================================================================

r11 is the margin run on the frozen RTL. It ran ``make gds`` from an
empty ``build/`` at the pinned thread counts (placement 4, every later
stage 10), and then ``make signoff SIGNOFF_ARGS=--record`` on the merged
commit, so the sign-off figures in ``runs/signoff.csv`` are its own.

Causes on r09
-------------

r09 passed setup at the slow corner by 6 ps and the clock pin slew at
typical by 0.5 ps. The 20 worst setup paths of ``func`` and ``bist`` at the
slow corner were all SRAM reads of buffer 3 into ``read_data_q30`` and
``read_data_q31``. The worst one, read on r09's final layout with the
sign-off parasitics:

.. code-block:: text

   3.391 ^ u_core.u_fft.u_buffer3_bank0.u_macro/A_CLK
  10.167 ^ u_core.u_fft.u_buffer3_bank0.u_macro/A_DOUT[11]
  10.447 ^ wire10667/X (sg13g2_buf_4)
  10.761 ^ wire7465/X (sg13g2_buf_4)
  11.009 ^ wire7464/X (sg13g2_buf_4)
  11.322 ^ wire7463/X (sg13g2_buf_4)
  11.345 ^ u_core.u_fft.read_data_q30[11]$_DFF_P_/D
   0.006   slack (MET)

Global placement had pulled the read register about 800 um into the
band, towards the engine, so the read data crossed four repeaters
(1.18 ns), against the 50 um that the read budget allows. The tree stage
hangs each macro clock on the branch of its read registers, so the same
distance put six repeaters into the macro clock, which then arrived
0.33 ns after the register's clock instead of ahead of it.

The only clock pins over 140 ps at typical were two interpolator
registers (148.3 and 149.5 ps). Their branches, and the branches over
150 ps at the slow corner (18 pins), were driven by ``buf_8`` tree
buffers with 157 to 168 fF of load, most of it wire. Legalization had put
some leaf buffers 250 um from their sinks, beyond a macro.

Fixes
-----

* ``place_read_registers`` (``flow/common.tcl``) fixes every register
  that takes an ``A_DOUT`` pin in the first rows outside its macro's pin
  edge, under its pin, before the scan stage's rough placement and before
  global placement. The placement stage releases them after global
  placement. 272 registers, at most 34.7 um from their pins.
* The tree stage turns every tree ``buf_8`` whose loads see more than
  130 ps at the slow corner estimate into a ``buf_16`` (18 on r11),
  so the tree is built to the limit at the slow corner.
* The slew and capacitance round ends with a setup repair by sizing and
  pin swaps only, with 60 ps of margin (see below).

The tree stage's macro clocks now need 7 repeaters instead of 29 (r10), and
every macro clock leads its read registers by 0 to 0.29 ns.

What the fixes moved
--------------------

The read registers' outputs now travel to the engine and the peak unit
instead of their inputs, and BIST compares them from beside the macros.
After the first timing round the worst paths were the peak unit's read
data and select nets (-1.36 ns in the flow, a ``buf_1`` that the round's
``repair_design`` had put on a 320 fF net), and after the second round
BIST's comparison of all read registers (-0.16 ns, the same kind of
net). The second round and the slew and capacitance round repaired both.
The slew and capacitance round then left ``u_range.product_q[0]`` at
-0.04 ns in the flow's extraction, which sign-off matches within a few
picoseconds (r09: 0.01 ns in the flow, 0.006 ns in sign-off; r10: 0.00
and 0.003 ns). The round now sizes cells on the paths that miss setup,
after its slew and capacitance repairs.

The flow's own figures, worst ``clk`` setup at the slow corner on its own
extraction, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - r10
     - r11
   * - placement, ideal clocks
     - -1.23 ns
     - -1.37 ns
   * - global route, after repair
     - -0.06 ns
     - -0.33 ns
   * - ``finish`` (extracted)
     - -0.05 ns
     - -0.76 ns
   * - ``eco_1``
     - +0.01 ns
     - -1.36 ns
   * - ``eco_2``
     - 0.00 ns
     - -0.16 ns
   * - ``eco_3``
     - 0.00 ns
     - -0.04 ns, then +0.14 ns with the setup sizing

Stage times of r11: placement 328 s, tree 851 s, scan hold 87 s, routing
2,682 s, finishing 139 s, ``eco_1`` 2,593 s, ``eco_2`` 2,223 s, ``eco_3``
1,185 s and the GDS 175 s. r10 ran beside it for most of that time, so
the times are longer than r09's. The third round and the GDS ran a second
time after the setup sizing was added to the round. Every earlier stage
kept its database, because its stage key did not change.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off command in full on
r11's final database and GDS (DRC 4,632 s, LVS 2,581 s), then the own
checks and the hand-off views. The tool's summary:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10348/X 322.8 fF (at most 300)
   fail setup/capture/slow_1p08V_125C: -0.12845 ns (at least 0), scan_en to u_core.u_result.port_clock_q$_DFFE_NN0P_/SCE; 1 of 17655 endpoints miss, by 0.1284 ns in all
   PASS  drc          3 of 3 items passed, 4632 s
   SIGNOFF FAIL coswig (not signed off): 26 passed; failed: slack, electrical; open: routing

The two misses were added to ``signoff/pending`` while the run went on,
after it had read that file, so the run counts them as failed. A run of
the three groups concerned on the same layout (``--only
electrical,slack,routing``) then read the rows and ended
``SIGNOFF PARTIAL ... open: routing, slack, electrical``, so each row
matches its item.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
     - guard band
   * - setup, ``func`` and ``bist``, slow
     - +0.006 ns
     - +0.142 ns
     - at least +0.05 ns
   * - setup, ``shift``, slow
     - +1.03 ns
     - +1.05 ns
     -
   * - setup, ``capture``, slow
     - +0.46 ns
     - -0.128 ns (miss)
     -
   * - hold, worst (``capture`` and ``shift``, fast)
     - +0.055 ns
     - +0.060 ns
     - no worse than r09
   * - clock pin slew, typical
     - 149.5 ps
     - 110.8 ps
     - at most 140 ps
   * - capacitance misses, slow
     - 0
     - 1 (322.8 fF against 300)
     -
   * - cell area
     - 796,826 um2
     - 793,036 um2
     -
   * - utilization
     - 53.5%
     - 53.4%
     -
   * - wire length
     - 2,909,799 um
     - 2,961,783 um
     -
   * - power, typical (estimate)
     - 57.86 mW
     - 57.90 mW
     -
   * - IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.79%, 0.50%
     - 0.78%, 0.50%
     -

DRC passes with the density rules, LVS passes 25 of 25 items, and
``rtl``, ``equiv``, ``gatesim`` (24 of 24, with the SRAM pin rules and the
``test_mode`` run) and ``mutants`` (30 of 30 and 20 of 20) pass. The own
checks passed: ``scan-sim`` (every flop at its listed position, 159 s),
``xcheck`` (5,039 samples, none unknown), ``em`` (worst 35.5% on Metal1
of ``VDD``), ``utilization`` (53.4%), ``signal-layers`` (53 pad links,
nothing else above Metal5) and ``pinout-check``. ``make bad-inputs``
showed all seven failing on their bad inputs. ``make views`` wrote 25
files.

Causes of the two misses
------------------------

``fanout10348`` was within its limit when the slew and capacitance
repair ran. The setup sizing that follows it in the same round enlarged
its loads. The sizing has to run first, so that the slew and capacitance
repair sees the final cells.

The capture miss is on ``scan_en``, which reaches the falling-edge
register ``port_clock_q`` half a test cycle after its 20 ns input delay.
The scan hold stage repairs that setup with 0.2 ns of margin on placement
estimates. After routing, the tree behind its hold cells has ``buf_1``
stages on 243 fF and a delay cell on 206 fF. The ECO rounds never time
``scan_en``, because it is constant in the flow's constraints. r10 had
+0.23 ns here and r09 +0.46 ns. A larger margin in the scan hold stage,
or a repair of the ``capture`` setup in the last ECO round, is the next
step. Neither fix was run, because a route and a sign-off take longer
than the time that was left.

Not run
-------

The stricter antenna deck was not run. The release bars were not run.
