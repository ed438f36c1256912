Release 2.1: the frame-sent fix on release 2.0's spares, runs x21b and rel21a
=============================================================================

Release 2.1 sets ``IRQ_FLAGS`` bit 0 for a frame that BIST stops in its
cycles 31 to 33, which reaches the host whole, and reads ``ID`` 0xC05C.
It is made on release 2.0's final layout with 21 of its spare gates and
changes only the Metal1 to Metal4 and Via1 to Via3 masks. The RTL, bench
and model changes are patches in ``eco/`` on release 2.0's sources. The
fix's table, spares and routing are in the *Coswig-DSP floorplan*
(Release 2.1 fix), the flag's rules in the *Coswig-DSP interface* (Frames
cut by BIST) and the bench in *Coswig-DSP verification*.

Run x21b is ``make -j4 signoff THREADS=7 SIGNOFF_ARGS=--record`` in the
working build at flow commit ``daf44e1``, with the bench and model
patches that ``17a21a5`` committed, and with release 2.0's stages taken
as built from its release call e20c and checked against the committed
sums. It ran the fix, the GDS, the sign-off command, the strict antenna
check and the GDS comparison beside it, the own checks, the views and
the digest, and most figures below are its own.

The release call is rel21a: ``make -j4 signoff THREADS=7
SIGNOFF_ARGS=--record`` in a fresh clone at ``4098309`` with an empty
``build/``, whose flow is that of ``9234144``. It built release 2.0's
stages, checked their DEFs against the committed sums, made the fix and
its GDS, and signed release 2.1 off with the own checks, views and
digest. Beside it, rel21b ran ``make -j4 digest THREADS=7`` in another
fresh clone at the same commit. Both wrote, after every stage of release
2.0 and of the fix, the same DEF as e20c and x21b (section *The release
call*).

.. list-table::
   :header-rows: 1

   * - run
     - what it was
     - record
   * - x21
     - the first routes of the fix, and a sign-off stopped on two branches
       that were open in extraction
     - run record x21
   * - x21b
     - the fix with the final routing and its sign-off, as above
     - this record
   * - x21c
     - the fix's three steps again in another folder at 7 threads, to
       compare its DEFs
     - this record
   * - x21br
     - the release bars on x21b's files
     - this record
   * - rel21a
     - the release call from an empty ``build/`` at ``4098309``
     - this record
   * - rel21b
     - the second call beside it, ``make digest``, to compare the stage DEFs
     - this record
   * - rel21ar
     - the release bars on rel21a's files
     - this record

The change
----------

In the RTL the cut branch of ``result_port`` sets ``frame_sent`` when
``step_q`` is at least ``CLOSE_STEP`` (31), and ``register_file``'s
``CHIP_ID`` is 0xC05C. Synthesized with the frozen settings, this is the
netlist against which ``equiv`` proves the fix. The fix's table
implements exactly that term: ``step_q[5]`` or all of ``step_q[4:0]``,
taken only while the next state of ``closing_q`` is the cut with
``closing_q`` low, with a mux that adds it to the old next state of
``frame_sent``. A read of address 0x00 with the read strobe sets the
three changed ``ID`` bits of ``reg_read_data``. ``equiv`` passed on the
patched netlist before routing (6 of 6 items, 38 s), and on release
2.0's netlist it failed as it must:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 66 s
     fail registers: 4 of 5547 registers' next states differ from the synthesised
       netlist: u_core.u_regs.reg_read_data[0], u_core.u_regs.reg_read_data[1],
       u_core.u_regs.reg_read_data[2], u_core.u_result.frame_sent

Spares and nets
---------------

The fix uses 21 spare gates of clusters 3_6, 2_6, 1_6 and 1_5 and no
spare flip-flop. It touches 52 nets: 16 nets of release 2.0 gain a load
and keep their wires with a branch, 4 old next-state nets and 11 tie nets
lose a pin and are routed again, and 21 nets are new. No net routed again
had a shape on Metal5 or Via4 in release 2.0, and no touched net has one
afterwards. Twelve nets of release 2.0 gained Metal3 or Metal4 wires
with their new branch or route:

