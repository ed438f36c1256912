Run s01: first placement and tree with spare cells
==================================================

s01 was the development build of release 2.0's flow, in one build folder
that started empty, with stages run one at a time as the spare stage was
written: synthesis of the folded RTL, the stages to the power grid, then
global placement, the spare stage and the placement stage at ten threads,
and the tree stage once. Two faults came out of it, and each was fixed
before the release calls e20a and e20b started at ``9e3345c``.

Clusters spread by legalization
-------------------------------

The first spare stage created each cluster on legal sites and left it
free, so that legalization would place it with the rest. The placement
stage's spare check then stopped it (``FLW-0060``, 515 faults):

.. code-block:: text

   spare_3_3 is spread over 30.7 by 22.7 um
   spare_2_3 is spread over 33.6 by 22.7 um
   spare_1_3 is spread over 37.9 by 22.7 um

Global placement packs the middle of the band at its density of 0.6, and
the legalizer moved spare cells up to six rows away from their cluster
along with their neighbours. The other 512 lines came from the list of
spare places, written with each location unbraced, so that the check read
every location as moved. The spare stage now fixes each cell on its site
when it creates it, so that legalization moves the other cells off it,
and the list is written with each field as one Tcl list element. The
placement stage's release of the fixed read registers leaves the spares
fixed.

After the fix the clusters are 27.4 by 7.6 um, two rows, and the check
passed at placement:

.. code-block:: text

   spare check: 6212.5 um2 of spare and tie cells, budget 6500 um2
   spare check: grid of 5 columns by 6 rows at 242.5 by 224.6 um, 30 band clusters, channel clusters 1 1
   spare check: every band cell within 173.9 um of a cluster (farthest fanout7041), 117 cells beyond 160 um
   utilization 51.4% with the spares, 51.1% without: cells 736401 um2 (spares 6213 um2), macros 683068 um2, core 2763654 um2

Clusters beside the trunk buffers
---------------------------------

The spare stage moved the three grid points on the trunk line to 20 um
plus half a cluster plus 5 um from the line. The tree stage then placed
its seven ``buf_16`` trunk buffers astride the line, from 982.6 to
994.6 um, and its spare check, which takes the strip from the buffers
themselves once they exist, stopped it:

.. code-block:: text

   spare_2_6 at (949.7, 2086.6) um lies within 20 um of the clk trunk
   spare_2_5 at (1027.4, 1859.8) um lies within 20 um of the clk trunk
   spare_2_4 at (949.7, 1636.7) um lies within 20 um of the clk trunk

Each cluster reached 0.8 um into the strip, because the stage measured
from the trunk line and not from the buffers' edges. The clearance is now
20 um plus the width of a ``buf_16`` plus half a cluster, and the three
clusters stand at 929.3 and 1,020.5 um. The check's grid tolerance went
from 45 to 50 um to take the larger step.

Before it stopped, the tree stage had built the ``clk`` tree with 5,014
register sinks, the 32 spare flip-flops among them, against release 1.1's
4,982, with a latency of 2.16 to 3.61 ns at the slow corner (release 1.1
in e19: 2.26 to 3.64 ns). Its repair left -0.01 ns of setup and
-0.01 ns of hold in the flow's own estimate. The tree stage was not run
again in s01, since e20a and e20b run it from the fixed flow.

.. list-table::
   :header-rows: 1

   * - figure, placement stage
     - release 1.1 (e19)
     - s01
   * - worst setup, slow, ideal clocks (ns)
     - -1.37
     - -1.62
   * - total negative setup (ns)
     - -11.05
     - -12.07
   * - cell area (um2)
     - 730,209
     - 736,401, spares 6,213
   * - utilization
     - 51.1%
     - 51.4% with the spares, 51.1% without

At placement the worst paths are the result port's outputs and the reset
of ``port_clock_q``, which are judged against ideal clocks until the tree
is built, as in release 1.1.

Checks run on s01's placed database
-----------------------------------

- ``signoff run signoff/coswig.toml --early`` on ``7_place.odb``: 4
  passed, ``sdc`` 44 of 44 items, 58,870 endpoints timed.
- ``make check``: floorplan check passed (four chains of 1,386 and 1,387
  flops), ``doc/pinout.rst`` matches, spare check passed, and both spare
  bad inputs failed as they must:

  .. code-block:: text

     FAIL spare_0_1_nand2_0/VDD is not on VDD
     FAIL spare_2_6 at (992.5, 2086.6) um lies within 20 um of the clk trunk
     bad-inputs: 2 of 2 spare checks failed on their bad input

- ``make bench`` on the folded sources: lock 3 of 3, bench 17 of 17,
  coverage, mutants and faults pass.
