Release 2.2: BIST ends the work in flight, runs x22 to x22c
===========================================================

Release 2.2 closes the sweep in progress at a ``BIST_CMD`` write, so
that ``STATUS`` bit 0 clears then and no short-sweep flag follows, and
numbers every accepted start in ``SWEEPS`` and in byte 1 alike, in
whatever cycle BIST arrives. ``ID`` stays 0xC05C. It is made on release
2.1's final layout with five more spare gates and changes only the
Metal1 to Metal4 and Via1 to Via3 masks. The RTL and bench changes are
the patches in ``eco/2.2/``, applied after release 2.1's. The table,
spares and routing are in the *Coswig-DSP floorplan* (Release 2.2 fix),
the rules in the *Coswig-DSP interface* (Requests that meet), the bench
in *Coswig-DSP verification* and the review in *Coswig-DSP design
review* (Release 2.2 BIST fix).

All runs of this record ran at 7 back-end threads on an Intel Xeon host
with AVX-512, the first release build on such a host.

.. list-table::
   :header-rows: 1

   * - run
     - what it was
   * - t22
     - trials of the netlist change on copies of release 2.0's placed
       database, with ``equiv`` against the patched RTL's synthesis
   * - tr22
     - trials of the whole fix on release 2.0's routed database (9_route)
       with release 2.1's table applied first
   * - x22
     - ``make -j4 signoff THREADS=7 SIGNOFF_ARGS=--record`` in the working
       build: release 2.0's stages from an empty ``build/``, release 2.1's
       fix checked against its sums, release 2.2's fix and its sign-off,
       which failed ``electrical`` on one fanout and was stopped
   * - x22b
     - the same after the fanout fix, stopped in the fix's path report
   * - x22c
     - the same after the path report's fix, the sign-off of this record
   * - rel22a
     - the same command in a fresh clone with an empty ``build/``, beside
       x22, stopped after release 2.1's fix
   * - ci27
     - a CI dry run of a fresh clone at ``4327278`` with an empty HOME

The change
----------

The resampler takes ``bist_active`` and holds its open-sweep register
low while it is high, so the sweep in progress and a start that has been
accepted but has not yet begun end without a sweep end. The buffer
control's sequence counter adds ``fill_begin`` in every cycle, BIST or
not, as ``SWEEPS`` counts ``sweep_begin``.

The netlist change takes ``bist_active`` from the branch of its repair
buffer tree with a pin nearest to cluster 1_4 (``net6896``, a pin
185.9 um away), inverts it in ``spare_1_4_inv_0`` and selects the old
next state of the open-sweep register with ``spare_1_4_mux2`` while BIST
is idle. The counter's enable is one NAND of ``fill_begin`` and
``bist_active`` low, which also feeds ``sweep_open_q`` and has Metal5
wires, so it cannot be routed again. The two repair buffers that carry
it to the counter have their outputs left open, and ``spare_2_3_inv_0``
and ``inv_1`` drive their nets from ``fill_begin``.

Synthesis and equivalence
-------------------------

