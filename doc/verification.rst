Coswig-DSP verification
=======================

The top-level testbench ``coswig_tb`` (``tb/coswig_tb.sv``) drives
``coswig`` only at its pins, the way the board does, and checks what comes
back against the *Coswig-DSP specification* and the *Coswig-DSP
interface*. It was written from those documents and not from the RTL. The
design stands once as ``dut``, with no parameter override. A run is chosen
with ``+test=NAME``, and the ``clk`` period comes from ``+period_ns``. Every
run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the number of
errors, each of which is printed as ``ERROR`` with its time. A watchdog ends
every run that outlives its stream or its expected length, and outputs
are judged only from the release of the first reset.

You run all of it through the sign-off command:

.. code-block:: sh

   signoff run signoff/coswig.toml --only design,bench

The runs are listed in the ``bench`` entry of ``design.json``. The
sign-off command's ``gatesim`` check repeats every run, the ``bist`` runs
included, on the synthesized and on the final netlist, so the BIST run on
the final netlist has no script of its own. With the SRAM pin rules and
the ``test_mode`` run it passed all 24 items (12 runs on each netlist, each
from three random starts and from all ones) on the r09 netlists, in a run
of ``signoff run signoff/coswig.toml --only design,bench,gatesim``.

What the testbench drives
-------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - how it is driven
   * - ``clk``
     - 8.695 ns, or the ``+period_ns`` value (50 ns in the ``test_mode``
       run)
   * - ``adc_clk``
     - 20 ns, starting at a random phase against ``clk`` (seeded). In the
       ``jitter`` run every half period moves by up to 0.4 ns. The
       ``resets`` run holds it low after power-up until processing is
       enabled, and the ``test_mode`` run holds it low throughout.
   * - ``adc_data``
     - beat word of set *n* 1.5 ns after the rising edge that starts period
       *n*, reference word of set *n* 1.5 ns after the falling edge in its
       middle, inside the 0.8 to 4.0 ns budget
   * - ``sweep_sync``
     - changes 3 ns after a falling edge of ``adc_clk``, so the level at each
       rising edge is exact
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - mode 0 master at 20 MHz. MOSI moves 10 ns after each rising edge, MISO
       is sampled at the rising edge, ``spi_cs_n`` rises 50 ns after the
       last rising edge, and transfers are at least 1 us apart.
   * - ``rst_n``
     - high for the first 60 ns while the clocks run, then low for the
       100 ns minimum. ``spi_cs_n`` is low until 1 ns into the reset. A
       simulation that starts from a random state then sees every reset
       net and the clear of the SPI frame logic fall, instead of starting
       low with no edge.
   * - ``test_mode``
     - 0, and 1 from the start in the ``test_mode`` run
   * - ``scan_en``, ``scan_in``
     - 0

What the testbench checks at every output
------------------------------------------

The result receiver takes a byte on every edge of ``res_clk`` while
``res_frame`` is high. It checks that byte 0 comes on a rising edge, that
``res_data`` and ``res_frame`` are stable at least 10 ns before and 3 ns
after each edge, that ``res_clk`` changes every two ``clk`` periods inside
a frame (the last high phase of a frame cut by BIST may be one period) and
never rises outside one, and that each frame has the marker
0xA5 and the XOR checksum. A frame shorter than 16 bytes is an error
except where a run cuts it on purpose with BIST or reset. ``spi_miso`` must
be 0 whenever ``spi_cs_n`` has been high for 20 ns.

SRAM pin rules
--------------

The macro pins are inside the chip, and the sign-off counts a ``bind``
from the bench into the design as reaching inside it, so the rules sit in
the macro models instead. ``signoff/coswig.toml`` names
``tb/sram_models.sv``, with the kit's behavioural core, as the model of
both macros. It keeps the kit's behaviour and adds a checker on the
control pins, so the bench, the gate-level runs and the mutant runs all
check the rules at all nine macros. The checker samples the pins in the
middle of every ``A_CLK`` cycle, from the first fall of ``rst_n`` on,
because a gate-level run starts from random contents. A broken rule
prints ``ERROR`` with the macro's instance and is counted into
``BENCH FAIL`` through the package ``sram_check`` (``tb/sram_check.sv``).
A run also fails unless all nine macros were checked, so a build with the
kit's models in their place fails every run with ``SRAM pin rules checked
on 0 macros``.

.. list-table::
   :header-rows: 1

   * - rule
     - from
   * - ``A_REN`` and ``A_WEN`` never high together while ``A_MEN`` is high
     - specification, Buffers and their rotation
   * - ``A_BIST_REN`` and ``A_BIST_WEN`` never high together while
       ``A_BIST_MEN`` is high
     - specification, Memory BIST
   * - ``A_BIST_MEN``, ``A_BIST_REN`` and ``A_BIST_WEN`` low while
       ``A_BIST_EN`` is low
     - specification, Memory BIST
   * - ``A_MEN`` low while ``A_BIST_EN`` is high
     - specification, Memory BIST
   * - ``A_MEN`` low in the two cycles before ``A_BIST_EN`` rises and the
       two cycles after it falls
     - specification, Memory BIST (the datasheet asks for one)
   * - ``A_BIST_MEN`` low in the first and the last cycle with
       ``A_BIST_EN`` high
     - the macro's datasheet, operation tables

Each rule was seen failing once. A copy of ``sram_512x32`` in a work
folder, outside ``rtl/``, changed one pin of all eight sweep macros at a
time, selected by a plusarg, and replaced the wrapper in a build of the
bench that used the sign-off's own Verilator command. The ``bist`` run,
which has sweeps, BIST and sweeps again, then failed as follows, and
passed with the pins unchanged.

