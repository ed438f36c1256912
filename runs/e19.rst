Run e19: one call from an empty build folder at the final flow commit
=====================================================================

e19 is one ``make -j4 signoff THREADS=10 SIGNOFF_ARGS=--record`` call in
a fresh clone at ``02e3557``, with ``build/`` linked to a new, empty
folder, on the host of e18 (AMD EPYC, 15 cores, flags ``avx avx2 bmi1
bmi2 fma sse4_1 sse4_2 sse4a``, no AVX-512). It started at 12:43 and
ended at 16:53 with make's exit status 0 (``call: 15011.05 s``, 4 h 10
min). Beside it ran only the two short probe runs of the bench below (two
threads each, in its first hour) and the strict antenna checks. The call builds release 1.1 from the
frozen RTL, runs the ECO stage of release 1.2 on its final database,
streams both, and signs off both side by side, each followed by the own
checks, the hand-off views and the digest of every stage's DEF.

The strict antenna check of each layout was started by hand, with the
make rule and variables of the call's own checks, as soon as each GDS was
written, so that it ran beside the sign-off instead of after it. The
call's own checks then found its result up to date: the call's log
holds no run of ``scripts/antenna_strict.py``. Its lines are below.

Since ``859564e`` (e18a and e18b) the make files changed: ``e430143``
moved the ``orfs`` macro that runs each stage into a file that the
Makefile and the ECO's make file share, ``c5d3cd2`` gave the
unknown-output check each release's ``ID``, and ``d6ae5f1`` added the
targets ``eco-bad-input`` and ``pictures-eco``. The pending row was
widened to ``coswig*`` (``810ce15``). No stage script changed.

Repeat
------

``make digest`` and ``make digest-eco`` wrote the md5 of every stage's
DEF. Each equals the digest of e18a and e18b, so three calls from empty
folders, two at ``859564e`` and this one at ``02e3557``, wrote the same
layouts:

.. code-block:: text

   host: AMD EPYC, 15 cores
   flags: avx avx2 bmi1 bmi2 fma sse4_1 sse4_2 sse4a
   95eff91aac8c6a336694ba77f6defe6f  7_place.def
   f129576df1f2c9aa367b013f1344526e  8_cts.def
   a17b8fd6b1ad75816659891241e0d52c  8_test_hold.def
   42d86229a385b7de114638701cb9cad2  9_route.def
   795336892682a88a007349f3c1901810  10_finish.def
   f3dbcbfb9deb6f8fdf5094f6e128415d  11_eco.def
   b8c152dc7afea5c2ae3dd07d3c6393f8  12_eco.def
   82af89f6d28f85638739dde02977d71c  13_eco.def
   650ffb8a9c0697a905fa8c2b0c50c45c  14_eco.def
   6deb21369a06d7c6719e979c4aa6a92f  15_eco.def
   6deb21369a06d7c6719e979c4aa6a92f  final.def
   4ea4cb88124f7082268d7d078e073fe0  final.v
   07aa44ea4a2379417c0fdad534a782ab  0_start.def   (ECO)
   4a735bda1e8f572e9619873af95f9946  final.def     (ECO)
   ce02ad68b4cdd05fb4122efe153b973a  final.v       (ECO)

The stage times at ten threads, from each stage's log: place 241 s, tree
566 s, test_hold 59 s, route 2,490 s, finish 118 s, ``eco_1`` to
``eco_6`` 1,195, 1,076, 1,130, 1,044, 453 and 409 s, the ECO stage
(``frame_check``) 938 s, and each GDS 167 s (release 1.1) and 179 s
(release 1.2). The release 1.1 GDS was written at 15:16 and release
1.2's at 15:32.

Release 1.1 sign-off
--------------------

