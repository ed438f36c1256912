Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clocks, power,
and the design's own hazards. A second reading added the cases C1 to C6.
Each row gives the failing case, its severity, the fix that is now in the
*Coswig-DSP specification* or the *Coswig-DSP interface*, and the run or
check that covers it. Severity is high where a requirement or a sign-off
check fails, medium where one fails only in a corner of operation, and
low for a misstatement.

The bench runs named below are described in *Coswig-DSP verification*.
A run or check that has not passed yet is listed in ``tb/pending`` or
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A short sweep that was zero-filled cost up to 462 extra cycles, so
       its latency reached 6,735 cycles and the next healthy sweep was
       dropped as an overrun.
     - high
     - No zero writes. Each laser's point count stays with its buffer, and
       stage 0 of the transform reads zero at or above it.
     - bench run ``short`` (0, 100 and 600 points on one laser)
   * - R2
     - A free-running ``res_clk`` quantized frame starts to every second
       or fourth cycle, so latency spread by up to 4 cycles.
     - high
     - ``res_clk`` runs only during frames and starts a fixed count after
       the range step.
     - bench run ``workload``, figure ``latency_spread_cycles``
   * - R3
     - Output registers on ``clk`` were timed against the ``res_clk``
       edge 4.35 ns later, about -4.6 ns on every ``res_data`` bit.
     - high
     - Output registers on the ``clk``/2 clock ``res_clk_launch``, each
       byte 1.5 ``clk`` cycles ahead of its edge.
     - sign-off timing on ``res_data`` and ``res_frame``, ``func``, slow
       and fast
   * - R4
     - ``spi_miso`` launched on the falling edge had 25 ns against a 25 ns
       output delay, about -5.4 ns.
     - high
     - MISO launched on the rising edge that samples the previous bit.
     - sign-off timing on ``spi_miso``, bench runs at 20 MHz SPI
   * - R5
     - The input pad's falling edge is 0.68 ns slower than its rising
       edge at the slow corner, which ate the 0.8 ns ADC hold window.
     - high
     - Data paths about 2 ns longer than the clock path, falling-edge
       capture registers listed as clocked apart, registers at the west
       edge of the band.
     - sign-off hold and clocks checks on ``adc_data``, slow and fast
   * - R6
     - ``irq`` held to 40% of the clock into 10 pF failed with no wire,
       and scan outputs failed the same way when timed in ``func``.
     - medium
     - ``irq`` is an asynchronous level bounded by ``set_max_delay``;
       scan ports are timed only in ``shift`` and ``capture``.
     - sign-off ``sdc`` and ``slack`` in every mode
   * - R7
     - The kit's Liberty times ``A_DOUT`` from ``A_CLK`` alone, so a
       separate BIST clock was either unclocked in timing or unsafe on
       silicon.
     - high
     - ``A_CLK`` and ``A_BIST_CLK`` of each macro on one net.
     - sign-off timing in ``bist``, gate-level BIST run on the final
       netlist
   * - R8
     - BIST started during processing broke the macros' rule of no access
       around an ``A_BIST_EN`` change and left the window at zero while
       frames went out unflagged.
     - high
     - BIST only from idle: sweeps stopped, work in flight aborted,
       ``A_MEN`` low two cycles around each ``A_BIST_EN`` change, window
       marked invalid until reloaded.
     - bench runs ``bist`` and ``bist_case``, with the SRAM pin rules in
       the macro models
   * - R9
     - A ringing ``sweep_sync`` started an empty sweep, two transforms
       queued and the buffers ran out.
     - medium
     - Any sweep that ends while a transform runs or waits is dropped;
       edges sooner than ``MIN_SWEEP`` are ignored.
     - bench run ``fast``
   * - R10
     - A per-domain reset synchronizer on ``spi_sck`` lost the first two
       bits, and a reset in mid-burst could misframe coefficient bits as
       a command.
     - high
     - SPI frame logic cleared asynchronously by ``spi_cs_n`` high or
       ``rst_n`` low; a transfer counts only if it began after reset.
     - bench runs ``resets`` and ``spi``
   * - R11
     - The phase change was taken between different bins when the peak
       moved, and against a stale reference after reset or a drop.
     - high
     - Per-laser previous bin, angle and valid bit; the current value is
       taken at the previous bin.
     - bench runs ``workload`` (bin crossing), ``jitter`` and ``reset_case``
   * - R12
     - 53% utilization computed from the synthesized area came to about
       60% on the final layout.
     - medium
     - Utilization is measured on the final layout; the width is derived
       from it.
     - ``scripts/check_floorplan.py`` on the placed design
   * - R13
     - If buffer roles advanced only at sweep ends, the result left at
       about 6,720 cycles.
     - medium
     - A buffer becomes the readout buffer when its transform ends.
     - bench run ``workload``, figure ``latency_cycles``
   * - R14
     - X[k] and X[N-k] share a bank for 170 of 511 bins.
     - low
     - Read schedule of about 681 cycles, within the 750-cycle step.
     - bench run ``workload``, figure ``latency_cycles``
   * - R15
     - The plan called all macro setup times negative; ``A_WEN`` and
       ``A_MEN`` need up to 0.85 ns.
     - low
     - Wire budget to the farthest bank taken as about 6 ns.
     - sign-off setup at the SRAM pins
   * - C1
     - The host raises ``spi_cs_n`` half a period after the last bit of a
       write. The write request could take 34 ns to reach the core, but
       ``spi_cs_n`` cleared the frame logic at 25 ns, so the write was
       lost or took cleared data.
     - high
     - A completed word's address, data and request toggle are held in
       registers that only ``rst_n`` clears.
     - bench run ``spi``
   * - C2
     - ``sweep_sync`` is asynchronous to ``adc_clk``, so the first sample
       of a sweep moves by one sample. A crossing near the start then
       moves in or out of the record, the record shifts by one point, and
       a stationary target at bin 200 showed a 70 degree phase change.
     - high
     - Each laser's crossing offset is kept. A shift of one crossing is
       corrected by 2 pi k/1024, and an ambiguous one makes the phase
       change unusable.
     - bench run ``jitter``
   * - C3
     - The plan could be read with the rising edge as the capture edge of
       the beats, which swaps beats and references on the real ADC, and
       it did not say which two captures form one set.
     - medium
     - The interface gives each launch edge's channels, their capture
       edges, and the pairing of a set.
     - every bench run drives beats from the rising and references from
       the falling launch edge
   * - C4
     - A dropped sweep cleared the phase reference at once. The sweep in
       flight then went out unrefined, and the sweep after it used a
       reference two sweeps old without a flag.
     - medium
     - A dropped sweep sets a previous-sweep-lost flag on the next
       accepted sweep's buffer, and only that sweep ignores the
       reference.
     - bench run ``fast``
   * - C5
     - A window reload during sweeps met coefficient reads on the one
       port with no rule, and frames of sweeps windowed during the load
       went out marked valid.
     - high
     - Coefficient writes wait for a cycle without a read. Window-valid
       is stored per sweep, set only if no write was pending or done
       during the whole sweep.
     - bench run ``reload``
   * - C6
     - With synchronizer stages reset to 0 and only the history flop to
       1, a ``sweep_sync`` high at reset release produced an edge and
       started a false sweep.
     - medium
     - Both synchronizer stages and the history flop reset to 1.
     - bench run ``resets``

