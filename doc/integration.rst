Coswig-DSP integration notes
============================

``coswig`` is one flat chip in IHP SG13G2 on a die of 1,977 x 3,046 um,
with a ring of 73 pads: 53 signal pads and 20 supply pads. The core runs
from one 115 MHz clock pad, takes ADC data on a forwarded 50 MHz clock,
is set up over SPI and sends one 16-byte result frame per sweep with a
forwarded result clock. These notes give what you need to put the chip on
a board or into a system, in the order in which you bring it up. They
describe release 2.2, a fix on release 2.1's metal masks made and signed
off in run x22c, and give the earlier releases where they differ.
Releases 1.1 to 2.2 have the same pins, pads, board timing and test
structure. Release 1.1 differs from 1.2 only in frame byte 15 and in
``ID`` (see the Check byte section of the *Coswig-DSP interface*),
release 2.0 has release 1.2's function on a new layout with spare cells,
release 2.1 differs from 2.0 only in the frame-sent flag and in ``ID``,
and release 2.2 differs from 2.1 only in what a ``BIST_CMD`` write does
to sweeps, as the *Coswig-DSP interface* gives, with the same ``ID``. The pad order is
in the *Coswig-DSP pinout*, the ports, registers and board budgets are in
the *Coswig-DSP interface*, and test is described in the *Coswig-DSP test
description*.

The figures below name the run that made them, most of them release
2.0's run e20a. The sign-offs of release 2.1 (runs x21b and rel21a) and
of release 2.2 (run x22c) gave the same figures to the digits quoted: a
static drop of 0.77% (9.26 mV) on ``VDD`` and 0.49% (5.92 mV) on
``VSS``, 58.43 mW, and the ``adc_clk`` port registers within 0.175 ns of
their mean arrival at the slow corner. Their setup slack is +0.098 ns at
the slow corner (+0.103 ns on release 2.0) and their hold slack
+0.043 ns at the fast corner (+0.042 ns). At the macro pins that hold
figure rests on the macros' fast view at -55 C (see Supplies).

Supplies
--------

The chip has a core supply and an I/O supply, each on its own pads.

.. list-table::
   :header-rows: 1

   * - net
     - voltage, nominal (sign-off corners)
     - pad cell
     - pads
   * - ``VDD``
     - 1.2 V (1.08 to 1.32 V)
     - ``sg13g2_IOPadVdd``
     - 6 (east 3, north 2, south 1)
   * - ``VSS``
     - 0 V
     - ``sg13g2_IOPadVss``
     - 6 (east 3, north 2, south 1)
   * - ``IOVDD``
     - 3.3 V (3.0 to 3.6 V)
     - ``sg13g2_IOPadIOVdd``
     - 4 (west 2, east 1, north 1)
   * - ``IOVSS``
     - 0 V
     - ``sg13g2_IOPadIOVss``
     - 4 (west 2, east 1, north 1)

The core power grid is fed from the twelve ``VDD`` and ``VSS`` pads alone,
through links from the core ring into the pad ring's supply rails. The
I/O supply feeds only the pad cells, whose rails join by abutment around
the ring. Connect every supply pad, because the static drop figures
assume all six pads of each core net at the supply. The voltages are
those of the timing corners (``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the pad views at 3.0, 3.3 and 3.6 V). The fast
corner reads the SRAM macros' fast view (``fast_1p32V_m55C``), the only
one that the kit gives, at 1.32 V and -55 C, not -40 C. The worst hold
path of every mode ends on a macro pin.

The sign-off of release 2.0 (run e20a) gave a static drop of 0.77%
(9.26 mV) on ``VDD`` and 0.49% (5.92 mV) on ``VSS`` against a limit of 3%
per rail. On release 1.2's layout, e18c gave 0.79% (9.43 mV) and 0.50%.
These figures rest on the typical corner and the estimated power below,
so they are estimates. The analysis leaves out the pads' own current
and does not cover ``IOVDD`` and ``IOVSS``.

Power-up and reset
------------------

The chip has no power-on reset. Its registers are random until you reset
it, and the SRAMs until they are written.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
     - release
   * - ``rst_n`` low
     - every register of every clock domain, at once and without a clock
     - 100 ns
     - the ``clk`` domain two ``clk`` cycles after ``rst_n`` rises, the ADC
       domain two ``adc_clk`` cycles after it
   * - ``spi_cs_n`` high
     - the SPI frame logic, at any time
     - 50 ns, with 1 us between transfers
     - at once