.. list-table::
   :header-rows: 1

   * - pin in the broken copy
     - first error
   * - ``A_REN`` = ``read | write``
     - ``A_REN and A_WEN high together with A_MEN`` at 22,644 ns
   * - ``A_BIST_REN`` = ``bist_ren | bist_wen``
     - ``A_BIST_REN and A_BIST_WEN high together with A_BIST_MEN``
   * - ``A_BIST_REN`` = 1
     - ``BIST port active while A_BIST_EN is low`` at 60.9 ns, in reset
   * - ``A_MEN`` = ``enable | bist_enable``
     - ``A_MEN high while A_BIST_EN is high``
   * - ``A_MEN`` held for six cycles after each access
     - ``A_MEN high in the two cycles before A_BIST_EN rose`` (one error:
       in this run the last access before BIST comes eight cycles ahead
       of the rise)
   * - ``A_MEN`` also high in the first cycle after ``A_BIST_EN`` falls
     - ``A_MEN high in the two cycles after A_BIST_EN fell``
   * - ``A_BIST_MEN`` = ``bist_men | bist_enable``
     - ``A_BIST_MEN high in the cycle in which A_BIST_EN rose``

Runs against the model
----------------------

The reference model in ``model/`` gives, for each case in
``tests/cases/NAME/``, the ADC stream set by set, the window, the register
events, the expected frames and the last sample of each frame's sweep. The
testbench plays the stream, performs each event so that it ends before its
set, and compares every frame with the expected one, byte for byte, or in
bytes 0 to 3 only where the case marks a frame as not predictable. A
missing frame, an extra one, or an event that cannot end in time is an
error. At the end of each such run the testbench reads the status
registers: ``irq`` must equal the OR of ``IRQ_FLAGS`` under ``IRQ_ENABLE``,
``STATUS`` must show the ``CTRL`` window bit and no BIST, and, in a case
without a reset, the frame-sent flag must be set, ``RANGE_LOW`` and
``RANGE_HIGH`` must hold the last frame's range, and ``SWEEPS`` must exceed
the last frame's sequence number.

The events are planned backwards from their sets. A window load takes
about 410 us at 20 MHz, so the stream starts after enough idle sets of
zeros to fit the earliest event after reset. The model treats samples
before the first set as zero, so the idle sets change nothing. After the
last set, the last set is repeated, so no crossing or start is added.

Latency is measured for every frame from the falling edge of ``adc_clk``
that launches the reference word of the sweep's last sample to the
``res_clk`` edge of byte 15, in ``clk`` periods rounded up. It must stay at
or below 6,500 cycles, and its spread over a run at or below one cycle
(two cycles in the ``jitter`` run, where the ADC edges themselves move).
The ADC and core clocks are not related, so the sweeps of a run end at
many phases against ``clk``.

Built-in runs
-------------

The ``registers``, ``spi``, ``resets`` and ``bist`` runs need no case. Their
ADC source is a pair of tones per laser (about 0.84 crossings per set, so
a sweep reaches 1,024 points in about 1,250 sets), and the testbench
places every ``sweep_sync`` edge itself. The transform takes about 2,270
sets, so the runs space their sweeps to make each drop or non-drop
certain. They check the frame fields that follow from the sequence of
events: sequence number, flags, dropped count, marker and checksum, and
that the phase changes are 0 in a frame that is not refined.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``workload``
     - Ten sweeps at 20 kHz after a full window load, with targets moving
       across bin boundaries. Reads ``FFT_CYCLES`` and ``DROPPED`` at the
       end and prints the figures.
     - R2, R11, R13, R14, interface case 3
   * - ``registers``
     - Reset value of every readable register, read and write of every
       read-write register with four patterns, unused addresses, writes to
       read-only registers, ``BIST_CMD`` with wrong keys, ``WIN_ADDR``
       counting and wrapping through ``WIN_DATA``, ``CTRL.window_valid``
       cleared by ``WIN_DATA``. Then sweeps that end short, drop and ring:
       ``STATUS``, ``SWEEPS``, ``DROPPED``, ``IRQ_FLAGS``, write-one-to-clear,
       ``irq`` against each enable, ``FFT_CYCLES``, ``RANGE_LOW`` and
       ``RANGE_HIGH`` against the frame, and the previous-sweep-lost flag.
       Reads of ``BIST_CMD`` and ``WIN_DATA``. Then requests that meet in
       one ``clk`` cycle (see below), and a dropped short sweep.
     - R9, interface case 4, requests that meet
   * - ``spi``
     - Writes whose ``spi_cs_n`` rises half a period after the last bit,
       read back at eight phases against ``clk``. Bursts, transfers one
       gap apart, ``spi_cs_n`` high inside the command, inside a word and
       inside a read, each followed at once by a new transfer, a burst cut
       in its third word, bits after read data, and a slow ``spi_sck``.
     - R4, R10, interface case 1
   * - ``resets``
     - See below.
     - R10, interface case 6
   * - ``bist``
     - Sweeps with a valid window, then BIST started while a sweep fills
       and a frame is being sent. Checks the BIST-done time, ``STATUS``
       during BIST, ``BIST_STATUS``, an edge of ``sweep_sync`` ignored during
       BIST, no frame during BIST, the next frame from the first sweep
       after BIST flagged window-invalid, and the flag gone after the
       window is loaded again. Then two more BIST runs with drops before
       them: one with no frame in flight, whose drop must reach the first
       frame after BIST, and one that cuts the frame holding two drops.
       ``DROPPED`` and ``IRQ_FLAGS`` bit 1 must not count the stopped work,
       and a ``WIN_DATA`` write during BIST must leave ``WIN_ADDR`` as it is.
     - R8
   * - ``fast``
     - Model case with sweeps faster than 20 kHz and a ringing
       ``sweep_sync``. Overruns, previous-sweep-lost flags and dropped
       counts are in the expected frames, and ``DROPPED`` must cover them.
       At the end ``DROPPED`` is cleared with 0xAAAA, then 0x5555.
     - R9, interface case 4
   * - ``short``
     - Model case with short sweeps (0, 100 and 600 points on one laser).
       Latency must equal that of a full sweep within the spread, and the
       following sweep must not be dropped.
     - R1
   * - ``jitter``
     - Model case whose ``sweep_sync`` moves against the laser sweeps, so
       records slip by a crossing. Laser A slips alone in three sweeps and
       laser B alone in two, and in one sweep laser B slips while laser A's
       slip is ambiguous. The testbench also moves each ``adc_clk`` edge.
     - R11, interface case 2
   * - ``reload``
     - Model case that loads the window again while sweeps run. Sweeps
       windowed during the load are compared in bytes 0 to 3.
     - interface case 5
   * - ``bist_case``
     - Model case with BIST in the middle of a sweep and a window load
       after it.
     - R8
   * - ``reset_case``
     - Model case with a minimum-length ``rst_n`` pulse in mid-traffic,
       then the setup written again without a window load, since the
       window macro keeps its contents.
     - R10, R11
   * - ``test_mode``
     - Test mode with ``scan_en`` = 0 and ``clk`` at 50 ns, with ``adc_clk``
       and ``spi_sck`` still and ``adc_data`` at 0. One SPI write of
       ``CTRL.enable`` with ``clk`` as the SPI clock, from the release of
       ``rst_n``, then a ``sweep_sync`` pulse every 8,000 cycles. The first
       two frames must be the fixed frame of a sweep without points, with
       sequence numbers 0 and 1, and must pass every check of the result
       receiver. ``irq`` stays low.
     - interface, Test mode

