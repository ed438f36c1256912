Run r13: antenna diodes at three gates
======================================

r13 adds one ECO round to r12's flow. It puts an antenna diode at each of
the three gates that the stricter antenna deck marked on r12's GDS, and
then runs the full sign-off, the own checks and the hand-off views. It
ran ``make signoff SIGNOFF_ARGS="--record -j 12"`` in the clone that had
built r12, on a copy of r12's build folder, at commit ``2fbe7bc``. Every
stage up to ``eco_4`` kept its key and was not run again. ``eco_5`` ran
again because its output was renamed to ``15_eco``, and ``eco_6`` and the
GDS are new. r13 is therefore not a run from an empty ``build/``.

Cause on r12
------------

The kit's antenna deck gives a gate credit for any diffusion on its net,
even one that only a higher metal joins. The stricter copy of the deck,
run by hand on r12's GDS (3,059 s), gives that credit only from the layer
on which the diffusion is joined. It marked three gates over Ant.b's
cumulative ratio of 200 (``Ant.b_Metal3`` to ``Ant.b_TopMetal2``):

.. code-block:: text

   'Ant.b_Metal4' polygon: (729.855,1463.95;...)  [#sum_m1_m4] float: 239.392269172
   'Ant.b_Metal4' polygon: (1370.335,2234.17;...) [#sum_m1_m4] float: 200.53622106
   'Ant.b_Metal3' polygon: (1012.86,1196.95;...)  [#sum_m1_m3] float: 200.238240177

The first two lie inside the 512x16 macro and bank 1 of buffer 0, 40 um
above their pin edges, beside the pins ``A_ADDR[6]`` and
``A_BIST_ADDR[6]``. The BIST address nets are the long ones: 513 um of
Metal4 and 91 um of Metal3 into the window macro, and 402 um of Metal3 and
282 um of Metal2 into the two banks that one repair buffer drives. Each
reaches its gate on Metal2 to Metal4 and joins the driver only on Metal5.
The third gate is the input of ``fanout6907``, a ``buf_1`` on
``u_core.u_fft.write_select_q[1]`` with 202 um of Metal3.

The router's own check (``check_antennas -net NET -verbose`` on r12's
``final.odb``) reads the same nets lower:

.. list-table::
   :header-rows: 1

   * - gate
     - stricter deck
     - OpenROAD, cumulative
   * - ``u_coefficients.u_macro/A_BIST_ADDR[6]``
     - 239.4 (Metal2 56.8, Metal3 90.1, Metal4 91.5)
     - 185.0 at Metal4 (Metal2 3.3, Metal3 90.1, Metal4 91.5)
   * - ``u_buffer0_bank1.u_macro/A_BIST_ADDR[6]``
     - 200.5
     - 146.1 at Metal4
   * - ``fanout6907/A``
     - 200.2
     - 199.5 at Metal3

On the macro pins the difference is the macro's own Metal2 behind the pin
(``ANTENNAPARTIALMETALAREA 8.9011 LAYER Metal2`` in the SRAM's LEF, about
53 at this gate area), which OpenROAD leaves out. On the buffer it is half
a unit, below the deck's own rounding of the gate area.

Fix
---

``flow/eco_6.tcl`` runs one more ECO round on ``15_eco`` with
``flow/eco_antenna.tcl``, which places an ``sg13g2_antennanp`` at each of
the three listed pins, joins it to the pin's net and lets detailed
placement move it to the nearest free site. The round then drops and
routes the three nets again. It stops with an error if a listed cell or
pin is missing. The list is by name, so it holds for this layout only.

.. code-block:: text

     diode eco_antenna_1 on net10131 at u_core.u_window.u_coefficients.u_macro/A_BIST_ADDR[6]
     diode eco_antenna_2 on net10128 at u_core.u_fft.u_buffer0_bank1.u_macro/A_BIST_ADDR[6]
     diode eco_antenna_3 on u_core.u_fft.write_select_q\[1\] at fanout6907/A
   antenna repair: 3 diodes
   ECO changed 3 nets
   routing violations: 0
   eco_6: 568.31 s, 4993764 kB

``eco_5`` again changed nothing (513 s). The slack lines that ``eco_6``
prints include the generated clocks, which its repair script does not set
aside as ``eco_5``'s does, so they read -1.94 ns before and after, and
are not comparable with the other rounds. Sign-off reads the result.

Sign-off
--------

.. code-block:: text

   PASS  slack        78 of 78 items passed, 332 s
   OPEN  routing      5 of 6 items passed, 790 s
   PASS  lvs          25 of 25 items passed, 2688 s
   PASS  drc          3 of 3 items passed, 4688 s
   SIGNOFF OPEN coswig (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is again the ``tool:`` row of ``top_layer``. A run of
the ``routing`` check alone on r12's layout earlier in the session
(signoff 1.6d, 235 s) still listed the same 53 bond-pad ports.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup, ``func`` and ``bist``, slow
     - +0.192 ns
     - +0.191 ns
   * - setup, ``capture``, slow
     - +0.480 ns
     - +0.480 ns
   * - hold, fast
     - +0.063 ns
     - +0.063 ns
   * - clock pin slew, typical
     - 118.3 ps
     - 118.3 ps
   * - cell area
     - 793,439 um2
     - 793,455 um2
   * - wire length
     - 2,939,513 um
     - 2,939,557 um
   * - static IR drop, ``VDD``
     - 0.78% (estimate)
     - 0.78% (estimate)
   * - gates over 200 in the stricter antenna deck
     - 3 (worst 239.4)
     - 0

The own checks passed: ``scan-sim`` (157 s, every flop at its listed
position), ``xcheck`` (5,039 samples, none unknown), ``em`` (worst 34.0%
on Metal1 of ``VDD``), ``utilization`` (53.4%), ``signal-layers`` (53 pad
links), ``antenna-strict`` and ``pinout-check``. ``antenna-strict`` ran by
hand with ``make antenna-strict`` on r13's GDS beside the sign-off command
(3,074 s), so ``make signoff`` found its pass mark up to date. ``make
views`` wrote 25 files, each read back. ``make bad-inputs``' script ran by
hand on r12's build folder and all eight checks failed on their bad
inputs, the new late-diode gate of ``antenna-strict`` among them (9 s).

Release bars
------------

Once r13's figures were committed (``690092e``), ``signoff run
signoff/coswig.toml --release -j 5`` ran in a clone at that commit on
r13's database and GDS, beside the e13 rebuild below (51 minutes):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1353 s
   PASS  lvs          25 of 25 items passed, 3038 s
   PASS  drc          3 of 3 items passed, 3044 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

As on r12, the release bars let nothing stay open, so the ``tool:`` row
of ``top_layer`` fails them and nothing else does. The release run's
figures equal the recorded run's.

Timing models
-------------

The timing models are written with the constraints' board drive, a
``sg13g2_buf_4`` on every input. A hand run of ``flow/views_timing.tcl``
on r12's layout at the fast corner, with ``set_driving_cell`` left out,
gave clock-to-output arcs about 0.12 ns earlier (``res_data[0]`` 3.072
against 3.189 ns at the smallest load, ``spi_miso`` 2.191 against 2.308).
The models keep the drive, so that they match the sign-off constraints,
and the integration notes say so.

Rebuild from an empty build folder
----------------------------------

At the same commit, ``make`` of the GDS was started from an empty
``build/`` in another clone (e13), at the pinned thread counts. Its synthesized netlist equals r12's but for source
paths, and its ``7_place.def`` is identical, but the tree stage is not:
one more cell, ``clock_repeater8781`` placed 37 um to the west, and 4,701
hold endpoints found after the tree against 4,697. In the finished
database e13 has 669 router diodes against r12's 651, and 33 cells
fewer in all. The flow therefore does not repeat exactly from an empty
build folder. e13's tree stage ran while r13's sign-off kept 12 jobs busy
on the machine.

``eco_6`` put its three diodes at the same pins of e13's layout, but
``make antenna-strict`` on e13's GDS (2,567 s) failed on two other gates,
each shown as two gate shapes:

.. code-block:: text

   antenna-strict: gate at (1380.535, 2225.770) to (1380.665, 2226.330) um, ratio 237.3, Ant.b_Metal2, ...
   antenna-strict: gate at (594.385, 529.010) to (594.515, 529.995) um, ratio 225.9, Ant.b_Metal3, ...
   antenna-strict: FAIL: 4 gates over the deck's ratios

Both lie inside SRAMs, 30 um from the pin edge: bank 1 of buffer 0 beside
``A_CLK``, ``A_BIST_MEN`` and ``A_MEN``, and bank 0 of buffer 3 beside
``A_BIST_ADDR[3]``, a net that one buffer drives to three macros. The
cause is the one found on r12, in other nets, so a list of pins taken from
one layout does not carry over to a rebuild. The miss stands in
``signoff/pending`` under ``antenna-strict``. A repair that does not
depend on the routing, such as a diode beside every SRAM input that a
long net reaches, placed before global routing, would need a rebuild and
was not run. The message of the check now counts gate shapes, not gates.

e13 then ran ``make signoff SIGNOFF_ARGS="--record -j 12"`` in its own
clone. Its figures were not committed, since the record is r13's.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 240 s
   OPEN  routing      5 of 6 items passed, 735 s
   PASS  lvs          25 of 25 items passed, 2326 s
   PASS  drc          3 of 3 items passed, 4074 s
   SIGNOFF OPEN coswig (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - e13
   * - setup, ``func`` and ``bist``, slow
     - +0.191 ns
     - +0.216 ns
   * - setup, ``capture``, slow
     - +0.480 ns
     - +1.356 ns
   * - hold, fast
     - +0.063 ns
     - +0.048 ns, ``bist_address[4]`` to ``A_BIST_ADDR[4]`` of bank 1 of buffer 2
   * - clock pin slew, typical
     - 118.3 ps
     - 99.2 ps
   * - cell area
     - 793,455 um2
     - 793,060 um2
   * - wire length
     - 2,939,557 um
     - 2,947,618 um

Of the own checks, ``scan-sim``, ``xcheck``, ``em``, ``utilization`` and
``signal-layers`` passed, and ``pinout-check`` passed when run by hand
afterwards. ``make signoff`` started ``antenna-strict`` again, because
its first run had failed and left no pass mark, and that second run was
stopped after 13 s. ``make views`` wrote its 25 views, and ``make
signoff`` failed on ``antenna-strict``. So the sign-off command gives e13
the same verdict as r13, and only the project's stricter antenna check
tells the two apart. e13's hold is 15 ps lower
than r13's, which the record check's 2% would not allow.

Not run
-------

r13 did not start from an empty ``build/``. A repair by rule, such as
``repair_antennas`` with a ratio margin that covers the macros' own
Metal2, or diodes at the SRAM inputs before global routing, was not
tried.