The Resets section of the *Coswig-DSP specification* derives both
lengths, and the SPI protocol section of the *Coswig-DSP interface*
gives the first access after each. ``rst_n`` is asynchronous and can be
applied without any clock, but the core leaves reset only on ``clk``
edges, and the ADC domain only on ``adc_clk`` edges. The macros keep
their contents through a reset, so after power-up the window holds random
values until you load it.

Bring the chip up as follows:

#. Hold ``rst_n`` low while the supplies ramp, with ``test_mode``,
   ``scan_en`` and ``scan_in`` driven low. Every input pin must be driven.
#. Start ``clk`` and release ``rst_n`` after the supplies are stable and
   at least 100 ns after it fell.
#. Wait 100 ns, then read ``ID`` over SPI: 0xC05C on releases 2.1 and 2.2,
   0xC05B on releases 1.2 and 2.0, 0xC05A on release 1.1. Accept only
   that release's check byte, and count frames by ``IRQ_FLAGS`` bit 0
   only on 0xC05C (see Frame-sent flag below).
   Optionally run memory BIST, as the *Coswig-DSP test description*
   shows.
#. Load the 512 window coefficients through ``WIN_ADDR`` and ``WIN_DATA``,
   which takes about 410 us at 20 MHz, then set ``CTRL.window_valid``.
#. Write the scales, ``MIN_SWEEP`` and ``IRQ_ENABLE`` as needed, start
   ``adc_clk`` if it is not yet running, and set ``CTRL.enable``.

Once ``CTRL.enable`` is set, the next rising edge of ``sweep_sync``
starts a sweep. A ``sweep_sync`` that is high at the release starts
nothing until it has been low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - must run
     - when it stops
   * - ``clk``
     - 8.695 ns (115 MHz)
     - whenever the chip is used: register access, processing, BIST and
       the result port all run on it
     - the core and the result port freeze
   * - ``adc_clk``
     - 20 ns (50 MHz)
     - for the ADC domain to leave reset, and for every sample set and
       every ``sweep_sync`` edge
     - no sets arrive, and a sweep in progress waits for them
   * - ``spi_sck``
     - 50 ns at the fastest
     - only during transfers, mode 0, low while idle
     - nothing happens between transfers
   * - ``res_clk`` (output)
     - 34.78 ns (``clk``/4)
     - runs only during a frame, low between frames
     -

``adc_clk`` and ``spi_sck`` are asynchronous to ``clk`` and need no phase
relation to it. You may keep ``adc_clk`` off after power-up until
processing is enabled. The ADC domain then leaves reset two cycles after
``adc_clk`` starts.

A sweep ends only when both lasers have 1,024 points or at the next
accepted start, so if ``adc_clk`` stops in mid-sweep the sweep stays open
and its last points wait for the sets that follow. No flag is raised.
``rst_n`` or a BIST command abandons it. A start that was accepted in
the last two sets before ``adc_clk`` stopped has not yet begun, and a
BIST command does not abandon it: it begins with the first sets after
``adc_clk`` runs again, after BIST, and gives a frame. Keep ``adc_clk``
running across a BIST command to avoid it.

Keep ``clk`` running while ``adc_clk`` runs. The sets cross into the
``clk`` domain through an 8-deep FIFO, and when ``clk`` stops the FIFO
fills and later sets are lost without a flag. Reset the chip after such
a stop. An SPI word is handed to the ``clk`` domain after its last bit,
so register writes and reads also need ``clk``.

None of these stops is simulated except ``adc_clk`` held off from
power-up until processing is enabled (bench run ``resets``).

Result clock
------------

``res_clk`` is ``clk`` divided by four on a falling-edge register and
forwarded to its pad. It runs only while a frame is sent. Byte 0 goes out
on its first rising edge and each following byte on the next edge, so a
frame spans eight ``res_clk`` periods (278 ns), while ``res_frame`` is
high. Take ``res_data`` and ``res_frame`` on both edges of ``res_clk``.
Each byte is launched 1.5 ``clk`` cycles ahead of its edge, so from the
clock period alone it is stable about 13.0 ns before and 4.3 ns after it
at the chip. In the sign-off of release 2.0 (run e20a, mode ``func``)
these outputs met their board budget with at least 3.59 ns of setup
slack (``res_data[2]`` at the slow corner) and 3.34 ns of hold slack
(``res_data[6]`` at the slow corner). In e18c, on release 1.2's layout,
the figures were 3.59 ns and 3.35 ns.

A frame that BIST or a reset cuts short has fewer than 16 bytes under
``res_frame``, and you should discard it. The frame format is in the
Result frame section of the *Coswig-DSP interface*. Byte 15 is the only
byte in which the releases differ.

Every frame leaves at most 6,500 ``clk`` cycles after its sweep's last
sample, with the same latency for every sweep within one cycle. The
``workload`` bench run of the e20a sign-off measured 6,095 cycles and a
spread of one cycle on release 2.0, the same as e18c on release 1.2 and
e16 on release 1.1.

Frame-sent flag
---------------

``IRQ_FLAGS`` bit 0 and its interrupt tell you that a frame has been
sent. On releases 2.1 and 2.2 (``ID`` 0xC05C) the flag is set for every
frame that reaches you whole, also when a ``BIST_CMD`` write stops the
frame in its last three cycles, so you can count frames by the flag, or
wait for ``irq`` before you read ``RANGE_LOW`` and ``RANGE_HIGH``. On releases
2.0 and before (``ID`` 0xC05B or 0xC05A) such a frame arrives whole and
passes the check byte but sets no flag. There, count the frames that you
receive on ``res_data`` instead, or do not start BIST while a frame is
being sent. The cycle in which the
flag is set, for each cycle in which BIST can arrive, is in the Frames
cut by BIST section of the *Coswig-DSP interface*.

Board timing
------------

Every budget is given at the pad pin, in the Board timing section of the
*Coswig-DSP interface*, and the *Coswig-DSP timing constraints* give the
same budgets by mode. The constraints assume that a ``sg13g2_buf_4``
drives every input, clocks included, and that every output drives 10 pF.
That load is above the output pad's Liberty limit of 2.1 pF but inside
its delay tables, which reach 15 pF. A load above 10 pF is outside the
signed-off budgets. ``sweep_sync``, ``rst_n``, ``spi_cs_n`` and ``irq``
are asynchronous, so the board needs no timing relation for them.

In the sign-off of release 2.0 (run e20a) every port budget was met at
the slow, typical and fast corners in every mode. At the slow corner the
clock reaches the ADC capture registers within 0.175 ns of its mean
arrival there, against 0.191 ns in e18c on release 1.2's layout.

Pads
----

.. list-table::
   :header-rows: 1

   * - cell
     - use
     - count
   * - ``sg13g2_IOPadIn``
     - every input
     - 37
   * - ``sg13g2_IOPadOut16mA``
     - every output
     - 16
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply
     - 6 each
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply
     - 4 each
   * - ``sg13g2_Corner``
     - ring corners
     - 4
   * - ``bondpad_70x70``
     - bond pad in front of every pad, on TopMetal2
     - 73
   * - ``sg13g2_Filler200`` to ``sg13g2_Filler10000``
     - I/O fillers, in the gaps and beside each supply pad
     -

The pads are 80 um wide and end 320 um inside each die edge, with the
bond pads outside them. How the rows are sized is in the Die size and
Pads sections of the *Coswig-DSP floorplan*.

Power
-----

The sign-off of release 2.0 (run e20a) estimated 58.43 mW at the
typical corner (``typ_1p20V_25C``) in mode ``func``, with the switching
activity of the ``workload`` run (ten sweeps at 20 kHz after a window
load) and the parasitics of the typical extraction. The e18c figures of
release 1.2's layout are given beside them.

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0, e20a (mW, estimate)
     - release 1.2, e18c (mW, estimate)
   * - clock network
     - 17.82
     - 17.97
   * - registers
     - 27.57
     - 27.40
   * - logic
     - 7.61
     - 7.60
   * - SRAM macros
     - 3.25
     - 3.25
   * - pad cells
     - 2.19
     - 1.71
   * - total, of which 0.01 mW leakage
     - 58.43
     - 57.92

These figures are estimates. They rest on the typical corner only, on the
SRAMs' Liberty power, and on activity from a simulation without cell
delays, so glitch power is left out.

Hand-off views
--------------