Resets
------

The ``resets`` run covers the reset requirements as follows.

.. list-table::
   :header-rows: 1

   * - requirement
     - how the run covers it
   * - each reset alone
     - ``rst_n`` is pulsed alone in every step below. ``spi_cs_n`` rises
       alone inside a burst and inside a write while a sweep runs, and
       throughout the ``spi`` run.
   * - in mid-traffic
     - ``rst_n`` falls during a frame, while a sweep fills, a transform runs
       and a coefficient burst is shifted whose bytes read 0x8A, 0xB1, 0x57
       (a ``BIST_CMD`` write if misframed). The burst goes on after the
       release. Outputs must be idle 1 ns into the reset, the frame is cut,
       and afterwards every register holds its reset value.
   * - an access in the first cycle after each reset
     - after every ``rst_n`` pulse the next transfer starts exactly 100 ns
       after the release, the earliest moment the interface allows, and
       must land. After ``spi_cs_n`` high, a new transfer starts 50 ns later.
   * - minimum length
     - every ``rst_n`` pulse is 100 ns
   * - alone and together
     - the read-phase sweep raises ``spi_cs_n`` in the same instant as
       ``rst_n`` falls
   * - from a random start state
     - The run starts from random register and memory contents
       (``+verilator+rand+reset+2``). Then, three times, random register
       values, window writes and ``sweep_sync`` pulses run for a random
       time, and ``rst_n`` falls at a random phase. The gate-level runs of
       the sign-off add their own random and all-ones starts.
   * - in each cycle of a transfer between clocks
     - ``rst_n`` falls at 26 offsets in half ``clk`` steps from half an SPI
       period before the last bit of a register write to 100 ns after it
       (SPI to ``clk``), at 24 offsets after the command byte of a read
       (``clk`` to SPI), and at 8 offsets across an ``adc_clk`` period
       (ADC FIFO). The SPI start also moves in 1.37 ns steps against
       ``clk``.
   * - ``sweep_sync`` high at release
     - ``sweep_sync`` is high from power-up through the release, and
       ``adc_clk`` starts only after ``CTRL.enable`` is set, so that the ADC
       domain leaves reset while a start would be accepted. No sweep may
       start and ``SWEEPS`` stays 0 until ``sweep_sync`` has been low, then
       the first rising edge starts sweep 1.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - runs
     - check
   * - R1
     - ``short``
     - Frames of short sweeps match the model, with their flags. Their
       latency is within one cycle of the full sweeps', and the next sweep
       is not dropped (``DROPPED`` reads 0).
   * - R2
     - ``workload`` and every model run
     - ``latency_spread_cycles`` at most 1 over sweeps that end at many
       ADC phases.
   * - R8
     - ``bist``, ``bist_case``
     - BIST started mid-sweep. The macro models check the rules around
       ``A_BIST_EN`` at every macro (see SRAM pin rules), and the outcome
       is checked at the pins: ``BIST_STATUS`` reads done without fail,
       no frame during BIST,
       frames flagged window-invalid until the window is loaded again,
       ``bist_cycles`` within 6,000.
   * - R9
     - ``fast``, ``registers``
     - Overruns counted in ``DROPPED``, ``IRQ_FLAGS`` and frame byte 3, an
       edge inside ``MIN_SWEEP`` ignored, the next sweep flagged
       previous-sweep-lost, later frames still correct.
   * - R10
     - ``resets``, ``spi``, ``reset_case``
     - First access after each reset, reset in the middle of a coefficient
       burst, no BIST started by misframed bits.
   * - R11
     - ``workload``, ``jitter``, ``reset_case``
     - Phase changes, slips of either laser's record and reseeds compared
       with the model, including the sweeps after a reset.
   * - E2
     - ``workload`` and every run with frames (release 1.2)
     - The example frame of the interface, typed into the testbench, and
       the receiver's own check of byte 15. The planted fault
       ``check_byte_xnor`` must fail them.
   * - E5
     - ``bist_case`` (release 1.2)
     - BIST at every ``clk`` cycle of a frame, with what a host sees checked
       against the interface.