Release 1.2 frame check ECO
---------------------------

The frame check change of release 1.2 (*Coswig-DSP interface*, Check
byte) was read against the requirements, the plan and the released
interface in the same way, and gave these cases. The ECO stage and its
configuration ``coswig_eco`` stay at release 1.2's commit ``a5ee393``,
where the checks that cover E1 and E3 run. Release 2.0 carries the same
function in ``rtl/``, and E2, E4 and E5 are covered there by the same
bench runs, model test and planted fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The final database has a filler cell in every free site, so the
       first new cell lands on a filler, which gives an overlap or a
       removed cell that the frozen placement forbids.
     - high
     - The ECO round takes out every filler and the metal fill before
       its new cells are placed, and fills again after routing. Every
       other cell is locked while the new ones are legalized. The frozen
       check leaves filler cells out, so its start is release 1.1's final
       database as built.
     - sign-off ``frozen`` and goals ``cells_moved`` and
       ``cells_removed`` on ``coswig_eco``
   * - E2
     - An RTL change that writes byte 15 as a chain of XNORs sends release
       1.1's byte under ``ID`` 0xC05B, and a model changed the same way
       passes the bench and equivalence.
     - medium
     - The bench, model and cases were written from the changed interface
       apart from the RTL change, and the bench checks one frame whose
       bytes are typed into the interface.
     - bench run ``workload`` (typed-in frame), planted fault
       ``check_byte_xnor`` (sign-off ``faults``)
   * - E3
     - A configuration under another name was thought to fail the lock
       check, which wants the locked limits included.
     - not a fault
     - None. ``signoff/coswig_eco.toml`` includes the locked limits and
       passes the lock check.
     - sign-off ``lock`` on ``coswig_eco``
   * - E4
     - The plan said that a release 1.2 chip with a stuck line sends
       frames that look like release 1.1 frames. With line 3 stuck the
       XOR of all 16 bytes is 0xF7, which neither rule accepts.
     - low
     - Reason corrected: ``ID`` tells the host the one check byte to
       accept.
     - model test of the sixteen stuck lines (release 1.1 passes 8,
       release 1.2 fails every frame)
   * - E5
     - BIST seen at the launch of byte 15 lets ``res_clk`` fall once more
       with ``res_frame`` high and byte 14 on ``res_data``, while the
       interface said that a cut frame has fewer than 16 bytes.
     - low
     - The interface gives what a host sees for BIST in each cycle of a
       frame.
     - bench run ``bist_case`` (BIST started in every cycle of a frame)

