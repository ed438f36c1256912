Release 1.2: the frame check ECO of run e18a
============================================

Release 1.2 makes frame byte 15 the complement of the XOR of bytes 0 to
14 and sets ``ID`` to 0xC05B. It is built as an ECO stage on release
1.1's final database, from the frozen RTL (``23bc802``) with the patches
in ``eco/`` applied to a copy.

.. list-table::
   :header-rows: 1

   * - run
     - what it was
     - record
   * - e18a
     - one ``make signoff`` call from an empty ``build/`` in a fresh clone
       at ``859564e``. It rebuilt release 1.1, ran the ECO stage on its
       final database and wrote release 1.2's DEF, database, GDS and views.
       Its sign-off of release 1.2 was killed when the machine ran out of
       memory.
     - run record e18
   * - e18b
     - a second call at ``859564e``, stopped after its ECO stage had
       written its final DEF. Every stage's DEF equals e18a's.
     - run record e18
   * - e18c
     - the same sign-off command on e18a's build folder at ``810ce15``,
       and the own checks of release 1.2 on the same folder. The
       unknown-output check ran at ``c5d3cd2``, which gives it the ``ID``
       of each release.
     - this record
   * - e19
     - one ``make signoff`` call from an empty ``build/`` in a fresh clone
       at ``02e3557``. Every stage's DEF equals e18a's. Both sign-offs
       ended OPEN on the ``top_layer`` item alone, and every own check
       passed on both layouts.
     - run record e19
   * - e19r
     - the release bars on e19's files of both releases: each
       ``SIGNOFF FAIL`` on the ``top_layer`` item alone, ``record`` 20 of
       20.
     - run record e19

The ECO stage added 17 cells named ``eco_patch_*`` beside their loads
and drivers, which change the D inputs of
``u_range.checksum_q[0]`` to ``[7]`` and of ``u_regs.reg_read_data[0]``.
Its final DEF has the md5 ``4a735bda1e8f572e9619873af95f9946`` and its
final netlist ``ce02ad68b4cdd05fb4122efe153b973a`` (run record e18).
The pads, pins and pad order are those of release 1.1
(``make pinout-check`` passes on both final DEFs of e18a).

e18c (signoff 1.6d) ended as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4842 s
   SIGNOFF OPEN coswig_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Every other check passed in all four modes, DRC and LVS included. The
``frozen`` check found no change to ports, pins, pin order, outline,
clock tree or placement, and ``cells_moved`` and ``cells_removed`` were
both 0. The open item is ``top_layer``, the same fault of the command as in release
1.1. The own checks of release 1.2 passed: scan shift simulation,
four-state simulation with ``ID`` 0xC05B, electromigration, floorplan
targets (utilization 53.7%), signal layers and the stricter antenna deck.
Release 1.2 is therefore not a signed-off release, for the same single
reason as release 1.1.

Worst paths
-----------

The paths below are from e18c's timing reports
(``build/signoff/coswig_eco/timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``), with extracted parasitics and 5% OCV. Release 1.1's
sign-off in e18a reports the same worst setup path in ``func`` and
``bist`` with the same slack, and the same worst hold path.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack (ns)
     - from, to
   * - ``func``, slow
     - setup
     - +0.129
     - ``u_twiddle.octant_index_q[3]`` to ``u_twiddle.cosine[7]``
   * - ``bist``, slow
     - setup
     - +0.129
     - the same path (the report equals the ``func`` report)
   * - ``shift``, slow
     - 8 ns bound, recovery
     - +1.003
     - ``rst_n`` to ``u_resampler.sweep_offset_b[9]`` ``RESET_B``
   * - ``shift``, slow
     - setup, clocked
     - +2.257
     - ``adc_data[8]`` to ``u_adc.beat_fall_q[8]``
   * - ``capture``, slow
     - 8 ns bound, recovery
     - +1.003
     - ``rst_n`` to ``u_resampler.sweep_offset_b[9]`` ``RESET_B``
   * - ``capture``, slow
     - setup, clocked
     - +1.220
     - ``scan_en`` to ``u_adc.beat_fall_q[13]`` ``SCE``
   * - every mode, fast
     - hold
     - +0.070
     - ``u_mbist.bist_address[8]`` to ``u_buffer2_bank1`` ``A_BIST_ADDR[8]``

**func and bist.** The worst path runs from the octant index of the
twiddle generator to one of its cosine bits:

.. code-block:: text

   Startpoint: u_core.u_fft.u_twiddle.octant_index_q[3]$_DFF_P_
   Endpoint: u_core.u_fft.u_twiddle.cosine[7]$_DFF_P_
                       0.0541    0.0027    3.3730 ^ u_core.u_fft.u_twiddle.octant_index_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        5   53.6591    0.2818    0.3108    4.0204 v fanout7033/X (sg13g2_buf_1)
        7   83.7680    0.5304    0.4840    4.9707 ^ fanout6253/X (sg13g2_buf_1)
        1   65.8535    1.0087    0.8620   10.7205 ^ _60465_/Y (sg13g2_o21ai_1)
                                          11.2150   data arrival time
                       0.0518    0.0014   11.7348 ^ u_core.u_fft.u_twiddle.cosine[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                -0.3000   11.4348   clock uncertainty
                                 0.2528   11.6876   clock reconvergence pessimism
                                -0.3435   11.3441   library setup time
                                           0.1291   slack (MET)

Of the 7.84 ns from the launch clock to the data pin, 15 logic gates take
4.13 ns and nine fanout buffers 3.38 ns. One ``o21ai_1`` drives 66 fF
and takes 0.86 ns alone. The capture clock arrives 0.33 ns before the
launch clock, and pessimism removal gives back 0.25 ns of that. The
design is limited here by the depth of the twiddle generator's logic
together with the buffered fanout of its octant index. The next endpoint
in the report (+0.130 ns, ``u_peak.sep_b_im_q[0]`` to
``u_peak.tree_sum_a_q[16]``) is in the peak unit, and the three after
it are other twiddle bits from the same register.

**shift and capture.** As in release 1.1, the smallest margin in both
test modes is the 8.0 ns bound on ``rst_n``, which in test mode reaches
every reset pin through the reset synchronizer's bypass multiplexer:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_resampler.sweep_offset_b[9]$_DFFE_PN0P_
        7  211.7832    0.6776    0.8093    1.9779 ^ u_core.u_clocks.u_core_reset.u_bypass.u_cell/X (sg13g2_mux2_2)
        6  211.5492    1.3344    1.2637    4.1844 ^ fanout5835/X (sg13g2_buf_1)
                       0.3833    0.0075    6.6573 ^ u_core.u_resampler.sweep_offset_b[9]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                 8.0000    8.0000   max_delay
                                -0.3397    7.6603   library recovery time
                                           1.0030   slack (MET)

Eight fanout buffers take 5.26 ns of the 6.66 ns, so the reset fanout
tree limits the test modes, not the 50 ns test clock. In ``shift`` the
worst clocked path runs from ``adc_data[8]`` through seven delay cells of
the hold repair (4.59 ns) to its falling-edge capture register. In
``capture`` it runs from ``scan_en``, with its 20 ns input delay, to the
scan enable of a falling-edge ADC register. The pad takes 0.90 ns and two
delay cells 2.18 ns.

**Hold.** The worst hold path is the same in all four modes (+0.06998 ns
in ``func`` and ``bist``, +0.06997 ns in ``shift`` and ``capture``):

.. code-block:: text

   Startpoint: u_core.u_mbist.bist_address[8]$_DFF_PN0_
   Endpoint: u_core.u_fft.u_buffer2_bank1.u_macro
                       0.0223    0.0015    1.2672 ^ u_core.u_mbist.bist_address[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4  132.8272    0.2854    0.3035    1.5707 v u_core.u_mbist.bist_address[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1   35.9428    0.0380    0.1430    1.7137 v wire6827/X (sg13g2_buf_4)
                    0.0516    0.0038    1.7175 v u_core.u_fft.u_buffer2_bank1.u_macro/A_BIST_ADDR[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)
        2    9.8507    0.0185    0.0592    1.4422 ^ macro_clock8767/X (sg13g2_buf_4)
                                 0.0500    1.4926   clock uncertainty
                                -0.1034    1.3892   clock reconvergence pessimism
                                 0.2583    1.6476   library hold time
                                           0.0700   slack (MET)

The BIST address register reaches the macro in 0.45 ns through one
buffer, and the macro's clock arrives 0.18 ns after the register's. The
SRAM needs 0.26 ns of hold on ``A_BIST_ADDR``, so the SRAM input hold
limits the design at the fast corner, as in release 1.1.

The ECO's cells
---------------

No path through an ``eco_patch`` cell is among the reported paths of any
mode or corner. The sign-off's endpoint table (``sta.tsv`` beside each
report) gives these slacks at the nine D pins that the ECO's cells drive:

.. list-table::
   :header-rows: 1

   * - check, corner (``func``)
     - worst of the nine (ns)
     - endpoint, from
   * - setup, slow
     - +4.041
     - ``u_regs.reg_read_data[0]``, from ``u_spi.reg_address[6]``
   * - setup, slow, check byte
     - +4.503
     - ``u_range.checksum_q[1]``, from ``u_range.combine_step_q[3]``
   * - hold, fast
     - +0.302
     - ``u_regs.reg_read_data[0]``, from ``u_spi.reg_read``

``bist`` gives the same figures, and ``shift`` and ``capture`` the same
hold slack at the fast corner. These margins are more than 3.9 ns above
the worst setup path and 0.23 ns above the worst hold path, so the ECO
did not move the limits of the design.

Not checked
-----------

- The timing reports list only the worst few paths of each path group (35
  paths in ``func`` and ``bist`` at the slow corner, 10 in ``shift`` and
  ``capture``, and 30 and 5 for hold at the fast corner). The ECO's
  endpoints were read from the endpoint table, not from full path
  reports, so the cell-by-cell delay through the ``eco_patch`` cells is
  not given here.
- The typical corner is not discussed. In every mode its setup slack is
  above the slow corner's and its hold slack above the fast corner's.