Interface cases
---------------

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - 1. A word whose ``spi_cs_n`` rises half an SPI period after its last
       bit lands and reads back.
     - ``spi``
   * - 2. ``sweep_sync`` jitter against the laser sweep, and ADC edge jitter
     - ``jitter``
   * - 3. Beats launched from the rising edge and references from the falling
       edge of ``adc_clk``
     - every run
   * - 4. The sweep after a dropped one carries the previous-sweep-lost flag.
     - ``fast``, ``registers``
   * - 5. Window reloaded while sweeps run
     - ``reload``
   * - 6. ``sweep_sync`` high at reset release starts nothing.
     - ``resets``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured as
   * - ``fft_cycles``
     - ``workload``
     - ``FFT_CYCLES`` read over SPI at the end, checked against 5,120 to 5,300
   * - ``latency_cycles``
     - ``workload``
     - the worst frame's latency
   * - ``latency_spread_cycles``
     - ``workload``
     - largest minus smallest latency
   * - ``dropped_sweeps``
     - ``workload``
     - ``DROPPED`` read at the end, which must be 0
   * - ``bist_cycles``
     - ``bist``
     - from ``spi_cs_n`` rising after the ``BIST_CMD`` write to ``irq`` rising,
       with only the BIST-done interrupt enabled

The ``workload`` run also gives the activity for power.

Mutants
-------

The sign-off's mutant check repeats these runs on mutants drawn from the
RTL, and a surviving mutant is answered with a better test. In a run of
``signoff run signoff/coswig.toml --only mutants`` (standard draw), with
the SRAM pin rules and the ``test_mode`` run in place, the runs caught
30 of the 30 mutants drawn over all modules and 20 of the 20 in control
logic, after two control mutants were proved equivalent and replaced.
In the r09 sign-off run, before them, mutants 5, 21 and 22 survived
(27 of 30). They are caught now as follows.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 5
     - In ``fft_engine``, the read enable of the banks of buffer 1 stuck
       high, so ``A_REN`` is also high on every write to buffer 1.
     - The SRAM pin rules: ``A_REN and A_WEN high together with A_MEN`` at
       ``u_buffer1_bank1`` (run ``bist``).
   * - 21
     - In ``result_port``, the ``clk`` input of the launch clock
       multiplexer stuck high.
     - The ``test_mode`` run: the output registers of ``res_data`` and
       ``res_frame`` never take a clock edge, so ``res_clk`` rises outside
       a frame.
   * - 22
     - ``A_BIST_REN`` of ``u_buffer0_bank1`` stuck high.
     - The SRAM pin rules: ``BIST port active while A_BIST_EN is low``,
       from the first reset on (run ``spi``).

Requests that meet
------------------

The ``registers`` run makes an SPI request land in the same ``clk`` cycle
as the hardware update that it meets, and checks the outcome that the
*Coswig-DSP interface* gives. The testbench looks only at the pins, since
the sign-off's ``design`` check lets no bench reach inside the design, so
the ``gatesim`` runs on the netlists repeat it unchanged. No define marks a
gate-level run, and none is needed.

A flag that the request or the hardware changes shows on ``irq``. The
testbench counts ``clk`` edges and notes the edge on which ``irq`` and
``res_frame`` change. It holds ``spi_sck`` low before the bit that makes
the request (the last data bit of a write, the last command bit of a read)
and raises it at a chosen time, at least 0.25 ns from any ``clk`` edge.
Two lags are measured first in the same run. A W1C clear alone shows on
``irq`` 5 edges after the last ``clk`` edge before its ``spi_sck`` edge, and
the frame-sent flag shows 35 edges after ``res_frame`` rises (``registers``
run on the RTL, seed 1).
The held edge then moves in 1.37 ns steps, and each step gives the number
of edges between the request and the update.

.. list-table::
   :header-rows: 1

   * - meeting
     - update seen as
     - steps
     - outcome before, on and after the update
   * - W1C clear of the ``IRQ_FLAGS`` frame-sent flag and a frame
     - ``irq`` rise with only that flag enabled. ``res_frame`` locks the
       set to ``clk``, so the steps cross it exactly.
     - 13, from 0.4 periods before to 1.5 periods after
     - ``irq`` dips, holds, or falls. The flag reads 1, 1, 0.
   * - ``DROPPED`` cleared with 0xFFFF and a drop
     - ``irq`` rise with only the drop flag enabled, which is set in the
       edge that counts
     - alternating with reads until every order is seen, 80 at most
     - ``DROPPED`` reads 1, 1, 0
   * - ``DROPPED`` read and a drop
     - as above
     - as above
     - the read gives *n*, *n*, *n* + 1