Release 2.0 spare cells
-----------------------

The spare cell plan of release 2.0 was read against the requirements,
the plan and release 1.2's floorplan, tree and placement scripts, and
gave these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - About 90 clusters of 236 um2 before ties, with four more tie cells
       for 32 inputs at a fanout of 8, take about 24,000 um2. Release 1.2
       leaves 8,545 um2 below the 54% ceiling, so utilization ends near
       54.5%, and holding only the figure without spares to the window
       would loosen it.
     - high
     - At most 6,500 um2 of spare and tie cells: one flip-flop and no
       buffer per cluster (194 um2), 32 clusters. ``make utilization``
       gives the figure with and without the spares, and the 52% to 54%
       window applies to the figure with them.
     - ``make utilization`` on the final layout; the spare area in the
       release record
   * - S2
     - Spares set ``dont_touch`` before the placement stage's
       ``global_connect`` keep about 2,000 supply pins unconnected,
       because ``global_connect`` skips a ``dont_touch`` cell, and
       ``check_supply_pins`` stops the stage.
     - medium
     - The spare stage runs ``global_connect`` right after it creates the
       cells and sets the gates ``dont_touch`` only then. Every later
       stage and the spare check require both supplies on every spare.
     - ``make spare-check`` after every stage and on the final layout;
       its bad input with ``spare_0_1_nand2_0/VDD`` off ``VDD``
   * - S3
     - A spare flip-flop with its clock tied must be hung on the built
       tree by the later fix. Most band leaves already drive 8 sinks, so
       the leaf that takes it drives 9 against the fanout limit of 8.
     - medium
     - Each spare flip-flop's clock pin is on ``clk`` from its creation,
       so the tree is built and balanced with it as a sink. Data, scan
       input, scan enable and reset are tied low.
     - the spare check's clock item (each spare ``CLK`` traced through the
       tree to the ``clk`` pad); sign-off ``clocks`` and ``electrical``;
       the tree's worst clock pin slew in the release record
   * - S4
     - The tree stage fixes ``buf_16`` trunk buffers on the trunk line
       every 200 um from the core's top to the middle of the band, and a
       grid symmetric about the core's middle puts a cluster on the last
       one's site, so ``check_placement`` fails in the tree stage.
     - low
     - No cluster within 20 um of the trunk buffers, from the core's top
       edge to the middle of the band. The three grid points on the trunk
       line move beside the strip, alternately west and east.
     - ``check_placement`` of the tree stage; the spare check's strip
       item and its bad input with cluster ``spare_2_6`` on the trunk line

