Run e18: two calls from empty build folders, and release 1.2
============================================================

e18a and e18b are two ``make -j4 signoff THREADS=10 SIGNOFF_ARGS=--record``
calls, each in a fresh clone at ``859564e`` with ``build/`` linked to a
new, empty folder. They started 20 s apart on one host (AMD EPYC, 15
cores, flags ``avx avx2 bmi1 bmi2 fma sse4_1 sse4_2 sse4a``, no AVX-512)
and ran side by side, so the machine carried up to twenty threads of the
back end on fifteen cores. Each call builds release 1.1 from the frozen
RTL, then release 1.2, the frame check ECO, on release 1.1's final
database, and signs off both.

e18b was stopped once its ECO stage had written its final DEF, before its
ECO GDS, so that its sign-off, own checks and views would not take time
from e18a's. Its release 1.1 sign-off had run for about 5 minutes. Its
digests were written afterwards by ``scripts/stage_digest.sh``, the
script that ``make digest`` runs.

Repeat
------

Every stage's DEF is the same in both calls. ``8_cts``, ``8_test_hold``
and ``9_route`` keep only a database, so their DEFs were written from it.

.. list-table::
   :header-rows: 1

   * - stage
     - md5 of the DEF, e18a and e18b
     - seconds (e18a)
   * - ``7_place``
     - ``95eff91aac8c6a336694ba77f6defe6f``
     - 245
   * - ``8_cts``
     - ``f129576df1f2c9aa367b013f1344526e``
     - 472
   * - ``8_test_hold``
     - ``a17b8fd6b1ad75816659891241e0d52c``
     - 58
   * - ``9_route``
     - ``42d86229a385b7de114638701cb9cad2``
     - 2,875
   * - ``10_finish``
     - ``795336892682a88a007349f3c1901810``
     - 93
   * - ``11_eco``
     - ``f3dbcbfb9deb6f8fdf5094f6e128415d``
     - 1,333
   * - ``12_eco``
     - ``b8c152dc7afea5c2ae3dd07d3c6393f8``
     - 1,291
   * - ``13_eco``
     - ``82af89f6d28f85638739dde02977d71c``
     - 1,381
   * - ``14_eco``
     - ``650ffb8a9c0697a905fa8c2b0c50c45c``
     - 1,282
   * - ``15_eco``
     - ``6deb21369a06d7c6719e979c4aa6a92f``
     - 536
   * - ``final`` (release 1.1)
     - ``6deb21369a06d7c6719e979c4aa6a92f``
     - 495
   * - ``0_start`` (release 1.1 without fill, ECO)
     - ``07aa44ea4a2379417c0fdad534a782ab``
     -
   * - ``final`` (release 1.2, ECO)
     - ``4a735bda1e8f572e9619873af95f9946``
     - 1,377

The final netlists are equal as well: release 1.1
``4ea4cb88124f7082268d7d078e073fe0``, release 1.2
``ce02ad68b4cdd05fb4122efe153b973a``. ``7_place`` and the tree stage
give the same DEFs as the replays of run record e17, so the placed
database is still e16's and the tree is the one that the fixed stage
writes with and without address randomization.

``eco_6`` found no hold pin under its margin and no gate over the
antenna rule, so ``final`` equals ``15_eco``. The slew round ``eco_3``
upsized 132 cells and buffered 26 drivers. The rebuild on the AVX-512
host reported the same two counts, but its final DEF
(``722e7e57c2bb89a2c352e3fc66ccf547``) is not e18's, and nothing more of
it can be compared here.

The GDS files are not compared, since the stream records its write time.

Release 1.1 sign-off (e18a)
---------------------------

The sign-off command (signoff 1.6d) on release 1.1's rebuilt layout ended:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 433 s
   OPEN  routing      5 of 6 items passed, 1119 s
   PASS  lvs          25 of 25 items passed, 3541 s
   PASS  drc          3 of 3 items passed, 5332 s
   SIGNOFF OPEN coswig (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` does not apply in a clone outside the project's own folder, and
``record`` does not apply under ``--record``, which renewed
``runs/signoff.csv``. The only open item is the ``tool:`` row of
``top_layer``, with the same 53 bond-pad ports as e16. Every own check
passed: ``antenna-strict`` (3,269 s, run by hand with the same make rule
beside the sign-off, as for e16), ``scan-sim``, ``xcheck``, ``em`` (worst
37.2% of the limit, Metal1 of ``VSS``), ``utilization`` (53.7%),
``signal-layers`` (53 pad links) and ``pinout-check``. ``make views`` wrote
25 files.

.. list-table::
   :header-rows: 1

   * - figure
     - e16 (release 1.1 as first handed off)
     - e18a (release 1.1 rebuilt)
   * - setup, ``func`` and ``bist``, slow
     - +0.116 ns
     - +0.129 ns
   * - setup, ``shift`` and ``capture``, slow
     - +0.881 ns
     - +1.004 ns
   * - hold, fast
     - +0.064 ns
     - +0.070 ns
   * - clock pin slew, typical
     - 102.0 ps
     - 116.2 ps
   * - endpoints timed, and under an exception
     - 58,932 and 6,280
     - 58,958 and 6,332
   * - placed cells, cell area
     - 54,036, 801,883 um2
     - 53,892, 800,760 um2
   * - wire length
     - 2,986,821 um
     - 2,990,634 um
   * - static IR drop, ``VDD`` (estimate)
     - 0.85%
     - 0.79%
   * - power at typical (estimate)
     - 58.0 mW
     - 57.9 mW

The rebuilt layout keeps e16's placement and differs from the tree stage
on, as run record e17 explains. The counts of timed and excepted endpoints
move with the tree and its repairs: 58,958 and 6,332 here, 58,954 and
6,324 in the AVX-512 host's rebuild, and 58,932 and 6,280 in e16.

Release 1.2 in e18a
-------------------

The ECO stage (``frame_check``, 1,377 s at ten threads) read e18a's final
database and found 5,546 flip-flops by register name. The patch from
``scripts/eco_patch.py`` changed the next state of ``checksum_q[7:0]`` and
``reg_read_data[0]``. Its lines:

.. code-block:: text

   eco-patch: changed: register u_core.u_range.checksum_q
   eco-patch: changed: register u_core.u_regs.reg_read_data
   eco-patch: 9 register bits change, 8 cells, 15 leaf signals
   patch: 17 cells added, 9 register bits patched
   ECO changed 41 nets
   antenna repair round 1: 1 nets, 1 diodes
   routing violations: 0

The difference of ``checksum_q`` is its load enable, the AND of
``combine_q`` and a decode of ``combine_step_q``, and that of
``reg_read_data[0]`` is a register read of address 0x00. Each feeds an
XOR in front of its registers' D pins. After extraction, the paths
through the new cells kept +3.80 ns of setup (``reg_read_data[0]``, slow)
and +0.30 ns of hold (``checksum_q[0]``, fast) in the stage's own timing
session, so no timing repair ran.

e18a's sign-off of release 1.2 passed every check that had ended, the
``frozen`` check among them, but failed ``routing`` on the
``top_layer`` item, whose ``tool:`` row then named only ``coswig``. The
command was then killed by the kernel for lack of memory (``Out of
memory: Killed process 25046 (python3)``) while its DRC ran, when a second
sign-off of the same layout started beside it. Its own checks stopped on
``xcheck``, which held ``ID`` to release 1.1's value:

.. code-block:: text

   xcheck: ID read c05b, expected c05a
   XCHECK FAIL: 0 of 5039 samples hold an unknown output

The row was widened to ``coswig*`` (commit ``810ce15``) and ``xcheck``
takes the release's ID as an argument (commit ``c5d3cd2``), which make
gives as 0xC05B for the ECO.

Release 1.2 sign-off (e18c)
---------------------------

e18c is ``signoff run signoff/coswig_eco.toml --record`` at commit
``810ce15``, in the project's checkout with ``build/coswig`` and
``build/coswig_eco`` linked to e18a's folders. It ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 818 s
   OPEN  routing      5 of 6 items passed, 1137 s
   PASS  lvs          25 of 25 items passed, 2927 s
   PASS  drc          3 of 3 items passed, 4842 s
   PASS  goals        8 of 8 items passed
   PASS  faults       1 of 1 items passed, 233 s
   SIGNOFF OPEN coswig_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

The frozen figures were ``cells_added`` 17, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 54. Setup
was +0.129 ns in ``func`` and ``bist``, +1.003 ns in ``shift`` and
``capture``, and hold +0.070 ns, all equal to release 1.1's in e18a but
for the test modes' bound (1.004 ns there). The own checks ran at
``c5d3cd2`` on e18a's ECO files with the make variables of
``own-checks-eco``: ``scan-sim``, ``xcheck`` (``ID`` 0xC05B),
``em`` (worst 37.2%, Metal1 of ``VSS``), ``utilization`` (53.7%),
``signal-layers`` (53 pad links) and ``pinout-check`` passed. The
``antenna-strict`` pass is that of e18a's GDS, run by hand with the same
make rule beside e18a's sign-off (3,231 s, no gate over the deck's
ratios). ``make views-eco`` wrote 25 files in e18a.

The release bars, ``signoff run signoff/coswig_eco.toml --release``
(e18d), ran in the project's checkout at ``810ce15`` on the same files,
beside e18c, and compared the figures with the ``coswig_eco`` rows that
e18c had recorded:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 832 s
   PASS  drc          3 of 3 items passed, 2544 s
   PASS  lvs          25 of 25 items passed, 2610 s
   PASS  faults       1 of 1 items passed, 262 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig_eco (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

Under the release bars an open item fails, and the ``tool:`` row of
``top_layer`` is the only one, so release 1.2 is not a signed-off
release, for that item alone. The release bars did not run on release
1.1's rebuilt layout.

Weaknesses
----------

- The planted fault ``check_byte_xnor`` is caught by the bench's own
  check of byte 15 as well as by the typed-in example frame. That the
  typed-in frame alone catches it was not shown.
- The bench's run of BIST at every cycle of a frame rests on the frame
  starting on one fixed ``clk`` edge after sweep B's ``sweep_sync`` edge.
  A later change that moves it fails the run without a fault in the chip.
- The fault's patch is generated from ``build/eco`` by
  ``tests/faults/gen_check_byte_xnor.py`` and must be made again if
  ``eco/rtl.patch`` moves the lines that it edits.
- The patches apply in name order, ``bench.patch`` before ``rtl.patch``.
  They touch different files.
- BIST that reaches the result port in cycles 31 to 33 of a frame lets the
  whole frame out without ``IRQ_FLAGS`` bit 0, in both releases. The
  interface says so and the bench checks it.
- The ECO stage reports the paths through its cells and does not stop on
  a negative slack there. Sign-off judges them.
- ``scripts/eco_patch.py`` patches register D inputs alone. A change of a
  reset, an output or a macro input stops it (shown on a changed reset
  value by ``make eco-bad-input``).