A drop reaches ``irq`` about 240 ns after ``sweep_sync`` rises (RTL, seed
1), and the delay moves by a cycle with the phase of ``adc_clk``, so each
drop step aims at the delay of the step before. Every step must show
``irq`` exactly as the lags predict, and a run in which a meeting does not
land before, on and after its update at least once fails. With seed 1 on
the RTL the frame-sent steps fell 3 before, 6 on and 4 after the set, and
24 drop steps gave 2, 9, 1 for the clear and 2, 6, 1 for the read.

These steps and the BIST drop steps were also run by hand on the r09
final netlist (``registers`` and ``bist`` from random starts, ``fast``
from all ones), and passed with the same counts. The sign-off's
``gatesim`` check has not been repeated with them.

The landing edge of a read is not visible at the pins. The testbench takes
it from the measured lag of a write, since both requests cross into ``clk``
through the same synchronizer, and the value read then shows on which side
of the update the read fell.

Interface points settled from the RTL
-------------------------------------

These points were open in the interface. Each is now stated in the
*Coswig-DSP interface* as the RTL behaves, and checked as follows.

.. list-table::
   :header-rows: 1

   * - point
     - outcome
     - checked by
   * - bits that the register table does not list
     - read as 0, writes ignored
     - ``registers``
   * - reads of ``BIST_CMD`` and ``WIN_DATA``
     - return 0 and change nothing
     - ``registers``
   * - ``WIN_ADDR`` past 511
     - counts modulo 512
     - ``registers``, model test
   * - ``DROPPED`` written with other values than all ones and all zeros
     - the bits that are 1 in the word are cleared
     - ``fast``
   * - work that BIST stops
     - not counted in ``DROPPED``, ``IRQ_FLAGS`` bit 1 or byte 3
     - ``bist``, model test
   * - byte 3 and the previous-sweep-lost flag of the first frame after
       BIST
     - drops since the last frame was formed, and the flag if the last sweep
       to end before BIST was dropped. A frame that BIST cuts takes its
       count with it.
     - ``bist``, model test (not the cut frame)
   * - a short sweep that is dropped
     - sets ``IRQ_FLAGS`` bits 1 and 3
     - ``registers``
   * - a ``WIN_DATA`` write during BIST
     - ignored, ``WIN_ADDR`` unchanged
     - ``bist``
   * - ``res_clk`` when BIST cuts a frame
     - returns low at once, so the last high phase can be one ``clk``
       period
     - ``bist``

The model decides frames at the level of sample sets, so it cannot tell
whether BIST lands before or after a frame is formed. Its cases keep BIST
away from frames, and the cut frame is checked by the ``bist`` run alone.

One reading stays the testbench's own. A reset voids the 1 us gap between
transfers, so the first access after ``rst_n`` starts 100 ns after the
release. After a cut transfer with no complete word, a new transfer
follows 50 ns after ``spi_cs_n`` rises.

Release 1.2 frame check
-----------------------

Release 1.2 changed the check byte and ``ID`` (*Coswig-DSP interface*,
Result frame). Its testbench, model and case changes were written from
the changed interface without reading the RTL change, so that a mistake
in the RTL is not repeated in the testbench. Release 1.2 applied them as
a patch to a copy of release 1.1's sources. From release 2.0 on they are
part of ``tb/``, ``model/`` and ``tests/cases/``, with the RTL change in
``rtl/``, and you run the testbench with ``make bench``.

The runs are the twelve listed above. Against release 1.1 the testbench
differs as follows.

.. list-table::
   :header-rows: 1

   * - change
     - runs
   * - The receiver checks byte 15 against the complement of the XOR of
       bytes 0 to 14.
     - every run with frames
   * - ``ID`` must read 0xC05B.
     - ``registers``, ``spi``, ``resets``
   * - The model gives the cases through ``tests/cases/gen_cases.py``,
       and only byte 15 of each frame in ``frames.hex`` differs from
       release 1.1's.
     - every model run
   * - Frame 0 of the workload case is compared byte for byte with the
       example frame of the interface, typed into the testbench.
     - ``workload``
   * - BIST is started at every ``clk`` cycle of a frame.
     - ``bist_case``

The model and the cases come from one reading of the interface. If that
reading and the RTL change shared a mistake in the check byte, every
comparison with the model would still pass. The testbench therefore holds
the example frame as constants, byte 15 included, and the receiver checks
byte 15 by its own rule. Neither comes from the model.

The model test (``python3 model/test_model.py``) adds a test of
stuck ``res_data`` lines. It forces each of the 8 lines to 0 and to 1 in
the 10 frames of the workload case and applies each release's marker and
check byte. Release 1.1's check passes 8 of the 16 cases in every frame,
exactly those in which the marker bit has the stuck value, and fails the
other 8 in every frame. Release 1.2's check passes none of the 160
frames. Every stuck case changes all 10 frames.

Frames cut by BIST
~~~~~~~~~~~~~~~~~~

The ``bist_case`` run goes on after its case with the tone source. Each
step sends a short sweep A, ended after 200 sets by sweep B, whose
reference tones then stand still so that B never ends. The tones restart
from their first phase before A, so every step sends the same frame apart
from its sequence number. A first step sends that frame whole as the
reference. A starts on an ``adc_clk`` edge at a fixed phase of ``clk``,
which keeps the frame's first launch on the same ``clk`` edge after B's
``sweep_sync`` edge. In each step the final ``spi_sck`` edge of a
``BIST_CMD`` write is held and released between two ``clk`` edges, one
cycle later than in the step before. BIST leaves the window at zero, and
each step loads 16 coefficients before sweep A, so that the range and peak
positions of the frame come from a spectrum that is not empty.

