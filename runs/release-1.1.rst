Release 1.1: the layout of runs e15b and e16
============================================

Release 1.1 is the RTL frozen at ``23bc802``, built by the flow at commit
``6b24e44``. Two runs wrote its final layout:

.. list-table::
   :header-rows: 1

   * - run
     - what it was
     - record
   * - e15b
     - e15's build folder (one ``make signoff`` call from an empty
       ``build/`` at ``2506546``) after the hold repair of ``6b24e44``.
       Only ``eco_6``, the GDS, the sign-off, the own checks and the views
       ran again. Its sign-off recorded ``runs/signoff.csv`` (commit
       ``d448c4e``), and the release bars ran on its database and GDS.
     - run record e15
   * - e16
     - one ``make signoff`` call from an empty ``build/`` in a fresh clone
       at ``6b24e44`` (record committed in ``6099e46``)
     - run record e16

The final DEF and the final netlist of the two runs are the same files
(``cmp`` of ``final.def`` and ``final.v`` in the two build folders), and
the sign-off reports of e16 and of the release bars give one checksum for
``final.odb``. The synthesized netlists differ only in the clone's path
in their ``src`` attributes. The GDS files differ in their checksums,
which run record e16 puts down to the write time that the stream records,
and were not compared further.

Every check of e16's sign-off (signoff 1.6d) passed or did not apply, but
for the ``tool:`` row of ``top_layer``, so the verdict was SIGNOFF OPEN.
The release bars on e15b ended SIGNOFF FAIL on that row alone, with
``record`` 20 of 20. Release 1.1 is therefore not a signed-off release.
It replaces release 1.0, the layout of r13.

Release 1.1 as the flow builds it now, since the tree stage's fix, is the
layout of e18a, e18b and e19 (run records e18 and e19), with e16's
placement and another tree. e19's call signed it off OPEN on the same
row alone, and the release bars on e19's files (e19r) ended
``SIGNOFF FAIL coswig (not signed off): 29 passed; failed: routing``,
with ``record`` 20 of 20.

Worst paths
-----------

The paths below are from e16's sign-off timing reports
(``build/signoff/coswig/timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``), with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack (ns)
     - from, to
   * - ``func``, slow
     - setup
     - +0.116
     - ``u_resampler.slot_b_q`` to ``u_resampler.offset_a_q[1]``
   * - ``bist``, slow
     - setup
     - +0.116
     - the same path (the report equals the ``func`` report)
   * - ``shift``, slow
     - 8 ns bound, recovery
     - +0.881
     - ``rst_n`` to ``u_window.fill_offset_b[1]`` ``RESET_B``
   * - ``shift``, slow
     - setup, clocked
     - +2.250
     - ``adc_data[8]`` to ``u_adc.beat_fall_q[8]``
   * - ``capture``, slow
     - 8 ns bound, recovery
     - +0.881
     - ``rst_n`` to ``u_window.fill_offset_b[1]`` ``RESET_B``
   * - ``capture``, slow
     - setup, clocked
     - +1.372
     - ``scan_en`` to ``u_adc.beat_fall_q[9]`` ``SCE``
   * - every mode, fast
     - hold
     - +0.064
     - ``u_fft.bank_enable_q[1]`` to ``u_buffer0_bank1`` ``A_MEN``

**func and bist.** The worst path starts at ``slot_b_q``, the flag of the
resampler's laser B slot. It selects the shared interpolator's taps, point
index and tag, so it has a wide fanout, which the layout drives through a
tree of fanout buffers:

