Coswig-DSP test description
===========================

``coswig`` is tested in two ways. Every one of its 5,546 flip-flops is a
scan flop on one of four chains, which you shift and capture from the
south pads at 20 MHz. The nine SRAM macros are not on the chains. They
are tested by a March C- memory BIST that you start over SPI and that
runs at 115 MHz on all nine at once. This document tells you how to use
both, what the gate-level simulations behind them show, and what no run
covers. The pins are listed in the Ports section of the *Coswig-DSP
interface* and placed in the *Coswig-DSP pinout*. It describes release
2.0, the base layout with spare cells that run e20a built. Its test
mode, chains, BIST and pins are those of releases 1.1 and 1.2, and its
chains have the same lengths. Release 1.2 figures are from run e18c and
release 1.1 figures from run e16.

Test mode
---------

``test_mode`` is a static pin. With ``test_mode`` at 1, ``clk`` clocks
every register and ``rst_n`` reaches every reset pin directly:

.. list-table::
   :header-rows: 1

   * - part
     - normal use
     - ``test_mode`` = 1
   * - ``adc_clk`` tree
     - pad ``adc_clk``
     - ``clk``
   * - ``spi_sck`` tree
     - pad ``spi_sck``
     - ``clk``
   * - result output registers
     - ``clk``/2 from the result port's divider
     - ``clk``
   * - core, ADC and result port resets
     - ``rst_n`` through a two-stage reset synchronizer
     - ``rst_n``
   * - SPI frame logic clear
     - ``spi_cs_n`` high or ``rst_n`` low
     - ``rst_n``

``scan_en`` at 1 shifts the chains, and at 0 every scan flop takes its
functional input. It drives the scan enable of every flop whatever
``test_mode`` is, so for normal use tie ``test_mode``, ``scan_en`` and
``scan_in`` low.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops (e16, e18a, e20a)
     - falling-edge flops at its head
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,386
     - 6
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,387
     - 6
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,386
     - 6
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,387
     - 7

The chains are built by ``make scan`` (``flow/scan.tcl``) before the power
grid. ``scan_replace`` swaps every flop for its scan twin, and a rough
global placement gives each flop a location, which is used only to order
the chains. The 25 falling-edge flops (the 24 ADC beat capture registers
and the register that toggles ``res_clk``) are shared among the chains by
height and go first in each. The rising-edge flops are sorted by x into
four vertical strips, one for each chain, and each strip is walked up its
west half and down its east half in 20 um rows of alternating direction,
so both ends of every chain lie towards the scan pads on the south side.

The falling-edge flops lead the chains because a falling-edge flop behind
a rising-edge one would take each bit in the same cycle, and the chain
would hold one bit fewer than its flops. Each chain ends on a flop that
``rst_n`` clears, so that ``scan_out`` is known after reset in normal use,
and never on the first stage of a synchronizer. The stage stops if the
chains differ by more than 5% in length.

The order is written to ``build/coswig/scan_chains.txt``, one line per
flop with the chain, its position from ``scan_in``, the instance name and
its clock edge (``rise`` or ``fall``). Position 0 is the flop next to
``scan_in``.

The spare flip-flops (see *Coswig-DSP floorplan*, Spare cells) are
created after the chains are stitched and are in no chain, so the four
chains keep the lengths above.

Shift and capture
-----------------

You shift and capture at the tester's 20 MHz, with ``clk`` at 50 ns, in
the ``shift`` and ``capture`` modes of the *Coswig-DSP timing
constraints*. Every clocked pin is timed against the rising edge of
``clk`` at its pad, at 40% of the period.

.. list-table::
   :header-rows: 1

   * - pin
     - ``shift``
     - ``capture``
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - changes 0 to 20 ns after a rising ``clk`` edge
   * - ``scan_in``
     - changes 0 to 20 ns after a rising ``clk`` edge
     - the same
   * - ``scan_out``
     - valid from 30 ns after a rising edge until the next one
     - the same
   * - ``rst_n``
     - high
     - high
   * - other inputs and outputs
     - as in the Port budgets section of the *Coswig-DSP timing constraints*
     - the same

The inputs are driven as by a ``sg13g2_buf_4`` and the outputs load
10 pF, as in normal use. The first flop of every chain takes ``scan_in``
on the falling edge, 25 ns after the rising edge that the input timing
refers to. Loading every chain once takes 1,387 cycles, 69.4 us.

The sign-off of release 2.0 (run e20a) passed ``shift`` and ``capture``
at the slow, typical and fast corners. At the slow corner the smallest
margin in ``shift`` is the 8 ns bound from ``rst_n`` to the reset pins,
met by +0.707 ns. In ``capture`` the smallest is +0.304 ns of clocked
setup, where ``scan_en`` must reach the falling-edge registers within
5 ns of its 20 ns input delay, here the result port's clock register.
The worst hold slack in both modes was +0.042 ns at the fast corner. The
e18c sign-off of release 1.2 gave +1.003 ns on the bound, +1.220 ns of
capture setup and +0.070 ns of hold.

Clocks and resets in test
-------------------------

``adc_clk`` and ``spi_sck`` reach no register in test, so hold them
steady. ``rst_n`` clears every flop that has a reset, at once, so hold it
high while you shift and capture, and pulse it only where a pattern asks
for reset, and only while ``clk`` is stopped. ``spi_cs_n`` then has no
effect on the SPI frame logic.

``res_clk`` comes from a falling-edge flop on chain 2, so it toggles with
the chain's data while you shift. The registers that drive the macros'
functional and BIST pins are scan flops too, so the macros see random
enables, writes and ``A_BIST_EN`` changes while you shift. Their contents
are undefined after scan. To return to normal use, set ``test_mode`` to
0, pulse ``rst_n``, and load the window again.

Chain flush test
----------------

The scan shift simulation (``make scan-sim``, ``scripts/scan_shift_sim.py``)
shifts patterns through all four chains of the final netlist at once and
compares every bit that comes out. It holds ``test_mode``, ``scan_en`` and
``rst_n`` at 1, ``spi_cs_n`` at 1 and every other input at 0, and runs
``clk`` at 50 ns. Each chain gets three segments of 1,403 bits (the
longest chain plus 16):

.. list-table::
   :header-rows: 1

   * - segment
     - bits into chain *c*
   * - walking one
     - 1 at bit *c*, 0 elsewhere
   * - walking zero
     - 0 at bit *c* + 1, 1 elsewhere
   * - pseudo-random
     - a 32-bit xorshift sequence seeded for each chain

A bit driven into a chain must come out of it exactly as many ``clk``
cycles later as the chain has flops. The simulation shifts 4,209 bits into
each chain over 5,596 cycles and compares all 4,209 at each output. It
prints ``SCAN PASS`` when no bit differs. It uses cell models made from
the Liberty functions without delays, drives each input 5 ns after a
falling edge and samples each output 5 ns before one. On release 2.0's
final netlist (run e20a) it compared 34,723 bits at each output, the
three segments and the 22 loads below, and printed ``SCAN PASS``. It
leaves out the spare flip-flops, which are on no chain.

The simulation then checks the order of the chain file. Twenty-two more
loads shift in each bit of every flop's position from ``scan_in``, and its
inverse. At the end of each load, every flop that the file lists is read
at its ``Q`` in the netlist and must hold the position that the file
gives it. A flop in the wrong place is printed with the position that it
holds. ``make bad-inputs`` shows the check failing on a chain file with
two flops of one chain swapped.

Memory BIST
-----------

BIST runs in normal use, with ``test_mode`` at 0 and ``clk`` at 115 MHz.
Write 0xB157 to ``BIST_CMD`` over SPI to start it. Any other value is
ignored. The command stops accepting sweeps, drops all work in flight and
cuts a frame being sent, as the Requests that meet section of the
*Coswig-DSP interface* gives. BIST starts two cycles after the macros have
gone idle.

``mbist`` runs March C- on all nine macros at once through their BIST
ports, one operation per cycle:

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

That is ten operations for each of the 512 words, with all-zero and
all-one words and the whole word written. Every read is compared at the
output of the read register beside its macro. Each word is reduced to two
bits there (any bit 1, all bits 1) before the compare, so one wrong bit
fails its macro, but the address and bit are not reported.

The march takes 5,120 cycles. The units' drain and the two idle cycles on
each side of each ``A_BIST_EN`` change add a few more. In the ``bist``
bench run of the e20a sign-off of release 2.0, BIST took 5,136 cycles
(44.7 us) from ``spi_cs_n`` rising after the command to ``irq`` rising,
against a limit of 6,000, as e18c and e16 measured on releases 1.2 and
1.1.

While BIST runs, ``STATUS`` bit 2 is set. At the end ``BIST_STATUS`` shows
done (bit 15), fail (bit 14) and one fail bit for each macro (bits 8:0),
and ``IRQ_FLAGS`` bit 2 is set, which raises ``irq`` if its enable is
set. A run without a fault reads ``BIST_STATUS`` as 0x8000.
``BIST_STATUS`` is cleared when the next BIST starts and by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bit
     - macro
   * - 0
     - ``u_core.u_fft.u_buffer0_bank0.u_macro``
   * - 1
     - ``u_core.u_fft.u_buffer0_bank1.u_macro``
   * - 2
     - ``u_core.u_fft.u_buffer1_bank0.u_macro``
   * - 3
     - ``u_core.u_fft.u_buffer1_bank1.u_macro``
   * - 4
     - ``u_core.u_fft.u_buffer2_bank0.u_macro``
   * - 5
     - ``u_core.u_fft.u_buffer2_bank1.u_macro``
   * - 6
     - ``u_core.u_fft.u_buffer3_bank0.u_macro``
   * - 7
     - ``u_core.u_fft.u_buffer3_bank1.u_macro``
   * - 8
     - ``u_core.u_window.u_coefficients.u_macro``

March C- leaves every word at zero, so ``CTRL.window_valid`` is cleared
and frames are flagged window-invalid until you load the window again.
The phase references are cleared, and processing restarts at the next
accepted sweep start.

March C- finds stuck-at and transition faults of each cell, address
decoder faults, and inversion, idempotent and state coupling faults
between cells of different words. Because every word is written with one
value in all bits, it does not find coupling between bits of one word. It
does not test data retention or the macros' write mask, and it reaches
the macros through their BIST pins, so the functional address, data,
mask and enable pins and the bank registers that drive them are not
tested.

Simulations and runs
--------------------

.. list-table::
   :header-rows: 1

   * - part
     - simulation
     - result on release 2.0's final netlist (e20a)
   * - scan shift through every chain
     - ``make scan-sim``
     - 4 chains of 1,386 and 1,387 flops, shifted bit for bit (34,723 bits
       compared on each), then loads that find every flop at its listed
       position; the 32 spare flip-flops are left out, as they are on no
       chain
   * - memory BIST
     - the sign-off command's ``gatesim`` check, which repeats the bench's
       ``bist`` and ``bist_case`` runs on the final netlist from three
       random start states and an all-ones one
     - pass, done without fail, 5,136 cycles
   * - no output unknown after reset
     - ``make xcheck``, a four-state simulation (Icarus) in normal use
     - 5,039 samples of 16 output bits, ``scan_out`` included, none
       unknown, with ``ID`` 0xC05B
   * - shift and capture timing
     - sign-off in modes ``shift`` and ``capture``
     - both pass at every corner: +0.707 ns on the ``rst_n`` bound in
       ``shift``, +0.304 ns clocked setup in ``capture`` (``scan_en`` to
       the result port's falling-edge clock register) at the slow corner,
       and hold slack of +0.042 ns at the fast corner

The ``registers`` bench run also checks that ``BIST_CMD`` ignores wrong
values, and the gate-level runs of every bench run passed in the e20a
sign-off of release 2.0, 24 of 24 (each of the 12 runs on the
synthesized and on the final netlist), as they did in e18c on release
1.2 and in e16 on release 1.1. The runs are described in the *Coswig-DSP verification*.

What no run covers
------------------

No ATPG tool is installed, so there is no pattern set and no fault
coverage figure for the logic. The ``capture`` mode is timed, but no
capture pattern has been simulated, and the scan shift simulation holds
``scan_en`` at 1 throughout. A pattern generator must also treat the read
registers beside the macros as capturing unknown values, since the macros
are not on the chains and their contents are undefined in test. Capture
runs at 20 MHz, so scan does not test delay faults at 115 MHz.

No run injects a fault into a macro, so the BIST fail bits have been seen
only clear.

Spare cells
-----------

The 512 spare cells are untestable, and a fault list must leave them out.
Every spare gate input is tied low and every spare output is open, so no
fault in a spare gate can be set up from a scan flop or seen at one. The
spare flip-flops have their reset held by a tie cell and are in no
chain, so their outputs stay at 0 and reach nothing. Only their clock
pins load the tree, and a fault there shows only as a change of clock
load. Once a metal-only fix puts a spare into the logic, that spare
becomes testable like the cells around it, and a spare flip-flop that a
fix uses can be stitched into a chain at the same time.

Release 2.1 puts 21 spare gates into the logic (*Coswig-DSP floorplan*,
Release 2.1 fix): ``spare_3_6_nand2_0``, ``nand2_1``, ``nor2_0`` and
``inv_0``; ``spare_2_6_inv_0``, ``inv_1``, ``a21oi``, ``nor2_1``,
``o21ai`` and ``mux2``; ``spare_1_6_inv_0``, ``inv_1``, ``nor2_0``,
``nor2_1``, ``nand2_1`` and ``o21ai``; and ``spare_1_5_nor2_0``,
``nor2_1``, ``nand2_0``, ``inv_0`` and ``o21ai``. They lie between scan
flip-flops of the result port, the SPI port and the register file, the
step counter and ``closing_q`` on one side and ``frame_sent`` and
``reg_read_data[2:0]`` on the other, so their faults are set up and seen
through the chains as the faults of the gates around them are. Their
unused inputs stay tied low, and a stuck-at fault on a tied input of a
used gate is untestable where the tie fixes its value. The other 491
spare cells, all 32 spare flip-flops among them, stay untestable as
above, and the chains keep their lengths. The test patterns of release
2.0 do not cover the new gates: a pattern set for release 2.1 must be
made from its final netlist.

Release 2.2 puts five more spare gates into the logic (*Coswig-DSP
floorplan*, Release 2.2 fix): ``spare_1_4_inv_0`` and ``mux2`` between
``bist_active`` and the resampler's open-sweep register, and
``spare_2_3_inv_0`` and ``inv_1`` between ``fill_begin`` and the buffer
control's sequence counter. They are set up and seen through the chains
as the gates around them are. ``spare_1_4_inv_1`` shares the first
inverter's input and drives nothing, and neither do the two buffers
whose outputs the fix leaves open, ``fanout5656`` and ``fanout5657``, so
their output faults are untestable. The 26 used spares leave 486 spare
cells untestable. A pattern set for release 2.2 must be made from its
final netlist.
