Run e20: release 2.0 from empty build folders, twice
====================================================

e20a and e20b are two ``make -j4 signoff THREADS=7`` calls, each in a
fresh clone at ``9e3345c`` with ``build/`` linked to a new, empty folder,
started side by side at 19:02 on one host (AMD EPYC, 15 cores, flags
``avx avx2 bmi1 bmi2 fma sse4_1 sse4_2 sse4a``, no AVX-512). e20a carried
``SIGNOFF_ARGS=--record``. The back end is pinned at seven threads
(``BACKEND_THREADS``), so the two calls shared the 15 cores without
oversubscribing them. e20b was stopped at 21:55, once its final database
and GDS were written and its sign-off had started, to keep the machine's
memory for e20a's sign-off and the release bars. Later commits changed
only documents, records and ``flow/pictures.tcl``, which ``make signoff``
does not run.

Stage times
-----------

From e20b's stage logs and e20a's logs of the finishing and ECO stages
(seven threads; e20a's logs of the stages up to routing were written
over, see *Own checks started by hand* below):

.. list-table::
   :header-rows: 1

   * - stage
     - e20b (s)
     - e20a (s)
   * - ``floorplan`` to ``pdn``
     - 83
     -
   * - ``global``, ``spares``, ``place``
     - 35, 11, 137
     -
   * - ``cts``, ``test_hold``
     - 394, 45
     -
   * - ``route``
     - 2,658
     -
   * - ``finish``
     - 94
     - 91
   * - ``eco_1`` to ``eco_6``
     - 1,716, 1,344, 1,368, 871, 485, 412
     - 1,683, 1,367, 1,357, 875, 482, 404
   * - ``gds``
     - 150
     - 139

e20a's GDS was written at 21:46, 2 h 44 min after the start.

Repeat
------

``make digest`` in e20b's folder, and the same DEFs and databases of
e20a compared by md5:

.. code-block:: text

   host: AMD EPYC, 15 cores
   flags: avx avx2 bmi1 bmi2 fma sse4_1 sse4_2 sse4a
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

e20a's ``7_place.def``, ``10_finish.def``, every ECO round's DEF,
``final.def`` and ``final.v`` have the same md5, and its ``8_cts.odb``,
``8_test_hold.odb``, ``9_route.odb`` and ``final.odb`` are byte-equal to
e20b's, so the two calls wrote the same layout after every stage.
e20a's own ``make digest`` at the end of its call printed the same twelve
lines. Placement also equals that of the development build s01, which ran
its stages up to placement at ten threads.

Spare stage
-----------

.. code-block:: text

   spare grid: 5 columns by 6 rows, 242.5 by 224.6 um
   channel 573.1 to 656.3 um: cluster 4_0
   channel 2386.6 to 2469.8 um: cluster 0_7
   spare cells: 32 clusters, 6212.5 um2 with the tie cells
   spare cells: 512 joined to VDD and VSS, gates and ties dont_touch

The spare check passed after the placement stage and after every later
stage of both calls (``check: spare cells as placed, on both supplies,
tied and clocked``). The tree stage built the ``clk`` tree with 5,014
register sinks, the 32 spare flip-flops among them.

Sign-off
--------

e20a's call ended ``make: *** [Makefile:140: signoff] Error 1`` after
13,487 s (3 h 45 min), because one own check failed (below). Its
sign-off ended ``SIGNOFF OPEN coswig (not signed off): 28 passed; open:
routing``, with DRC 3 of 3 (3,328 s) and LVS 25 of 25 (1,928 s). The
release record gives its figures and worst paths. ``make views`` wrote
25 files, and ``make digest`` the lines above.

Own checks in the call:

.. code-block:: text

   xcheck: PASS, res_data, res_clk, res_frame, spi_miso, irq and scan_out known from reset to the end
   em: PASS, every supply wire and via of 2 nets within the technology LEF's limits
   floorplan check passed
   scan-sim: FAIL: 32 scan flops are on no chain, such as spare_0_1_flop

The scan shift simulation compared the chain file with every scan flop
of the netlist, and the spare flip-flops are scan flops on no chain by
plan. The flow's own spare check after the placement stage already
required exactly that, so the miss lies in the simulation, not in the
layout. ``703cbb6`` leaves flops named ``spare_<column>_<row>_flop`` out
of the comparison and says how many. make started no own check after the
failure, so ``signal-layers``, ``spare-check`` and ``pinout-check`` did
not run in the call.

e20a's clone was then brought to ``703cbb6``. Its stage keys came out
unchanged, so the flow files that they cover are those of ``9e3345c``,
and ``make -j4 own-checks THREADS=7`` ran the eight own checks on e20a's
layout in 132 s without rebuilding any stage. Every one passed:

.. code-block:: text

   floorplan check passed
   signal-layers: PASS, signal and clock nets on Metal5 and below, but the 53 links from I/O cells to their bond pads
   XCHECK PASS: 5039 samples of 16 output bits, none unknown
   spare check passed
   pinout: doc/pinout.rst matches /var/cache/coswig/e20a/src/build/coswig/final.def
   SCAN PASS
   scan-sim: PASS, 4 chains shifted bit for bit, every flop at its listed position
   em: PASS, every supply wire and via of 2 nets within the technology LEF's limits

with ``utilization 53.86% with the spares, 53.64% without``, four chains
of 1,386 and 1,387 flops with 34,723 bits compared on each, ``ID``
0xC05B read back, the worst supply current at 42.1% of the limit (Metal1
of ``VSS``), and the strict antenna check up to date from its run beside
the sign-off.

``make bad-inputs THREADS=4`` in the same clone then ran each own check
on an input that it must reject, on e20a's final files and the sign-off's
currents:

.. code-block:: text

   bad-inputs: scan-sim: failed as it must (exit 1, 116 s)
   bad-inputs: scan-sim order: failed as it must (exit 1, 115 s)
   bad-inputs: xcheck: failed as it must (exit 1, 21 s)
   bad-inputs: em: failed as it must (exit 1, 115 s)
   bad-inputs: utilization: failed as it must (exit 1, 5 s)
   bad-inputs: signal-layers: failed as it must (exit 1, 11 s)
   bad-inputs: pinout-check: failed as it must (exit 1, 2 s)
   bad-inputs: antenna-strict: failed as it must (exit 1, 4 s)
   bad-inputs: antenna-report: failed as it must (exit 1, 0 s)
   bad-inputs: spare-check supply: failed as it must (exit 1, 8 s)
   bad-inputs: spare-check strip: failed as it must (exit 1, 8 s)
   bad-inputs: 11 of 11 checks failed on their bad input

Own checks started by hand
--------------------------

The strict antenna check of e20a's GDS was started by hand at 21:55 with
the call's own make rule in the clone, as in e19, so that it ran beside
the sign-off. It passed (``antenna-strict: PASS, no gate over the deck's
ratios``, 1,919 s), and the call's own checks found it up to date.

At the same time a ``make utilization spare-check signal-layers
pinout-check BUILD=...`` call was started from the project checkout on
e20a's build folder. Its stage keys hold the checkout's paths, so make
took every stage as changed and ran synthesis and the stages up to
detailed routing again in e20a's folder, from 21:55 to 22:26, when it
was stopped. It wrote over ``1_synth.odb`` to ``8_test_hold.odb``,
``9_1_grt.odb``, ``9_route.guide``, ``scan_chains.txt``, ``spares.txt``,
``7_place.def``, the stage keys and the logs of those stages. It did not
reach ``9_route.odb`` or any later file: the final database, DEF,
netlist, parasitics and GDS keep their times of 21:43 to 21:46. Checked
against e20b's files, every database that it wrote, ``7_place.def``,
``scan_chains.txt``, ``spares.txt`` and ``9_route.guide`` are
byte-equal, and ``1_2_yosys.v`` differs only in the source paths of its
attributes. ``9_1_grt.odb``, which no later stage reads, differs. The
keys were computed again in the clone, which gave the same ``gds.key``
as before and so the same chain, and were dated back to the call's
start, so that the call's own make steps do not rebuild. The sign-off
had read the synthesized netlist at its start: its netlist log is dated
21:46:56 and its gate-level models 21:47 to 21:49, about eight minutes
before the netlist was written over, and ``equiv`` had passed at 21:49. The own checks run from the
checkout since then call the scripts directly, not make.

Release bars
------------

e20r, the release bars on e20a's files in the project's checkout at
``260118a`` with the renewed ``runs/signoff.csv`` (``--release --out
build/signoff-release``), ran from 22:46
to 23:25 and ended ``SIGNOFF FAIL coswig (not signed off): 30 passed;
failed: routing``, with ``lock`` 3 of 3, ``record`` 20 of 20 against the
renewed ``runs/signoff.csv`` and DRC 3 of 3 in 1,892 s. The release
record gives its lines.

Probes of the spare check
-------------------------

Three more bad inputs, made by hand from e20a's placed database, were
run through ``scripts/check_spares.tcl`` with e20a's list of spare
places. Each failed as it must:

.. code-block:: text

   spare_3_2_nand2_1/Y is not left open                 (output joined to a tie net)
   spare_1_5_xor2 is gone                               (one spare deleted)
   spare_4_4_flop/CLK does not reach clk through the tree (spare_4_4_tielo_3/L_LO)

Not checked
-----------

- Only one host. No rebuild on an AVX-512 host.
- e20b's sign-off, own checks and views were not run, since its layout
  is byte-equal to e20a's.