The cycle in which BIST reached the result port is counted from the rise of
``res_frame``. The first step measures the lag from the command to the
result port, since ``res_frame`` then stays high until one cycle after
BIST arrives. Every later step must agree with that lag, and its
``res_frame`` length, ``res_clk`` edges, bytes, last ``res_clk`` high phase
and ``IRQ_FLAGS`` frame-sent bit must be those that the interface gives
under Frames cut by BIST, each byte compared with the reference frame.
The run fails unless steps land in every cycle from 1 to 33, and at
least one before the frame and one after it. A missed cycle is tried again,
up to 8 times.

On the RTL (seed 1) BIST reached the result port 6 ``clk`` edges after the
last one before its final ``spi_sck`` edge. The run made 36 steps, one at
each cycle from -1 to 34, and all agreed with the interface. These lines
are from its log.

.. code-block:: text

   cut: BIST at frame cycle 1: res_frame high 2 cycles, 0 bytes, frame-sent flag 0
   cut: BIST at frame cycle 2: res_frame high 3 cycles, 2 bytes a5 a5, the last a copy of the one before, frame-sent flag 0
   cut: BIST at frame cycle 30: res_frame high 31 cycles, 16 bytes a5 51 0e 00 0b 19 00 53 0b b8 0d 00 00 00 00 00, the last a copy of the one before, frame-sent flag 0
   cut: BIST at frame cycle 31: res_frame high 32 cycles, 16 bytes a5 53 0e 00 0b 19 00 53 0b b8 0d 00 00 00 00 f8, frame-sent flag 0
   cut: BIST at frame cycle 34: res_frame high 32 cycles, 16 bytes a5 59 0e 00 0b 19 00 53 0b b8 0d 00 00 00 00 f2, frame-sent flag 1

The steps add about 5 ms of simulated time. In the run of
``lock,design,bench,coverage,mutants`` listed below, ``bist_case`` took
4.9 s of the 12.7 s of all twelve runs (``rtl_simulation_s``). Release
1.1's twelve runs took 8.8 s in the run of its own testbench listed
below.

Planted fault
~~~~~~~~~~~~~

``signoff/coswig.toml`` plants one fault of its own. The patch
``tests/faults/check_byte_xnor.patch`` writes byte 15 in
``rtl/range_tracker.sv`` as a chain of XNORs, byte 0 XNOR byte 1, XNOR
byte 2 and so on. Its fourteen complements cancel, so the chip sends the
release 1.1 check byte under ``ID`` 0xC05B. The same patch makes the
model and every ``frames.hex`` repeat the mistake.
``tests/faults/gen_check_byte_xnor.py`` writes the patch from the
sources, so run it again whenever a change moves the lines that it
edits. The lines below are from release 1.2's run. In the run of
``make bench`` on release 2.0's sources the ``faults`` check passed
again, 1 of 1.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 216 s
           pass check_byte_xnor: caught by bench:run/test=workload: BENCH FAIL: 11 errors in run workload, after: ERROR at 543413.040 ns: frame checksum 0xaa, expected 0x55

With the fault, 11 of the 12 runs fail, all but ``spi``, which sends no
frame. No comparison with the model failed. In the ``workload`` run the
receiver's rule failed every frame, and the example frame failed on byte
15 (``workload frame 0 byte 15: 0xaa, the interface's example gives
0x55``).

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make bench`` (``signoff run signoff/coswig.toml --only lock,design,bench,coverage,mutants,faults``)
       on release 2.0's sources
     - lock 3 of 3, design and bench pass (12 of 12 runs, 12.9 s). Lines
       99.696% (1,310 of 1,314), branches 98.763% (559 of 566). Mutants
       30 of 30 over all modules and 20 of 20 in control logic. Faults
       1 of 1.
   * - ``python3 model/test_model.py``
     - 73 passed, 0 failed
   * - ``python3 tests/cases/gen_cases.py --out`` an empty folder
     - all 35 case files equal to those in ``tests/cases``

The lines and branches not reached are the clamps of the range in
``range_tracker``, three mask branches in ``buffer_control`` and the
saturation of the sample counter in ``resampler``. The sign-off's
``gatesim`` check repeats every run on the synthesized and the final
netlist in the full sign-off run (see the release record).

Release 2.1 frame-sent flag
---------------------------

Release 2.1 sets ``IRQ_FLAGS`` bit 0 for every frame that reaches the
host whole, a frame that BIST stops in cycles 31 to 33 included, and
``ID`` reads 0xC05C (*Coswig-DSP interface*, Frames cut by BIST and
Registers). The testbench and model changes were written from the
changed interface without reading the RTL change. The RTL's cut branch
was read only to plant the fault below, after the testbench change had
been written and had passed. The changes are the patches
``eco/bench.patch`` and ``eco/model.patch``, which ``make eco-src``
applies with the RTL patch to a copy of release 2.0's sources in
``build/eco/``, and you run them with ``make eco-bench``.