On release 2.0's layout of run e20a each of these tests passed. S1:
``make utilization`` read 53.86% with the spares and 53.64% without,
with 6,212.5 um2 of spare and tie cells. S2: the spare check passed after
the placement stage, after every later stage and on the final layout,
and failed on its bad input (``spare_0_1_nand2_0/VDD is not on VDD``).
S3: all 32 spare flip-flops are ``clk`` tree sinks, at clock pin slews of
29.3 to 67.0 ps at the typical corner, the tree's worst clock pin is at
105.8 ps against 150 ps, and sign-off's ``clocks`` (32 of 32) and
``electrical`` (37 of 37) checks passed. S4: the tree stage's
``check_placement`` passed with the seven trunk buffers in place, and the
spare check failed on its bad input with cluster ``spare_2_6`` moved onto
the trunk line. The release call e20c at ``d0890bb`` wrote the same
layout, and its ``make utilization``, spare check and sign-off
``clocks`` and ``electrical`` checks passed again with the same figures.

Release 2.1 metal-only fix
--------------------------

The plan for release 2.1, a fix of the frame-sent flag on release 2.0's
spare cells, was read against the requirements, the plan, the result
port, register file and core RTL, the spare stage, the interface and
release 2.0's run records, and gave these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The fix's start is release 2.0 rebuilt in the same call, and the
       digest only printed its sums. The flow has not always repeated
       (r13 placed a clock repeater 37 um away on a loaded host, e17
       differed from e16 after placement), so a rebuild that differs
       passes the frozen check and the GDS comparison against itself,
       and the new metal masks fit a base that was never made.
     - high
     - ``eco/release-2.0.md5`` holds the md5 sums of release 2.0's stage
       DEFs and final netlist from its release call e20c, and the fix
       stops unless the rebuild's sums equal them.
     - ``make start-digest-bad-input``: a start with one cell moved by
       0.48 um stops the check; the fix's log of the release call
   * - M2
     - ``bist_active`` is a register of the BIST controller whose net
       feeds six units, so a branch to the result port's cluster is
       about 480 um, an antenna ratio of about 400 on a ``nand2_1``
       input, and a net routed again whole loses its Metal5 shapes.
       The register address and read strobe are registers of the SPI
       port, not of the register file.
     - medium
     - The cut condition is taken inside the result port, from the next
       state of ``closing_q``. The address and strobe are found through
       ``u_spi``'s registers. The fix lists each touched net with its
       layers in release 2.0 and stops on one that it would route again
       with Metal5 or Via4 shapes. A net that only gains a load keeps its
       wires and gets a branch.
     - the fix's net list with layers before and after; sign-off
       ``frozen`` items ``layer/Metal5`` and ``layer/Via4``; the GDS
       comparison
   * - M3
     - Release 2.0's stages took 13,509 s in its release call. With the
       fix, the sign-off tail (5,790 s) and the strict antenna check
       after it (1,919 to 3,909 s), one ``make signoff`` takes 6 h 12 min
       to 6 h 53 min.
     - medium
     - The strict antenna check and the GDS comparison read only the GDS
       and run beside the sign-off command under ``make -j``. Release 2.0
       is not signed off again in the same call. The GDS comparison is
       timed on release 2.0's GDS first.
     - the start and end time of each step in the release call's log
   * - M4
     - ``equiv`` proves from any state. A table that compares ``step_q``
       with the window 31 to 33 gives no flag at ``step_q`` = 34, and one
       without ``closing_q`` low differs when ``closing_q``,
       ``sending_q`` and ``bist_active`` are all high. Both states are
       unreachable, and ``equiv`` still fails on ``frame_sent``.
     - medium
     - The RTL term and the table are one expression, ``step_q >= 31``
       within the cut branch's condition (``step_q[5]`` or all of
       ``step_q[4:0]``). ``equiv`` runs on the patched netlist before
       routing.
     - ``equiv`` in the fix's stage and in the sign-off; ``equiv`` on
       release 2.0's netlist fails on the four changed registers
   * - M5
     - The command counts the DEF's fill as a net named ``fill`` in
       ``nets_rerouted``, and new Metal1 to Metal4 wires move fill, so a
       target of only the table's nets fails by one. The tie nets that
       lose loads and the spare output nets count too.
     - low
     - The target is the table's 20 nets, the 11 tie nets that lose
       loads and the 21 spare output nets, plus one for the fill: 53.
     - sign-off ``goals`` with ``nets_rerouted`` and the list of nets that
       it counts, in the release record