.. code-block:: text

   net                                      routing  release 2.0 layers                           release 2.1 layers
   spare_3_6_tielo_0_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   u_core.u_result.step_q\[0\]              branch   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.u_result.step_q\[1\]              branch   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.u_result.step_q\[2\]              branch   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.u_result.step_q\[3\]              branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   spare_3_6_tielo_1_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   spare_2_6_tielo_0_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   spare_2_6_tielo_1_net                    reroute  Metal1,Metal2,Via1                           Metal1,Metal2,Via1
   u_core.u_result.step_q\[4\]              branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   u_core.u_result.step_q\[5\]              branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.u_result.closing_q                branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   spare_2_6_tielo_2_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   _00690_                                  reroute  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Via1,Via2
   _00689_                                  branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   spare_1_5_tielo_1_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   u_core.reg_address\[0\]                  branch   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.reg_address\[1\]                  branch   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3   Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.reg_address\[2\]                  branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.reg_address\[3\]                  branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   spare_1_5_tielo_0_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   spare_1_6_tielo_0_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   u_core.reg_read                          branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   spare_1_6_tielo_1_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   u_core.reg_address\[4\]                  branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.reg_address\[5\]                  branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_core.reg_address\[6\]                  branch   Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   _02768_                                  reroute  Metal1,Metal2,Via1                           Metal1,Metal2,Metal3,Via1,Via2
   spare_1_6_tielo_2_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   _02767_                                  reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   _02766_                                  reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   spare_1_5_tielo_2_net                    reroute  Metal1,Metal2,Metal3,Via1,Via2               Metal1,Metal2,Metal3,Via1,Via2
   fix_step_1_0_low                         new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_step_3_2_low                         new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_step_3_0_high                        new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_step_3_0_low                         new      -                                            Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   fix_step_3_0_set                         new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_step_below_close                     new      -                                            Metal1,Metal2,Via1
   fix_close_reached                        new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_frame_sent_next                      new      -                                            Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   fix_address_1_0_zero                     new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_address_3_2_zero                     new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_address_low_set                      new      -                                            Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   fix_read_low                             new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_address_5_4_zero                     new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_address_6_zero_read                  new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_address_high_set                     new      -                                            Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   fix_read_data_0_low                      new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_read_data_0                          new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_read_data_1_low                      new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_read_data_1                          new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_read_data_2_old_low                  new      -                                            Metal1,Metal2,Metal3,Via1,Via2
   fix_read_data_2                          new      -                                            Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3

The start check passed before any edit:

.. code-block:: text

   start-digest: final.def: 9001ea167e7cb343be14156f9bcabcfb equal
   start-digest: final.v: c057d4b3c9b187304ec7a697a31da084 equal
   start-digest: PASS: 12 files equal to eco/release-2.0.md5

The router ended at 0 violations after seven iterations (142, 60, 39, 11,
7, 7, 0), and the antenna check found no net over the rule. 693 metal
fill shapes near the new wires were taken out: 125 on Metal2, 461 on
Metal3 and 68 on Metal4. The fix took 6 min in x21b, from 07:59:08 to
08:05:05 UTC.

Run x21c ran the fix's three steps again in another folder at 7 threads
on the same start, and wrote the same patched DEF, final DEF and final
netlist (md5 ``12824537...``, ``0ae7b46e...`` and ``8b0a58af...``).

Masks and the GDS comparison
----------------------------

``make gds-compare`` compared x21b's GDS with release 2.0's, in 128 s at
7 threads:

.. code-block:: text

   gds-compare: [3/58] Metal4.filler 50/22: 68 shapes, 371.000 um2 differ
   gds-compare: [4/58] Metal3.filler 30/22: 461 shapes, 1832.500 um2 differ
   gds-compare: [5/58] Metal2.filler 10/22: 125 shapes, 449.000 um2 differ
   gds-compare: [9/58] Metal4.drawing 50/0: 102 shapes, 263.958 um2 differ
   gds-compare: [11/58] Via3.drawing 49/0: 56 shapes, 2.022 um2 differ
   gds-compare: [15/58] Via2.drawing 29/0: 218 shapes, 7.870 um2 differ
   gds-compare: [16/58] Metal3.drawing 30/0: 544 shapes, 802.377 um2 differ
   gds-compare: [23/58] Metal1.drawing 8/0: 17 shapes, 0.110 um2 differ
   gds-compare: [29/58] Via1.drawing 19/0: 67 shapes, 1.081 um2 differ
   gds-compare: [35/58] Metal2.drawing 10/0: 1812 shapes, 170.006 um2 differ
   gds-compare: PASS: 58 layers compared, 10 differ, all of them on Metal1 to
     Metal4 or Via1 to Via3; instances and frozen texts identical

The masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4, with the fill on Metal2 to Metal4. Metal1 changes where tie
wires were taken off the used inputs. Release 2.0's GDS compared with
itself passed in 85 s at 4 threads, and each of nine bad inputs failed
the comparison while a Metal3 and Via2 change passed
(``make gds-compare-bad-input``, 14 min 16 s).

Sign-off
--------

The sign-off command (signoff 1.6d) ran from 08:08:16 to 09:42 UTC,
beside the strict antenna check (08:08:16 to 09:04:29) and the GDS
comparison (08:08:16 to 08:10:24), and ended:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 682 s
   OPEN  routing      5 of 6 items passed, 946 s
           fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1483.000 um, ...
   PASS  lvs          25 of 25 items passed, 3039 s
   PASS  drc          3 of 3 items passed, 5340 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 282 s
   SIGNOFF OPEN coswig_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Every item of ``frozen`` had 0 changes: ports, pins, pin order, outline,
clock tree, placement, base layers, and the wires of Metal5, Via4,
TopVia1, TopMetal1, TopVia2 and TopMetal2. The goals read ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and
``nets_rerouted`` 53 (at most 53). Those 53 are the 52 nets whose entry
differs between the two DEFs that the frozen check wrote, which are the
fix's 52 touched nets and no other, and the fill. ``equiv`` (6 of 6),
``bench`` (17 of 17), ``gatesim`` (24 of 24, the 12 bench runs on each
netlist), ``coverage`` and ``mutants`` passed on the patched RTL and the
fix's netlist, and ``faults`` caught the flag set one step early. The
open item is the ``routing`` tool row, as on release 2.0. ``record`` was
not applicable, since ``--record`` wrote release 2.1's rows into
``runs/signoff.csv``.

Setup slack is +0.098 ns in ``func`` and ``bist`` at the slow corner
(+0.103 ns on release 2.0), hold +0.043 ns at the fast corner (+0.042
ns), and the static IR drop 0.77% on ``VDD`` (9.26 mV) at 58.43 mW, an
estimate at the typical corner. Cell area and utilization are release
2.0's: 805,568 um2 and 53.86%.

Timing
------

The worst paths of the chip are release 2.0's. At the slow corner:

.. code-block:: text

   func, bist  +0.0985 ns  u_core.u_fft.u_twiddle.octant_index_q[5] -> u_core.u_fft.u_twiddle.sine[2]
   shift       +0.7054 ns  rst_n (input port) -> u_core.u_window.fill_offset_a[2]
   capture     +0.3043 ns  scan_en (input port) -> u_core.u_result.port_clock_q

At the fast corner the worst hold path in every mode is
``u_core.u_mbist.bist_address[3]`` to the A_BIST_ADDR pin of
``u_core.u_fft.u_buffer2_bank1.u_macro``, at +0.0428 ns (+0.0427 ns in
``shift`` and ``capture``).

The fix's own report timed every path through a used spare or through a
net that gained a load, 164 worst paths in each mode at each corner, and
found none negative. Through a used spare the worst setup slack is
+1.625 ns in ``func`` and ``bist`` at the slow corner and the worst hold
slack +0.383 ns at the fast corner, so no spare inverter was needed for
hold. The worst setup path through a used spare:

.. code-block:: text

   Startpoint: u_core.u_spi.reg_address[4]$_DFFE_PN0P_
   Endpoint: u_core.u_regs.reg_read_data[2]$_DFFE_PN0P_
      4.040 ^ u_core.u_spi.reg_address[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      8.784 v spare_1_5_inv_0/A (sg13g2_inv_2)
      8.901 ^ spare_1_5_inv_0/Y (sg13g2_inv_2)
      9.542 v spare_1_5_o21ai/Y (sg13g2_o21ai_1)
      9.564 v u_core.u_regs.reg_read_data[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
              1.625   slack (MET)

It runs through the register file's read select, which is release 2.0's
logic, into the old next state of ``reg_read_data[2]``. The fix's report
stopped as it must on a ``func`` clock cut to 2.0 ns (``make
eco-paths-bad-input``: 77 of 164 paths negative, ``FLW-0077``).

The release call
----------------

rel21a and rel21b started at 11:53 UTC side by side, each in a fresh
clone at ``4098309`` with an empty ``build/`` and at 7 threads. Release
2.0's stages, from synthesis to its GDS, took 15,159 s in rel21a
(13,509 s in e20c); detailed routing ran from 12:16 to 13:37 UTC and the
six timing and electrical rounds from 13:40 to 16:03 UTC. Before the fix
the start check found every stage DEF and the netlist equal to the
committed sums:

.. code-block:: text

   start-digest: PASS: 12 files equal to eco/release-2.0.md5

The fix ran from 16:03:37 to 16:08:08 UTC, ``equiv`` passing on its
patched netlist before routing (6 of 6 items, 28 s), and its GDS was
written by 16:10:56. The sign-off command then ran until 17:08:45 UTC,
beside the strict antenna check (to 16:47:41, PASS, deck 2,202 s) and
the GDS comparison (to 16:13:22, PASS, 144 s, the same 10 layers as in
x21b), and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 227 s
   PASS  bench        17 of 17 items passed, 228 s
   PASS  slack        78 of 78 items passed, 288 s
   PASS  frozen       13 of 13 items passed, 474 s
   PASS  gatesim      24 of 24 items passed, 486 s
   OPEN  routing      5 of 6 items passed, 916 s
           fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1483.000 um, ...
   PASS  lvs          25 of 25 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 3277 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 180 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN coswig_eco (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, levels, record

``lock`` was not applicable in the clone, which has no lock beside it.
``--record`` wrote the same figures as x21b's, so ``runs/signoff.csv``
did not change: setup slack +0.098 ns, hold +0.043 ns, 58.431 mW, 50,637
synthesized cells and 805,568 um2 of cells.

make then ran the own checks on release 2.1's layout, the views (25
files in ``build/views_eco``) and the digest, and the whole call ended
after 19,084 s (5 h 18 min) with exit 0. Every own check passed, with
the figures of x21b: ``scan-sim`` (four chains of 1,386, 1,387, 1,386
and 1,387 flops, shifted bit for bit), ``xcheck`` (``ID`` reads 0xC05C,
no output unknown), ``em`` (worst 42.1%, VSS on Metal1), ``utilization``
(53.86% with the spares, 53.64% without), ``signal-layers`` (53 bond-pad
links), ``spare-check`` with the used spares, ``pinout-check`` (73
pads), the strict antenna check and the GDS comparison.

The digests of rel21a and of rel21b, and those of e20c and x21b, are the
same:

.. code-block:: text

   host: AMD EPYC, 15 cores
   11de016745a1cfa1d3bf4413a0b8bfcf  7_place.def
   fe24ac5094c0dcc1fadb80c549a6dc56  8_cts.def
   5c57b68abdd444f4612293ccdbed9053  8_test_hold.def
   d29e6e51c323ba8d5b16e927b6f9d1fe  9_route.def
   a4d7d6a485693a8714587f1e53e90cb5  10_finish.def
   600ce1ed611412bb5db539d5dbd1b91c  11_eco.def
   9ac50560337295156fbac5fd8cbb4a34  12_eco.def
   a9ddccff4ceede6ee0ed6e8093621fde  13_eco.def
   4d51563587cc328b1913e7a9381496d7  14_eco.def
   7d273bd63903f4ffa6c19e9ec2e6aa3e  15_eco.def
   9001ea167e7cb343be14156f9bcabcfb  final.def
   c057d4b3c9b187304ec7a697a31da084  final.v
   12824537850ec25f772d066b834d3033  patched.def  (release 2.1)
   0ae7b46eaa435f275b5421e59a1ce1ee  final.def    (release 2.1)
   8b0a58af3907682ab232513a37b7f792  final.v      (release 2.1)

rel21b's whole call took 15,233 s. All four runs ran on the same host,
an AMD EPYC without AVX-512, so the equality says nothing of another
processor.

The release bars
----------------

Run rel21ar is the release bars on rel21a's own files: ``signoff run
signoff/coswig_eco.toml --release`` in a clone at ``4098309`` with the
lock beside it and ``build/`` a link to rel21a's, from 17:09 UTC. It
took 2,044 s and failed on the tool row alone, with the committed
``runs/signoff.csv`` matched in full (the kit's extra DRC rules are not
run in the release bars, on a release of over 10,000 cells):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  lvs          25 of 25 items passed, 1827 s
   PASS  faults       1 of 1 items passed, 201 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig_eco (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

Run x21br, the release bars on x21b's files, whose DEFs are the same,
took 4,018 s and failed in the same way:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   FAIL  routing      5 of 6 items passed, 1157 s
   PASS  lvs          25 of 25 items passed, 3478 s
   PASS  drc          3 of 3 items passed, 3646 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL coswig_eco (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels
