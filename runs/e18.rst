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
