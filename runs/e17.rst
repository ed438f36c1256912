Run e17: where a rebuild of release 1.1 leaves e16's layout
==========================================================

A rebuild of release 1.1 in a fresh clone at ``6099e46`` (flow unchanged
since ``6b24e44``) on another host ended with a layout that was not e16's:
the slew round ``eco_3`` upsized 132 cells and buffered 26 drivers where
e16 upsized 129 and buffered 27, ``eco_6`` added no hold cell, and the
sign-off failed on the ``record`` item ``excepted_endpoints`` (6,324
against 6,280). Its ``7_place.def`` had e16's md5
(``95eff91aac8c6a336694ba77f6defe6f``), so the first difference lay after
placement.

e17 was one ``make -j4 gds THREADS=10`` call in a fresh clone at
``6099e46`` on this session's host (AMD EPYC, 15 cores, AVX2 and FMA, no
AVX-512). It wrote e16's ``7_place.def`` and was stopped in its tree
stage, once the replays below had found the cause. Beside it, single
stages were run again on e16's own input databases, at ten threads, and
their DEFs compared with e16's (``md5sum``; a DEF written from the
database where the stage writes none).

Stage replays on e16's inputs
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - replay
     - DEF against e16's
   * - ``test_hold``
     - one run
     - equal (``47a4fc26``)
   * - ``finish``
     - one run
     - equal (``90f5a7dd``); the SPEF differs only in its date line
   * - ``eco_1``
     - one run, 1,891 s
     - equal (``c093d7b7``)
   * - ``cts``
     - two runs
     - different, and equal to each other (``9027188a`` against e16's
       ``8afdc9db``)
   * - ``cts``
     - two runs with address randomization off (``setarch -R``)
     - different from e16's and from the two runs above

The tree stage's logs were equal up to its first legalization, whose
starting wire length read 2,409,043.4 um in e16, 2,408,952.4 um in both
plain replays and 2,409,261.3 um in both replays without randomization.

Cause
-----

The tree builder itself repeats. Run alone on e16's placed database, up to
``clock_tree_synthesis``, it wrote the same DEF (``3cb3edc9``) at one and
at ten threads, with and without address randomization. The DEF written
just before the first legalization, after the macro clocks are hung on
the tree, differed between the runs with and without randomization
(``073d8b21`` against ``04e5f508``).

Between those two points, ``read_registers`` in ``flow/cts.tcl`` returned
each macro's read registers as ``lsort -unique`` of their object handles.
A handle's text holds the object's memory address, so the order of the
registers followed the memory layout of the run. The leaf buffer that
clocks most of a macro's read registers is taken from that list, and
where two leaves clock equally many, the first in the list wins. The
macro clock was then hung on another branch, and the layout differed from
the first legalization on. The memory layout can change with the host, the
process's environment and address randomization. Here the two plain runs
agreed with each other but not with e16, and the two runs without
randomization agreed with neither.

Fix and result
--------------

``read_registers`` now orders the registers by instance name (commit
``17e25c0``). With it:

.. list-table::
   :header-rows: 1

   * - run of the fixed stage on e16's placed database
     - DEF
   * - up to the first legalization, randomization on and off
     - equal (``51de3d4a``)
   * - whole tree stage, two runs with randomization on
     - equal (``f129576d``)
   * - whole tree stage, randomization off
     - equal (``f129576d``)

The fixed stage writes a tree that differs from e16's, since e16's came
from the memory layout of its own run. A rebuild therefore gives release
1.1's logic and floorplan with another tree and routing, and no rebuild can
give e16's layout again. The two calls from empty build folders on the
final flow commit that show the repeat are recorded in run record e18.

Two runs of the fixed stage stopped with a Tcl error (``wrong # args``)
in the hold loop for the launch registers, 168 s in. The stage script was
edited (a comment only) while they ran, and the two later runs of the
same script passed that loop with 26 delay cells, as e16 did.

Not run
-------

- ``route`` and ``eco_2`` to ``eco_6`` were not replayed on e16's
  inputs. The repeat of every stage is judged by the two full calls of
  run record e18.
- No host with AVX-512 was available, so the rebuild on such a host was
  not repeated here.