.. code-block:: text

   Startpoint: u_core.u_resampler.slot_b_q$_DFF_PN0_
   Endpoint: u_core.u_resampler.offset_a_q[1]$_DFFE_PN0P_
                       0.0546    0.0010    3.4144 ^ u_core.u_resampler.slot_b_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        8  185.6563    1.1693    0.9221    4.6740 ^ fanout6516/X (sg13g2_buf_1)
        7  153.2251    0.9666    1.0483    5.7224 ^ fanout6504/X (sg13g2_buf_1)
        2  158.3168    1.0498    0.8452    9.2730 ^ _84283_/Y (sg13g2_a21oi_2)
                                          11.0650   data arrival time
                       0.0500    0.0014   11.6355 ^ u_core.u_resampler.offset_a_q[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   11.3355   clock uncertainty
                                 0.1969   11.5324   clock reconvergence pessimism
                                -0.3517   11.1806   library setup time
                                           0.1156   slack (MET)

Of the 7.65 ns from the launch clock to the data pin, ten fanout buffers
take 5.16 ns, and the first two of them are ``buf_1`` cells that drive
185 and 153 fF. The capture clock also arrives 0.47 ns before the launch
clock, and pessimism removal gives back 0.20 ns of that. The path has six
logic gates (2.15 ns), so what limits the design here is the buffered
fanout of one control register, not logic depth or an SRAM path. The
next two endpoints in the report are reached from the same register
(+0.124 and +0.144 ns), and the fourth from another one (+0.181 ns,
``u_fft.u_control.readout_buffer_q[0]`` to ``u_peak.data0_q[15]``).

**shift and capture.** The smallest margin in both test modes is the
8.0 ns bound that ``set_max_delay`` puts on ``rst_n``, which in test mode
reaches every reset pin through the reset synchronizer's bypass
multiplexer:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_window.fill_offset_b[1]$_DFFE_PN0P_
        6  172.2899    0.4857    0.2821    0.5796 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        4  171.9793    0.5552    0.7423    1.9759 ^ u_core.u_clocks.u_core_reset.u_bypass.u_cell/X (sg13g2_mux2_2)
        5  170.6835    1.0785    1.0692    3.0451 ^ fanout5875/X (sg13g2_buf_1)
                       0.3435    0.0056    6.7954 ^ u_core.u_window.fill_offset_b[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                 8.0000    8.0000   max_delay
                                -0.3235    7.6765   library recovery time
                                           0.8811   slack (MET)

Eight fanout buffers take 5.47 ns of the 6.80 ns, so the reset fanout
tree limits the test modes, and the 50 ns test clock does not. The
clocked paths have more margin. In ``shift`` the worst runs from
``adc_data[8]`` through seven delay cells of the hold repair (4.61 ns in
all) to its falling-edge capture register. In ``capture`` it runs from
``scan_en``, with 20 ns of input delay, to the scan enable of a
falling-edge ADC register. Its pad takes 0.92 ns and two delay cells
2.14 ns.

**Hold.** The worst hold path is the same in all four modes (+0.063504 ns
in ``func`` and ``bist``, +0.063502 ns in ``shift`` and ``capture``):

.. code-block:: text

   Startpoint: u_core.u_fft.bank_enable_q[1]$_DFF_PN0_
   Endpoint: u_core.u_fft.u_buffer0_bank1.u_macro
                       0.0228    0.0025    1.2582 ^ u_core.u_fft.bank_enable_q[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   41.7836    0.0948    0.1861    1.4443 v u_core.u_fft.bank_enable_q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1   24.4645    0.0250    0.0831    1.5274 v wire7593/X (sg13g2_buf_4)
                       0.0343    0.0030    1.5304 v u_core.u_fft.u_buffer0_bank1.u_macro/A_MEN (RM_IHPSG13_1P_512x32_c2_bm_bist)
        2    9.3288    0.0203    0.0813    1.3824 ^ macro_clock8763/X (sg13g2_buf_4)
                       0.0271    0.0002    1.3826 ^ u_core.u_fft.u_buffer0_bank1.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                 0.0500    1.4326   clock uncertainty
                                -0.1243    1.3083   clock reconvergence pessimism
                                 0.1585    1.4669   library hold time
                                           0.0635   slack (MET)

The bank's enable register reaches ``A_MEN`` in 0.27 ns through one
buffer. The two clock paths part after ``clkbuf_3_7_1_clk_p2c_regs``,
and the macro clock arrives 0.12 ns later, through ``macro_clock8763``.
The SRAM needs 0.16 ns of hold on ``A_MEN``, so the SRAM input hold
limits the design at the fast corner. The hold repair of the last ECO
round acts only below 0.03 ns, and in e16 it added one delay cell, at
another pin (``u_buffer2_bank1`` ``A_ADDR[0]``, run record e16).

Not checked
-----------

- The timing reports list only the worst few paths of each path group (35
  paths in ``func`` and ``bist`` at the slow corner, 10 in ``shift`` and
  ``capture``). The worst path of each mode above agrees with the
  sign-off's slack items for that mode and corner.
- The release bars did not run on e16's own files, and e16's GDS was not
  compared with e15b's beyond its checksum. Both passed DRC and LVS in
  their own sign-off runs.
- The typical corner is not discussed here. In every mode its setup slack
  is above the slow corner's and its hold slack above the fast corner's.
