Run r10: the committed scripts from an empty build folder
=========================================================

r10 ran ``make signoff`` from an empty ``build/`` on commit ``62e536a``,
the scripts that made r09, at the pinned thread counts (placement 4,
every later stage 10). The flow ran to the GDS. The sign-off command was
then run on the layout and timing groups and the record check only
(``--only layout,timing,record``), since the RTL checks, DRC and LVS do
not depend on the route, and the machine was needed for r11.

Where r10 departs from r09
--------------------------

The placed databases are the same file: ``7_place.def`` of r10 and r09
have one checksum. The tree stage is not. Its log departs from r09's at
the first legalization after the tree is built:

.. code-block:: text

   r09   original HPWL         2397424.4 u      macro clocks, round 0: 23 repeaters
   r10   original HPWL         2397420.3 u      macro clocks, round 0: 24 repeaters

The tree stage was run once more on r10's placed database at 10 threads,
and it gave r10's figures to the last digit (2397420.3 um, 24 and 5
repeaters), so the stage repeats exactly. r09's tree database was written
at 09:35, before ``flow/cts.tcl`` gained its last step at 10:28 (commit
``2307430``). Its stage key was written again when the ECO scripts were
split, so make kept the old database. That database no longer follows
from the committed scripts, and every later stage of r09 rests on it.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (recorded)
     - r10
   * - setup, ``func`` and ``bist``, slow
     - +0.006 ns
     - +0.003 ns
   * - hold, ``capture``, fast
     - +0.055 ns
     - +0.035 ns
   * - clock pin slew, typical
     - 149.5 ps
     - 157.5 ps (``pair_q[0][23]`` of the interpolator)
   * - capacitance misses, slow
     - 0
     - 1 (``A_DOUT[13]`` of the window macro, 69.55 fF against 64)
   * - cell area
     - 796,826 um2
     - 797,320 um2
   * - wire length
     - 2,909,799 um
     - 2,901,879 um
   * - power, typical
     - 57.86 mW
     - 57.86 mW
   * - IR drop, ``VDD``
     - 0.79%
     - 0.79%

The tool's summary line:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 157.54 ps (at most 150), u_core.u_resampler.u_interpolator.pair_q[0][23]$_DFF_P_/CLK; 1 of 5546 pins over
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_window.u_coefficients.u_macro/A_DOUT[13] 69.55 fF (at most 64)
   fail excepted_endpoints: 6332, recorded as 6304 (within 0.02)
   SIGNOFF FAIL coswig (not signed off): 12 passed; failed: clocks, electrical, record; open: routing

Area, wire, power and drop agree with r09 within 0.3%. The three misses
are the margins that r09 passed by a hair: its worst clock pin was the
same register at 149.5 ps, and its slack was 6 ps. A tree that differs
by one repeater moves them over the line. The capacitance miss is a read
data net of the window macro that runs to a register placed away from
the macro, which the slew and capacitance round judged under its limit
from the flow's own extraction. r11 answers all three with the fixes of
the margin work.

Not run
-------

The RTL, netlist, DRC and LVS checks were not run on r10, and the flow's
own checks neither. r10 is not a sign-off run.
