Run r07: DRC and LVS
====================

The decks did not finish within the first sign-off pass. They ran again on
the same r07 GDS: DRC through the kit's decks as the sign-off command runs
them (main, density and extra rules, about 65 minutes in all), and LVS with
``signoff run --only lvs`` (37 minutes).

.. list-table::
   :header-rows: 1

   * - deck
     - rule or item
     - markers
     - cause
   * - main (back end)
     - M1.b
     - 766
     - rows ended at the site boundary 0.06 um from each macro's edge, and
       the fill cells' Metal1 stood that close to the macro's Metal1
   * - main (back end)
     - Pad.fR_M2 to Pad.fR_TM2
     - 882
     - the kit's bond pad against its I/O cell; sign-off notes these and
       does not count them
   * - density
     - AFil.g, GFil.g, M1.j, M2.j
     - 4
     - global Activ 34.91% (at least 35), GatPoly 12.70% (15), Metal1
       34.08% (35), Metal2 26.62% (35)
   * - density
     - AFil.g2, M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h
     - 25
     - 800 um windows over the core band under 25%, down to 15.4% on
       Metal2; the platform's metal fill (2 x 5 um shapes, 1 um from any
       wire) found little room between the routes
   * - extra
     - GFil.j
     - 38,427
     - the GDS script's GatPoly fill bars lay partly over its Activ fill
       squares, without the 0.18 um end cap
   * - front end, wells, other extra rules
     -
     - 0
     -
   * - LVS
     - macro/RM_IHPSG13_1P_512x16_c2_bm_bist
     - 1
     - the supply rail of the row below the window macro ran along the
       macro's lower edge and touched its Metal1

The tool's line for LVS:

.. code-block:: text

   FAIL  lvs          24 of 25 items passed, 2216 s
           fail macro/RM_IHPSG13_1P_512x16_c2_bm_bist: 1 faults at the macro's edge: a wire touches its inner Metal1 at (745.76, 1425.17)
   pass top/coswig compared 141393 instances, 51611 nets and 57 ports

Opens, shorts, ports and devices passed, and every instance and net of the
database matched the GDS.

Fixes, all in the flow and first used in r09:

* ``flow/macros.tcl`` cuts the rows 1 um clear of each macro on all
  sides, which removes the fill cells beside the macros' edges and the
  rail segment under the window macro.
* ``flow/fill.json`` replaces the platform's metal fill rules with the
  project's own, with shapes from 5 um down to 1 um.
* ``scripts/seal_fill_gds.py`` keeps GatPoly fill clear of Activ fill and
  fills denser outside the instances.