.. list-table::
   :header-rows: 1

   * - change
     - runs
   * - ``ID`` must read 0xC05C.
     - ``registers``, ``spi``, ``resets``
   * - The cut steps enable the frame-sent interrupt. In each step the
       testbench notes every change of ``irq`` up to 40 edges after the
       frame's first launch, then reads and clears ``IRQ_FLAGS`` while
       BIST still runs, and reads it again after BIST. A frame received
       whole (16 bytes equal to the reference frame, the last ``res_clk``
       high phase two periods) must set the flag, and ``irq`` must rise
       once, on edge *c* + 2 for BIST in cycle *c* up to 33 and on edge
       35 otherwise. A frame not received whole must leave the flag clear
       and ``irq`` low. The flag must still be clear after BIST.
     - ``bist_case``
   * - The reference frame, which BIST does not cut, must raise ``irq``
       on edge 35.
     - ``bist_case``
   * - The steps with BIST in cycles 30 to 33, and one at 34 or later,
       are also checked against the rows below.
     - ``bist_case``

The rows are typed in from the interface's tables as constants. They
share no code with the general rule, and for a whole frame the check
byte is computed again from the received bytes by a loop of their own.
A rule that repeated a mistake of the chip would still fail here. The run
fails if a row is never reached.

.. list-table::
   :header-rows: 1

   * - BIST in cycle
     - ``res_frame`` high
     - bytes received
     - flag set on edge
     - ``irq`` rises on edge
   * - 30
     - 31 cycles
     - 16, byte 15 a copy of byte 14, last high phase one period
     - not set
     - none
   * - 31
     - 32 cycles
     - the whole frame
     - 32
     - 33
   * - 32
     - 33 cycles
     - the whole frame
     - 33
     - 34
   * - 33
     - 32 cycles
     - the whole frame
     - 34
     - 35
   * - 34 or later
     - 32 cycles
     - the whole frame
     - 34
     - 35

The flag has no pin of its own. The testbench sees its value over SPI
and its edge only through ``irq``, which the interface puts one edge
after the flag. A chip whose flag came one edge early and whose ``irq``
lagged it by two edges would therefore pass. An SPI read cannot land near
that edge, since the ``BIST_CMD`` write that cuts the frame still holds
the port then and transfers must be 1 us apart.

The model changes only in its register table, where ``ID`` now resets to
0xC05C. No frame depends on it. The model holds no frame-sent flag, so
nothing else that it predicts changes, and the cases stay as release 2.0
has them.

``tests/faults/flag_early.patch`` is the planted fault of
``signoff/coswig_eco.toml``. It makes the result port's cut branch compare
``step_q`` with ``CLOSE_STEP - 1``, so the frame that BIST cuts in cycle
30, whose byte 15 is a copy, sets the flag. The model and the cases hold
no flag to repeat it. ``tests/faults/gen_flag_early.py`` writes the patch
from the patched copy in ``build/eco/``, so run ``make eco-src`` first. It
stops if the model or a case has come to encode the flag. With the fault
the ``bist_case`` run fails and the other 11 pass. These lines are from
its log.

.. code-block:: text

   cut: BIST at frame cycle 30: res_frame high 31 cycles, 16 bytes a5 51 0e 00 0b 19 00 53 0b b8 0d 00 00 00 00 00, the last a copy of the one before, frame-sent flag 1, irq rises on edge 32
   ERROR at 5773794.620 ns: cut: BIST at frame cycle 30, frame-sent flag set for a frame not received whole
   ERROR at 5773794.620 ns: cut: BIST at frame cycle 30, irq rises on edge 32 for a frame not received whole
   ERROR at 5773794.620 ns: cut: typed row for BIST in cycle 30: frame-sent flag 1, then 0 after BIST, the interface gives 0
   ERROR at 5773794.620 ns: cut: typed row for BIST in cycle 30: irq rises on edge 32, the interface gives no rise

On the patched design (seed 1) the run made 36 steps, one at each cycle
from -1 to 34, and every step agreed with the interface.

.. code-block:: text

   cut: BIST at frame cycle 30: res_frame high 31 cycles, 16 bytes a5 51 0e 00 0b 19 00 53 0b b8 0d 00 00 00 00 00, the last a copy of the one before, frame-sent flag 0, irq stays low
   cut: typed row for BIST in cycle 30: 16 bytes with byte 15 a copy of byte 14 as typed, no flag, irq low
   cut: BIST at frame cycle 31: res_frame high 32 cycles, 16 bytes a5 53 0e 00 0b 19 00 53 0b b8 0d 00 00 00 00 f8, frame-sent flag 1, irq rises on edge 33
   cut: typed row for BIST in cycle 31: whole frame as typed, flag set, irq on edge 33, so the flag on edge 32

The runs below were made on 2026-12-27. The bench was also built once
outside the sign-off with release 2.0's RTL in place of the patched RTL.
Its ``bist_case`` run failed with 12 errors, four at each of cycles 31,
32 and 33, where release 2.0 sets no flag.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco-src && signoff run signoff/coswig_eco.toml --only
       design,bench,faults --out build/signoff-eco-bench-h``
     - design 14 of 14, bench 17 of 17 (12 of 12 runs), faults 1 of 1
   * - ``make eco-src && signoff run signoff/coswig_eco.toml --only
       lock,design,bench,coverage,mutants,faults --out
       build/signoff-eco-full-h``
     - lock 2 of 2, design and bench pass (12 of 12 runs, 15.9 s).
       Lines 99.696% (1,311 of 1,315), branches 98.763% (559 of 566).
       Mutants 30 of 30 over all modules and 20 of 20 in control logic,
       after 2 control mutants were proved equivalent. Faults 1 of 1.
   * - ``python3 model/test_model.py`` in ``build/eco/``
     - 73 passed, 0 failed
   * - ``python3 tests/cases/gen_cases.py --out`` an empty folder, in
       ``build/eco/``
     - all 35 case files equal to those in ``tests/cases``

No mutant of this draw falls on the new flag term or on ``ID``. The
``gatesim`` check, which repeats the runs on the netlists, was not run.

Not checked
-----------

* The macro pins beyond the rules above: address, data and mask are
  left to timing and to the outcome at the pins.
* Requests that meet in one ``clk`` cycle other than those above. A read
  meeting its update is checked on ``DROPPED`` alone, and a coefficient
  write meeting a window read only by the ``reload`` case.
* The landing edge of a read, which is taken from that of a write.
* Scan shift, which the scan shift simulation checks on the netlist. In
  RTL there are no chains, and in the gate-level runs ``scan_en`` stays 0.
* Test mode with samples that give crossings, which the interface leaves
  undefined, and more than one SPI transfer in test mode, which needs a
  reset each.


Release 2.2 BIST and work in flight
-----------------------------------

Release 2.2 ends the sweep in progress at a ``BIST_CMD`` write and
numbers every accepted start in ``SWEEPS`` and byte 1 alike
(*Coswig-DSP interface*, Requests that meet). The two tests were written
from that behaviour without the RTL change, and were run on release
2.1's RTL, where they fail, and on the patched RTL, where they pass. The
change is the patch ``eco/2.2/bench.patch``, which ``make eco22-src``
applies after release 2.1's patches in ``build/eco22/``. The bench keeps
twelve runs, so each test is the last part of an existing run, after a
reset.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - run
   * - BIST with a sweep open
     - ``MIN_SWEEP`` = 1000, a sweep started and ``BIST_CMD`` written 500
       sets later. ``STATUS`` reads 0x0004 while BIST runs and 0x0000
       after it. After ``IRQ_FLAGS`` is cleared and one ``sweep_sync``
       edge is given, bits 1 and 3 stay clear, ``irq`` stays low and
       ``SWEEPS`` reads 2. The only frame that follows is number 1 with
       nothing dropped. The test runs once without crossings and once
       with about 0.2 crossings a set, where ``STATUS`` is read every 400
       sets up to 6,400 sets after the stopped sweep's start and must
       read 0x0000 each time.
     - ``bist``
   * - BIST around an accepted start
     - ``MIN_SWEEP`` = 0 and quiet sweeps. The ``BIST_CMD`` transfer is
       held before its last ``spi_sck`` edge, and ``sweep_sync`` is raised
       so that the accepted set falls in the same ``clk`` cycle every
       step. The last edge is released from 27 ``clk`` periods before to
       33.3 after the sampling ``adc_clk`` edge, in 68 steps of 0.9
       periods. After each BIST, byte 1 of the next frame must equal the
       ``SWEEPS`` read before it, ``DROPPED`` must stay 0 and ``SWEEPS``
       must rise by 0 or 1 over the start. The run also checks that the
       steps reach at least 30 periods before the first step that
       counted the start and 25 after the last that did not. Four sweeps
       2,400 sets apart then give frames numbered on from ``SWEEPS``.
     - ``bist_case``

The bench reads no signal inside the chip. A separate build with a bind
file, not part of the project, read the register file's ``bist_start``
and the resampler's ``accept``: on the patched RTL the steps put
``bist_start`` in every cycle from 31 before to 29 after the accepted
set, and on release 2.1's RTL the frame number fell one behind
``SWEEPS`` for ``bist_start`` 0 to 16 cycles after it. The step at which
the start stops being counted depends on the zero-delay simulation's
phase between the clocks, which the bench sets up exactly.

Three planted faults of ``signoff/coswig_eco22.toml`` must fail the
bench: ``tests/faults/bist_open.patch`` keeps the sweep open through
BIST and ``tests/faults/bist_sequence.patch`` numbers only the starts
that reach the buffer control while BIST is idle, each half of release
2.1's behaviour, and ``tests/faults/flag_early_22.patch`` is release 2.1's
flag fault on the patched copy. ``tests/faults/gen_bist_faults.py`` and
``tests/faults/gen_flag_early.py --tree build/eco22`` write them. In
``make eco22-bench-ci`` the bench passed 17 of 17 items and the faults
3 of 3, with 25.6 s of RTL simulation for the twelve runs. These lines
are from the faults' logs.

.. code-block:: text

   bist_open: ERROR at 809697.314 ns: bist_sweep quiet: STATUS while BIST runs: read 0x0005, expected 0x0004
   bist_open: ERROR at 863085.156 ns: bist_sweep quiet: STATUS after BIST, register 0x02: read 0x0001, expected 0x0000
   bist_open: ERROR at 871702.314 ns: bist_sweep quiet: short and drop flags after the first start after BIST, register 0x03 under mask 0x000a: read 0x0008, expected 0x0000
   bist_sequence: ERROR at 10880587.380 ns: bist_start: step 34 at 3.64 clk periods, frame after BIST: sequence 69, expected 70

The test around an accepted start does not check ``STATUS`` or the short
flag, so that it fails on the numbering alone. The sweep that the start
ends sets ``IRQ_FLAGS`` bit 3 when ``bist_start`` comes 5 or more cycles
after the accepted set, since that sweep ends before BIST, and the run
prints the flag for each step without judging it. Neither test sets BIST
in the cycle of a sweep's own end (*Coswig-DSP design review*, B1).
The model and the cases do not change. The ``bist`` case passes on the
patched RTL with the frames and registers that it expected of release 2.1.