``make views-eco22`` writes the views of release 2.2's layout into
``build/views_eco22/``, and ``make signoff`` does so after its sign-off.
Run x22c wrote the files below, the same 25 files as runs x21b and
rel21a wrote for release 2.1 with ``make views-eco`` and run e20a for
release 2.0 with ``make views``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``gds/coswig.gds``
     - the streamed layout with metal fill and seal ring, top cell ``coswig``
   * - LEF
     - ``lef/coswig.lef``
     - abstract of the chip: outline, the 73 bond pads as pins of their 57
       ports on TopMetal2, and obstructions on Metal1 to TopMetal2
   * - Liberty
     - ``lib/coswig_func_slow_1p08V_125C.lib``,
       ``lib/coswig_func_typ_1p20V_25C.lib``,
       ``lib/coswig_func_fast_1p32V_m40C.lib``
     - timing models of the chip in mode ``func``, one corner each, written
       by OpenROAD's ``write_timing_model``
   * - netlist
     - ``verilog/coswig.v``, ``verilog/coswig_supply.v``
     - the final Verilog netlist, without and with supply pins, physical
       cells included
   * - SPEF
     - ``spef/coswig_slow_1p08V_125C.spef``,
       ``spef/coswig_typ_1p20V_25C.spef``,
       ``spef/coswig_fast_1p32V_m40C.spef``
     - parasitics of the sign-off extraction. The corners share one
       extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast.
   * - SDC
     - ``sdc/coswig_func.sdc``, ``sdc/coswig_bist.sdc``,
       ``sdc/coswig_shift.sdc``, ``sdc/coswig_capture.sdc``, and the
       committed files under ``sdc/committed/``
     - the constraints of each mode as the timing tool writes them on the
       final netlist, with propagated clocks, and as committed. Releases
       1.1 and 1.2 have the same constraints.

The committed SDC files source the shared pieces in ``constraints/`` by
paths from the project's root, so read them from inside ``sdc/committed``.
The written ones are flat and stand alone. The Liberty models cover only
the functional mode. Read them with propagated clocks, because with ideal
clocks the timer takes the clock tree delay off their output arcs. In the
sign-off of release 2.0 (run e20a) the clock reaches the result port's
launch registers 4.30 ns after the ``clk`` edge at the slow corner
and 1.79 ns after it at the fast corner (4.23 ns and 1.77 ns in e18c).
Their output arcs hold the latest delay only, so they do not serve a hold
check at the board. The models are written with the
constraints' board drive, a ``sg13g2_buf_4`` at every input and clock
pin, so each arc includes that buffer's delay and the pad delay at its
edge rate. Drive them from an ideal source in a board model, or the
driver is counted twice. This was measured only on e16's layout of
release 1.1. There, a fast-corner model written without that drive has
every clock-to-output arc 0.117 ns earlier at every load, and the
``res_clk`` arc 0.174 ns earlier (``res_data[0]`` rises 3.078 ns after
``clk`` against 3.195 ns, into 1 pF). Time the test modes with their SDC
on the netlist and SPEF.

What is not signed off
----------------------

The sign-off of release 2.2 (run x22c, signoff 1.6d) ended SIGNOFF
OPEN, as those of releases 2.0 and 2.1 (runs e20a and rel21a) had. It
passed every check in all four modes at the three corners, DRC, LVS and
the frozen comparison with release 2.1 included. Only the item below
stays open, as it did for releases 1.1 to 2.1, so no release is signed
off in full. Release 2.2 has had no release call from a fresh clone that
ran to its end.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - reason
   * - ``routing``, item ``top_layer``
     - fault of the command
     - The limit counts ports, so the 53 signal ports, which the kit's I/O
       cells join to their bond pads on TopMetal2, fail it by construction
       on any chip with a pad ring.

For ``top_layer`` the project's own layer check (``make signal-layers``)
stands in. It requires every signal and clock net on Metal1 to Metal5,
except the links from the I/O cells to the bond pads, and passed on
release 2.0's layout of e20a, release 2.1's of x21b and release 2.2's
of x22c with 53 such links. The kit's antenna deck, made stricter so that a diode protects a
gate only from the layer on which it is joined, finds no gate over the
ratio of 200 in e20a's, x21b's or x22c's GDS (``make antenna-strict``). The ``VDD`` and ``VSS`` wires and vias are
within the technology LEF's current limits, the worst at 42.1% of its
limit (``make em``) in e20a, x21b and x22c alike. The power and drop figures
are estimates. No ATPG pattern set exists, and the spare cells that
releases 2.1 and 2.2 do not use stay untestable, as the *Coswig-DSP test
description* explains.