With the counter written as an enable (``if (fill_begin) sequence_q <=
sequence_q + 1``), the frozen synthesis of the patched RTL removed four
registers of the peak unit that release 2.0's netlist keeps:
``best_b_q[34]``, ``last_b_q[34]``, ``left_b_q[34]`` and
``right_b_q[34]``, bit 34 of laser B's squared magnitudes. ABC proved
their inputs constant in this synthesis and not in release 2.0's or
2.1's, and ``equiv`` could not prove the kept registers constant within
its budget (t22, on the placed database with both releases' tables):

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 23 s
     error registers: 4 of 5547 registers' next states are undecided: u_core.u_peak.best_b_q[34],
       u_core.u_peak.last_b_q[34], u_core.u_peak.left_b_q[34], u_core.u_peak.right_b_q[34]

Two other writings of the open-sweep term and one with the new port last
gave the same four undecided registers or seven. Written as an add of
``fill_begin``, the same function, the synthesis kept the seven bit-34
registers that release 2.0's netlist has, and ``equiv`` passed 6 of 6
items on both trial netlists. The patch uses that writing. The outcome
rests on what ABC proves in a synthesis of the whole chip, so another
RTL change may meet the same limit; it is listed under What is open in
the README.

Routing
-------

On release 2.0's routed database (tr22), the first route of the fix
stopped at one violation that the router kept through its last
iteration:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_35270_ net:net5655
     bbox = (959.6200, 1494.6800) - (959.8000, 1494.8800) on Layer Metal2

``net5655``, routed again from its new driver, reaches pin A2 of
``_79605_``, and the held via of ``_35270_`` on pin B1 of the same cell
leaves no access, as in run x21. The table now routes that two-pin net
again with the fix (``fix_reroute``). No net that the fix routes again
has a Metal5 or Via4 shape, and the enable NAND's net, which has both,
is not touched. The trial then routed with 0 violations and 0 antenna
faults in 204 s at 4 threads, and every path through the fix had
positive slack in ``func``, ``bist``, ``shift`` and ``capture``: the worst
setup path through a used spare +1.974 ns at the slow corner (through
``spare_1_4_mux2``/A1) and the worst hold path +0.234 ns at the fast
corner (release 2.1's ``spare_1_5_o21ai``).

The start
---------

x22 began from an empty ``build/`` at 00:23 UTC, before the fix was
written, and built release 2.0's stages by 04:11 (3 h 48 min). Their
DEFs and netlist equal the sums of release 2.0's release call, on this
Intel host as on the AMD host of e20c:

.. code-block:: text

   host: Intel(R) Xeon(R) Processor @ 2.00GHz, 15 cores
   flags: avx avx2 avx512bw avx512cd avx512dq avx512f avx512vl bmi1 bmi2 fma sse4_1 sse4_2
   start-digest: PASS: 12 files equal to eco/release-2.0.md5

Release 2.1's fix, with its steps moved into ``flow/eco_spares.tcl``,
wrote the patched DEF, final DEF and final netlist of its release call
rel21a, in x22 and again in x22c after two later changes of the shared
steps:

.. code-block:: text

   start-digest: patched.def: 12824537850ec25f772d066b834d3033 equal
   start-digest: final.def: 0ae7b46eaa435f275b5421e59a1ce1ee equal
   start-digest: final.v: 8b0a58af3907682ab232513a37b7f792 equal
   start-digest: PASS: 3 files equal to eco/2.2/release-2.1.md5

The fanout limit and the antenna ratio
--------------------------------------

x22's fix routed with 0 violations, its paths had positive slack, and
the GDS comparison with release 2.0 passed, but its sign-off failed one
check, on one pin, in every mode at every corner:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed, 278 s
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout6897/X 9 (at most 8)

``net6896``, the branch of the ``bist_active`` tree nearest to cluster
1_4, already drove 8 loads, and the spare inverter made a ninth. The
sign-off was stopped. The tree query now skips a net at the limit, and
the stage stops on any touched net over it. It took ``net6901``, with a
pin 335 um from the cluster, and on that branch the router's antenna
check found:

.. code-block:: text

   Net: net6901
     Pin:   spare_1_4_inv_0/A (sg13g2_inv_2)
       Layer: Metal4
         Cumulative area ratio:  221.78
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The second spare inverter of the cluster now takes the same net, and
its gate halves the ratio. x22b then stopped in the fix's path report,
since no path runs through that inverter, whose output drives nothing:

.. code-block:: text

   [ERROR FLW-0079] pins of the fix with no constrained path in func at slow:
   max spare_1_4_inv_1/A

The report now leaves out the input of a cell that drives no net, whose
net's driver it times instead. Neither fault was in the trials on release
2.0's routed database, where the nearest branch was the full one and the
route had no antenna fault.

x22c
----

x22c ran release 2.1's fix again, since its steps had changed, then the
release 2.2 fix from 05:13 UTC, in about 5 min. ``equiv`` passed on the
patched netlist before routing. The router ended at 0 violations and
the antenna check at 0, and every path through the fix had positive
slack in all four modes: the worst setup path through a used spare
+1.114 ns at the slow corner, through release 2.1's
``spare_1_5_inv_0``, and the worst hold path +0.302 ns at the fast
corner, through ``spare_2_3_inv_1``. The stage ran from 05:13:49 to
05:18:17 UTC.

Spares and nets
~~~~~~~~~~~~~~~

The fix uses five spare gates of clusters 1_4 and 2_3 and no spare
flip-flop. It touches 11 nets: 2 nets of release 2.1 gain a load and keep
their wires with a branch, 3 nets that lose a pin and 3 tie nets that
lose loads are routed again with the neighbour ``_35270_``, and 2 nets
are new. The router went from 63 violations to 0 in four iterations (63,
23, 12, 0), and 121 fill shapes near the new wires were taken out
(Metal2 31, Metal3 29, Metal4 61).

.. code-block:: text

   net                                      routing  release 2.1 layers                           release 2.2 layers
   spare_1_4_tielo_0_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   net6901                                  branch   Metal1,Metal2,Metal3,Metal4,Metal5,Via1,...  Metal1,Metal2,Metal3,Metal4,Metal5,Via1,...
   spare_1_4_tielo_2_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   _02474_                                  reroute  Metal1,Metal2,Via1                           Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   net5655                                  reroute  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   net5656                                  reroute  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   spare_2_3_tielo_0_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   u_core.fill_begin                        branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   _35270_                                  reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2

``net6901`` keeps its Metal5 and Via4 wires and gains a branch below
them. The digests of the fix are:

.. code-block:: text

   5e3e8da4e03919ba1ed5bef5bdfb8edd  patched.def
   a3bf39a85be09ff1e84d2d6e9b4c9112  final.def
   eeb1c0a1b18b09d7b2a8797143a0c7cb  final.v

Masks and the GDS comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

x22c's GDS against release 2.0's, in 116 s at 4 threads:

.. code-block:: text

   gds-compare: [2/58] Metal2.filler 10/22: 156 shapes, 534.500 um2 differ
   gds-compare: [3/58] Metal3.filler 30/22: 490 shapes, 1971.000 um2 differ
   gds-compare: [4/58] Metal4.filler 50/22: 129 shapes, 687.500 um2 differ
   gds-compare: [7/58] Metal3.drawing 30/0: 700 shapes, 872.705 um2 differ
   gds-compare: [8/58] Metal4.drawing 50/0: 132 shapes, 428.174 um2 differ
   gds-compare: [12/58] Via3.drawing 49/0: 72 shapes, 2.599 um2 differ
   gds-compare: [14/58] Via2.drawing 29/0: 291 shapes, 10.505 um2 differ
   gds-compare: [15/58] Metal2.drawing 10/0: 2138 shapes, 216.748 um2 differ
   gds-compare: [28/58] Via1.drawing 19/0: 113 shapes, 1.560 um2 differ
   gds-compare: [40/58] Metal1.drawing 8/0: 22 shapes, 0.127 um2 differ
   gds-compare: PASS: 58 layers compared, 10 differ, all of them on Metal1 to
     Metal4 or Via1 to Via3; instances and frozen texts identical

The comparison in x22c's own call found the pass mark of x22's GDS and
did not run, since the nested make holds the final GDS as old. It was run
by hand on x22c's GDS, with the lines above, and the sign-off call now
takes both pass marks out before it runs the checks. The strict antenna
check ran on x22c's GDS in its call (1,950 s, no gate over the deck's
ratios).

Sign-off
~~~~~~~~

The sign-off command (signoff 1.6d) ran from 05:20:36 to 06:29:37 UTC in
the working checkout, with the lock beside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  frozen       13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1483.000 um, ...
   PASS  lvs          25 of 25 items passed, 1779 s
   PASS  drc          3 of 3 items passed, 3846 s
   PASS  goals        11 of 11 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF OPEN coswig_eco22 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Setup slack is +0.098 ns at the slow corner and hold slack +0.043 ns at
the fast corner, as in release 2.1, with 58.43 mW (an estimate at the
typical corner) and drops of 0.77% on VDD and 0.49% on VSS. Goals:
``nets_rerouted`` 12 of at most 12, and no cell added, removed, moved or
resized. Coverage 99.7% of lines and 98.8% of branches; mutants 30 of
30 and 20 of 20. ``--record`` added 18 figures of ``coswig_eco22`` to
``runs/signoff.csv``.

The own checks then passed: ``scan-sim`` (1,386, 1,387, 1,386 and 1,387
flops), ``xcheck`` (``ID`` 0xC05C), ``em`` (worst 42.1%, VSS on Metal1),
``utilization`` (53.86% with the spares, 53.64% without), ``signal-layers``
(53 bond-pad links), ``spare-check`` (26 used spares on their table's
nets, the rest held to the plan), ``pinout-check`` and the strict antenna
check. ``make views-eco22`` wrote 25 files. x22c took 5,080 s and exited
0.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- No release call of release 2.2 ran to its end. rel22a was stopped at
  the start of its release 2.2 fix, since its table predated the fanout
  fix, and its release 2.0 and 2.1 DEFs were compared.
- No release bars (``--release``) were run on release 2.2.
- Release 2.2's fix has been made once, so its DEFs have not been
  compared with a second call.
- The GDS of release 2.2 was not compared with release 2.1's, only with
  release 2.0's base.
- Neither bench test sets BIST in the cycle of a sweep's own end, which
  the interface now gives as the boundary (design review B1).