The sign-off command (signoff 1.6d) on release 1.1 ended:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 326 s
   OPEN  routing      5 of 6 items passed, 786 s
   PASS  lvs          25 of 25 items passed, 2763 s
   PASS  drc          3 of 3 items passed, 4417 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN coswig (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of its report equals e18a's: setup +0.129 ns in ``func``
and ``bist`` and +1.004 ns in ``shift`` and ``capture`` at the slow
corner, hold +0.070 ns at the fast corner, 58,958 endpoints timed and
6,332 under an exception, clock pins at most 116.2 ps at typical, 53,892
placed cells with 800,760 um2 of cell area, 2,990,634 um of wire, 57.9 mW
and 0.79% of static drop on ``VDD`` (both estimates, typical corner), DRC
and LVS clean. Only the simulation time differed. ``--record`` rewrote
``runs/signoff.csv`` in the clone with no change to the committed file.
``lock`` does not apply in a clone outside the project's own folder, and
``record`` does not apply under ``--record``.

Release 1.2 sign-off
--------------------

The sign-off command on release 1.2, beside the first:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 609 s
   OPEN  routing      5 of 6 items passed, 878 s
   PASS  lvs          25 of 25 items passed, 2675 s
   PASS  drc          3 of 3 items passed, 4368 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 228 s
   SIGNOFF OPEN coswig_eco (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

Its figures equal e18c's: ``cells_added`` 17, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``nets_rerouted`` 54; setup
+0.129 ns in ``func`` and ``bist`` and +1.003 ns in ``shift`` and
``capture``, hold +0.070 ns; 53,910 placed cells with 800,974 um2 of cell
area; 2,992,609 um of wire; 57.9 mW and 0.79% of drop (estimates). e18c
passed 30 checks because it ran in the project's own folder, where
``lock`` applies. The planted fault ``check_byte_xnor`` failed the bench.

The ECO stage's paths through its 17 cells kept +4.04 ns of setup at the
slow corner (``reg_read_data[0]``) and +0.30 ns of hold at the fast
corner, as in e18a.

Own checks and views
--------------------

Each layout's own checks ran after its sign-off, in the same call, and
passed:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - ``scan-sim``
     - ``SCAN PASS``, four chains of 1,386 and 1,387 flops
     - ``SCAN PASS``, the same chains
   * - ``xcheck``
     - pass, ``ID`` reads c05a
     - pass, ``ID`` reads c05b
   * - ``em``
     - pass, worst 37.2% of the limit (Metal1 of ``VSS``)
     - pass, the same
   * - ``utilization``
     - 53.7%
     - 53.7%
   * - ``signal-layers``
     - pass, 53 links from I/O cells to their bond pads
     - pass, the same
   * - ``antenna-strict``
     - pass, no gate over the deck's ratios (3,105 s)
     - pass, the same (2,933 s)
   * - ``pinout-check``
     - ``doc/pinout.rst`` matches the final DEF
     - the same

The two ``antenna-strict`` runs started at 15:17 and 15:33 and ended at
16:09 and 16:22, before either sign-off had ended:

.. code-block:: text

   antenna-strict: deck ran in 3105 s
   antenna-strict: PASS, no gate over the deck's ratios
   antenna-strict: deck ran in 2933 s
   antenna-strict: PASS, no gate over the deck's ratios

``make views`` and ``make views-eco`` each wrote 25 files, and the timing
model check read every corner's model back. The machine's available memory,
read every 30 s from 16:03 to 16:32 while both DRC runs went on, was
never under 9 GB.

Release bars on e19's layouts (e19r)
------------------------------------

After the call, the release bars ran on e19's files of both releases, in
the project's checkout at ``4cb7560`` with ``build/coswig`` and
``build/coswig_eco`` linked to e19's folders, side by side:
``signoff run signoff/coswig.toml --release`` and
``signoff run signoff/coswig_eco.toml --release``, each with its own
``--out``. They compare the figures with ``runs/signoff.csv``.

Release 1.1:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 834 s
   PASS  drc          3 of 3 items passed, 2347 s
   PASS  lvs          25 of 25 items passed, 2448 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Release 1.2:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 929 s
   PASS  drc          3 of 3 items passed, 2480 s
   PASS  lvs          25 of 25 items passed, 2578 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 193 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig_eco (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

Under the release bars an open item fails. Each run fails on the
``top_layer`` item of ``routing`` alone, the ``tool:`` row, and passes
every other check, ``lock`` and ``record`` included. Neither release is a
signed-off release, for that item alone. The two runs took 2,787 s side by
side with nothing else running, so their DRC took about half the time it
took in the call, where two strict antenna checks ran beside it.

The routing tool row tried again
--------------------------------

Before the call, the ``routing`` check alone ran again on e18a's release
1.1 layout with the installed command (signoff 1.6d) and no pending file
(``signoff run signoff/coswig.toml --only routing``, 283 s):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 280 s
           fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1483.000 um, adc_data[0] on TopMetal2 at 105.000 360.000 um, adc_data[10] on TopMetal2 at 105.000 1323.000 um, adc_data[11] on TopMetal2 at 105.000 1403.000 um, adc_data[12] on TopMetal2 at 105.000 1563.000 um and 48 more

The item still counts the 53 bond-pad ports, so the ``tool:`` row stays.

Probe: the typed-in frame alone
-------------------------------

Run record e18 listed as a weakness that the typed-in example frame had
not been shown to catch the planted fault ``check_byte_xnor`` on its own,
since the bench's own check of byte 15 catches it too. In a scratch clone
at ``02e3557``, after ``make eco-src``, the fault's patch was applied to
``build/eco`` and the bench's own byte 15 comparison in the frame receiver
was turned off (``if (1'b0 && ...)``), then
``signoff run signoff/coswig_eco.toml --only bench`` ran:

.. code-block:: text

   FAIL  bench        14 of 17 items passed, 136 s
           fail run/test=workload: BENCH FAIL: 1 errors in run workload, after: ERROR at 543413.040 ns: workload frame 0 byte 15: 0xaa, the interface's example gives 0x55
           fail run/test=bist_case: BENCH FAIL: 4 errors in run bist_case, after: ERROR at 5899530.084 ns: cut: BIST at frame cycle 31, byte 15 is 0x07, expected 0xf8
           fail run/test=test_mode,period_ns=50: BENCH FAIL: 2 errors in run test_mode, after: ERROR at 1105075.000 ns: test mode frame 2b0000000000400040000080000e00a5, expected d40000000000400040000080000e00a5

In the ``workload`` run the typed-in frame is the only check that fails.
The ``bist_case`` and ``test_mode`` runs build their expected frames with
the bench's check byte function, which the probe left on. The same copy
without the fault, with the comparison still off, passed the bench
(``PASS  bench  17 of 17 items passed, 140 s``). The probe changed no committed
file.

Weaknesses
----------

Those of run record e18 stand, but the first, which the probe above
settles for the ``workload`` run:

- The bench's run of BIST at every cycle of a frame rests on the frame
  starting on one fixed ``clk`` edge after sweep B's ``sweep_sync`` edge.
- The fault's patch is generated from ``build/eco`` and must be made
  again if ``eco/rtl.patch`` moves the lines that it edits.
- The ECO stage reports the paths through its cells and does not stop on
  a negative slack there. Sign-off judges them.
- ``scripts/eco_patch.py`` patches register D inputs alone.
- All three calls ran on one host without AVX-512. The rebuild on the
  AVX-512 host (an Intel Xeon, at flow commit ``6b24e44``) wrote the same ``7_place.def`` as these calls
  (``95eff91aac8c6a336694ba77f6defe6f``) and differed from the tree stage
  on, where the fix of ``17e25c0`` lies; a rebuild there since the fix
  has not been tried.
- The strict antenna check ran by hand beside the sign-off, with the
  call's make rule, so the call found it done. A call left alone runs it
  after the sign-off, about 50 minutes later.