In run x21b, release 2.1's fix and sign-off on release 2.0's layout of
e20c, each of these tests passed. M1: the start check found all 12 stage
DEFs and the netlist equal to ``eco/release-2.0.md5``, and stopped on a
start whose final DEF had one cell moved by 0.48 um. M2: the fix listed
its 52 nets with their layers before and after, none routed again had a
Metal5 or Via4 shape, the 16 nets that gained a load kept their wires,
``frozen`` passed ``layer/Metal5`` and ``layer/Via4`` with 0 changes, and
the GDS comparison found differences on Metal1 to Metal4 and Via1 to
Via3 alone. M3: the fix took 6 min, the sign-off command 94 min, the
strict antenna check beside it 56 min and the GDS comparison 2 min, and
the log gives each step's start and end; the comparison took 85 s on
release 2.0's GDS before. In the release call rel21a, from an empty
``build/``, release 2.0's stages took 15,159 s, the fix 5 min, the
sign-off command 58 min beside the strict antenna check (37 min) and the
GDS comparison (2 min), and the whole call 19,084 s (5 h 18 min). M4:
``equiv`` passed on the patched netlist before routing and in the
sign-off, and failed on release 2.0's netlist on exactly ``frame_sent``
and ``reg_read_data[2:0]``. M5: ``nets_rerouted`` read 53 against 53,
the fix's 52 nets and the fill (run record *Release 2.1*).

Release 2.2 BIST fix
--------------------

The plan for release 2.2, in which BIST closes the sweep in progress and
every accepted start is numbered, made on release 2.1's layout with
spare cells, was read against the requirements, the plan, the resampler,
buffer control, register file, BIST and core RTL with both releases'
patches, the stage's table, the interface and the specification. The
cases were worked in a short simulation of the patched core with BIST
forced in a chosen cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - ``bist_active`` rises in the cycle of a short sweep's own end.
       The open-sweep register clears only at the next edge, so that
       sweep ends with a sweep end during BIST, sets ``IRQ_FLAGS`` bit 3
       and gets no frame, while the specification said that BIST closes
       the open sweep without a sweep end.
     - medium
     - The interface gives the boundary: the sweep in progress is the
       one still open after the first cycle in which ``STATUS`` bit 2
       reads 1, and a sweep that ends in that cycle or earlier ends as
       usual. Gating the sweep's end in that one cycle too would take two
       more spares and route the open-sweep register's output net again,
       for no change that a host can see.
     - the interface, Requests that meet
   * - B2
     - ``adc_clk`` stops within two sets after an accepted start and
       BIST is commanded. The start's entry waits for the sets that
       follow, so it begins after BIST, opens a sweep and gives a frame
       numbered before BIST.
     - medium
     - The integration notes state the outcome and ask you to keep
       ``adc_clk`` running across a BIST command. Dropping such an entry
       needs a new state bit, which a metal-only fix cannot give.
     - the integration notes, Clocks
   * - B3
     - A short sweep that ended a few cycles before the command sets
       bit 3, during BIST or just before it, and BIST drops it without a
       frame, while the interface said that work which BIST stops is
       counted neither as dropped nor as short.
     - low
     - The interface says that such a sweep keeps its short flag and is
       dropped without a frame and without a drop count.
     - the interface, Requests that meet
   * - B4
     - The run list named the two new bench runs before the bench had
       them, so the bench check fails on an unknown run, and the planted
       faults fail the bench for that reason alone.
     - high
     - The bench change lands with the run list, and the planted faults
       are judged only on a bench that passes.
     - sign-off ``bench`` and ``faults`` of release 2.2
   * - B5
     - The branch of the ``bist_active`` tree nearest to cluster 1_4
       already drove 8 loads, so the spare inverter made 9 against the
       fanout limit of 8. The review counted the branch's antenna ratio
       but not its loads, and the first sign-off of run x22 failed
       ``electrical`` in every mode at every corner on that pin.
     - high
     - The tree query takes the nearest branch below the limit, 335 um
       away, and the stage stops on any touched net over it. That
       branch's Metal4 wire gave one gate an antenna ratio of about 222,
       so the second spare inverter's gate joins the first's.
     - sign-off ``electrical`` and ``antenna`` of release 2.2; the fix's
       router antenna check

Found sound by the same reading and simulation: BIST in each cycle from
25 before to 25 after an accepted start (``SWEEPS`` and the sequence
number agree, no point reaches the buffers during BIST, and the first
frame after BIST carries only the window-invalid flag), the end of BIST
against a tagged set in each cycle from 6 before to 6 after, a reset
between the sweep events, the table against the RTL change in scan
capture and after reset, the loads of every net that the table changes
other than the tree branch (B5), the ``fill_begin`` branch's antenna
ratio (about 24 against 200), and the count of rerouted nets.

Results on the routed layout
----------------------------

The review items that name a timing, clock or layout check were read on
r12's layout, in the full sign-off run recorded in ``runs/r12.rst``.
Every item below passed there, and the figures below are r12's. The
final layout, e15b, is a rebuild of the final flow from an empty build
folder whose last ECO round ran again with a hold repair. It passed the
same items, with setup at +0.116 ns and hold at +0.064 ns
(``runs/signoff.csv``, ``runs/e15.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - id
     - run
     - result
   * - R3
     - sign-off setup and hold at the result ports, ``func`` and ``bist``,
       slow and fast corners
     - Output setup is at least 1.48 ns at the slow corner on every output
       (the worst is ``scan_out[2]``). The result port's launch registers
       arrive within 2 ps of their mean.
   * - R4
     - sign-off timing on ``spi_miso``, ``func``, slow and fast
     - Setup slack on ``spi_miso`` is 16.7 ns at the slow corner, and hold
       passes on every endpoint of the chip at the fast corner.
   * - R5
     - sign-off hold and clocks on ``adc_data``, slow and fast
     - Every hold path passes, the worst of the chip at +0.063 ns at the
       fast corner. The ``adc_clk`` port registers arrive within 0.226 ns
       of their mean at the slow corner (limit 0.6 ns).
   * - R6
     - sign-off ``sdc`` and ``slack`` in all four modes at three corners
     - ``sdc`` passes 44 of 44 items. Setup slack is +0.192 ns in ``func``
       and ``bist``, +0.835 ns in ``shift`` and +0.480 ns in ``capture``
       at the slow corner. Hold is +0.063 ns at worst.
   * - R7
     - sign-off timing in ``bist``, and the bench's ``bist`` runs on the
       final netlist (``gatesim``)
     - ``bist`` timing equals ``func`` (+0.192 ns setup, +0.063 ns hold).
       ``gatesim`` passes 24 of 24 items, the BIST runs and the SRAM pin
       rules included.
   * - R12
     - ``make utilization`` (``scripts/check_floorplan.py`` on the final
       DEF)
     - 53.4% on the final layout, within one point of the 53% that froze
       the width.
