Coswig-DSP interface
====================

This document gives what you see at the pins of ``coswig``: the ports and
their timing at the board, the SPI protocol and register map, the result
frame, what each reset does, and the outcome wherever two requests meet on
one register or resource. The processing behind it is in the
*Coswig-DSP specification*.

It describes release 2.2. Release 2.1 has the same ``ID`` and differs
from release 2.2 only in what a ``BIST_CMD`` write does to sweeps. In
release 2.1 the sweep in progress stays open after the command until it
has 1,024 points on both lasers or until the next accepted start, so
``STATUS`` bit 0 stays set, and it sets ``IRQ_FLAGS`` bit 3 if it then
ends short. A start that release 2.1 has accepted as the command arrives
opens such a sweep during BIST, which ``SWEEPS`` counts and byte 1 does
not. Release 2.0 has the function of release 1.2
and differs from release 2.1 only in the frame-sent flag of a frame that
BIST stops near its end and in the value of ``ID``, as given under Frames
cut by BIST. Release 1.1 differs from release 1.2 only in the check byte
of the frame and in the value of ``ID``, as given under Result frame.

Ports
-----

Every signal passes a pad of the kit: ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs. Supply pads are the kit's core and I/O
supply pads.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - side
     - clock
     - function
   * - ``adc_data[23:0]``
     - in
     - west
     - ``adc_clk``, both edges
     - rising launch: beat A (11:0), beat B (23:12); falling launch: reference A, reference B
   * - ``adc_clk``
     - in
     - west
     -
     - ADC sample clock, 50 MHz
   * - ``sweep_sync``
     - in
     - west
     - asynchronous
     - a rising edge marks a sweep start
   * - ``res_data[7:0]``
     - out
     - east
     - ``res_clk``, both edges
     - result byte
   * - ``res_clk``
     - out
     - east
     -
     - forwarded result clock, ``clk``/4, low between frames
   * - ``res_frame``
     - out
     - east
     - ``res_clk``, both edges
     - high while the frame's 16 bytes are sent
   * - ``clk``
     - in
     - north
     -
     - core clock, 115 MHz; test clock
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - chip reset, active low
   * - ``spi_sck``
     - in
     - north
     -
     - SPI clock, mode 0, up to 20 MHz
   * - ``spi_cs_n``
     - in
     - north
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - ``spi_sck``
     - SPI data out, driven 0 while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - north
     - asynchronous
     - interrupt, active high level
   * - ``test_mode``
     - in
     - south
     - static
     - 1 selects scan test
   * - ``scan_en``
     - in
     - south
     - ``clk`` in test
     - 1 shifts the scan chains
   * - ``scan_in[3:0]``
     - in
     - south
     - ``clk`` in test
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - ``clk`` in test
     - scan chain outputs

Board timing
------------

All delays are at the pad pin.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget
   * - ``adc_data``
     - each edge of ``adc_clk``
     - input delay 0.8 ns min, 4.0 ns max
   * - ``res_data``, ``res_frame``
     - each edge of ``res_clk``
     - output delay 8.0 ns, 10 pF load
   * - ``spi_mosi``
     - rising ``spi_sck``
     - input delay 20 ns
   * - ``spi_cs_n``
     - none, it clears the SPI frame logic asynchronously
     - falls at least 30 ns before the first rising ``spi_sck`` edge (the
       window that an input delay of 20 ns leaves), and reaches the frame
       logic within 8.0 ns
   * - ``spi_miso``
     - rising ``spi_sck``
     - output delay 25 ns
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk`` (50 ns in test)
     - 40% of the period, timed only in test
   * - ``sweep_sync``, ``rst_n``, ``irq``
     - none
     - asynchronous, at most 8.0 ns to the first register

Every output is specified into 10 pF and every input is driven by a
``sg13g2_buf_4``. A result byte is launched 1.5 ``clk`` cycles ahead of
the ``res_clk`` edge that it belongs to, so it is stable about 13.0 ns
before and 4.3 ns after that edge at the chip.

Result frame
------------

A frame is 16 bytes. Byte 0 is sent on the first rising edge of
``res_clk``, byte 1 on the falling edge after it, and so on. Multi-byte
fields are little-endian.

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - 0xA5, frame marker
   * - 1
     - sweep sequence number, counting accepted sweep starts from 0 after reset, modulo 256
   * - 2
     - flags: bit 0 refined, bit 1 laser A short, bit 2 laser B short, bit 3 window invalid,
       bit 4 previous sweep lost, bit 5 reseeded, bit 6 a slip corrected, bit 7 a slip
       ambiguous, on either laser whose phase reference was set, whether its phase change
       is usable or not
   * - 3
     - sweeps dropped since the previous frame was formed, saturating at 255
   * - 4 to 6
     - range, 24 bits
   * - 7, 8
     - laser A peak position, 1/64 bin
   * - 9, 10
     - laser B peak position, 1/64 bin
   * - 11, 12
     - laser A phase change, signed, 65,536 to a turn
   * - 13, 14
     - laser B phase change, signed
   * - 15
     - check byte, the complement of the XOR of bytes 0 to 14

A frame is formed three ``clk`` cycles before its first byte is sent, on
the third ``clk`` edge before the one on which ``res_frame`` rises. A drop
that sets ``IRQ_FLAGS`` bit 1 on that edge or later counts in the next
frame. The previous-sweep-lost flag is set when the last sweep to end before this
one was dropped. A phase change that is not usable is sent as 0.

Check byte
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - byte 15
     - ``ID``
   * - 1.1
     - XOR of bytes 0 to 14
     - 0xC05A
   * - 1.2 and 2.0
     - complement of the XOR of bytes 0 to 14
     - 0xC05B
   * - 2.1 and 2.2
     - complement of the XOR of bytes 0 to 14
     - 0xC05C

Read ``ID`` once after reset and accept only the check byte of that
release. A ``res_data`` line that is stuck puts the same bit in all 16
bytes, and fifteen equal bits XOR to that same bit, so the release 1.1
check passes such a frame whenever the marker bit of that line has the
stuck value. With the complement, byte 15 disagrees with the other
fifteen bytes in the stuck bit, so every stuck line fails the check in
every frame.

As an example, a frame with sequence number 0, no flags, nothing dropped,
range 17,311 (0x00439F), peak positions 0x2D2E and 0x2CFC and no phase
change is sent as these bytes.

.. list-table::
   :header-rows: 1

   * - bytes
     - values
   * - 0 to 7
     - 0xA5 0x00 0x00 0x00 0x9F 0x43 0x00 0x2E
   * - 8 to 15
     - 0x2D 0xFC 0x2C 0x00 0x00 0x00 0x00 0x55

The zero bytes leave the XOR unchanged. 0xA5 XOR 0x9F gives 0x3A, then
XOR 0x43 gives 0x79, XOR 0x2E gives 0x57, XOR 0x2D gives 0x7A, XOR 0xFC
gives 0x86 and XOR 0x2C gives 0xAA. Byte 15 is the complement of 0xAA,
which is 0x55. Release 1.1 sends 0xAA in its place.

Frames cut by BIST
~~~~~~~~~~~~~~~~~~

A ``BIST_CMD`` write stops a frame that is being sent. Count the ``clk``
cycles of a frame from the edge on which ``res_frame`` rises, or would
rise, which is cycle 0. Byte *j* is launched in cycle 2\ *j*, and its ``res_clk`` edge
comes 1.5 cycles later. From the cycle in which BIST reaches the result
port, no further byte is launched, ``res_frame`` falls one cycle later,
and ``res_clk`` falls at once if it is high, on whatever byte is still on
``res_data``. You therefore see an even number of ``res_clk`` edges under
``res_frame``, and their bytes are bytes 0, 1, 2 and so on of the frame,
except in one case. When BIST arrives in the cycle that would launch an
odd-numbered byte, the last edge comes one ``clk`` period after the rising
edge before it and repeats that edge's byte.

.. list-table::
   :header-rows: 1

   * - BIST arrives in cycle
     - ``res_frame`` high for
     - ``res_clk`` edges
     - bytes you receive
   * - 0 or earlier
     - stays low
     - 0
     - none, the frame is lost
   * - 1
     - 2 cycles
     - 0
     - none
   * - 4\ *k* + 2, for *k* = 0 to 7
     - 4\ *k* + 3 cycles
     - 2\ *k* + 2
     - bytes 0 to 2\ *k*, then byte 2\ *k* again
   * - 4\ *k* + 3 to 4\ *k* + 5, for *k* = 0 to 6
     - one cycle more than the cycle number
     - 2\ *k* + 2
     - bytes 0 to 2\ *k* + 1
   * - 31, 32 or 33
     - 32, 33 or 32 cycles
     - 16
     - the whole frame
   * - 34 or later
     - 32 cycles
     - 16
     - the whole frame

BIST that arrives in cycle 30, as byte 15 would be launched, gives 16
edges with byte 15 a copy of byte 14. Bytes 0 to 14 are genuine, and the
check rejects the frame unless bytes 0 to 13 XOR to 0xFF (to 0x00 under
the release 1.1 rule). Discard a frame with fewer than 16 bytes, and one
whose last ``res_clk`` high phase is shorter than two ``clk`` periods.

``IRQ_FLAGS`` bit 0, frame sent, is set for every frame that reaches you
whole. Count ``clk`` edges as above, with edge 0 the one on which
``res_frame`` rises. A frame that is not cut sets the flag on edge 34, two
edges after ``res_frame`` falls, and ``irq`` rises on edge 35 if the flag
is enabled. A frame that BIST stops in cycle *c* sets the flag on edge
*c* + 1, the edge on which ``res_frame`` falls for *c* = 31 or 32, and
``irq`` follows one edge later.

.. list-table::
   :header-rows: 1

   * - BIST arrives in cycle
     - ``IRQ_FLAGS`` bit 0
     - ``irq`` rises on edge
     - releases
   * - 30 or earlier
     - not set
     - none
     - every release
   * - 31, 32 or 33
     - set on edge 32, 33 or 34
     - 33, 34 or 35
     - 2.1 and 2.2
   * - 31, 32 or 33
     - not set
     - none
     - 1.1, 1.2 and 2.0
   * - 34 or later
     - set on edge 34
     - 35
     - every release

In release 2.0 and earlier a frame that BIST stops in cycles 31 to 33
reaches you whole and passes the check, but sets no flag. Read ``ID``
after reset: 0xC05C says that the flag is set for every whole frame, so
you can count frames by the flag or wait for ``irq`` before you read
``RANGE_LOW``. On a chip that reads 0xC05B, count the frames that you
receive instead. A flag set by the frame and a clear of ``IRQ_FLAGS`` in
the same cycle follow the rule under Requests that meet.

SPI protocol
------------

The port is an SPI mode 0 slave, most significant bit first. MOSI is
sampled on the rising edge of ``spi_sck``. Each MISO bit is launched on the
rising edge that samples the MOSI bit before it, so you sample it on the
next rising edge, one full period later. The first MISO bit is driven when
``spi_cs_n`` falls.

A transfer starts with a command byte: bit 7 is 1 for a write and 0 for a
read, bits 6:0 the register address.

* Write: each following 16-bit word is written to that address when its
  last bit is sampled. A burst of words repeats the address, which suits
  ``WIN_DATA``.
* Read: one dummy byte follows, during which the register is read, then
  16 data bits on MISO. Later bits read as 0.

Start the first transfer at least 100 ns after ``rst_n`` rises. One
whose ``spi_cs_n`` falls earlier may be ignored. ``spi_cs_n`` high clears
the frame logic, so a transfer that ends before a word is complete leaves
nothing behind. A word that is
complete is held apart from the frame logic until the core has taken it,
so it lands even when ``spi_cs_n`` rises half a period after its last bit.
Give at least 1 us between transfers.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0xC05C
     - chip identifier, also 0xC05C in release 2.1, 0xC05B in releases 1.2 and 2.0,
       0xC05A in release 1.1
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - 0 ``enable``: accept sweeps; 1 ``window_valid``: the window is loaded
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - 0 sweep active; 1 transform busy; 2 BIST running; 3 ``CTRL.window_valid``
   * - 0x03
     - ``IRQ_FLAGS``
     - R/W1C
     - 0x0000
     - 0 frame sent; 1 sweep dropped; 2 BIST done; 3 short sweep
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - one enable for each flag
   * - 0x05
     - ``MIN_SWEEP``
     - RW
     - 0x0800
     - minimum sets between accepted sweep starts
   * - 0x06
     - ``RANGE_SCALE``
     - RW
     - 0x0100
     - unsigned range scale
   * - 0x07
     - ``PHASE_SCALE``
     - RW
     - 0x0100
     - signed phase scale
   * - 0x08
     - ``TRACK_WINDOW``
     - RW
     - 0x0400
     - largest allowed difference between refined and coarse range
   * - 0x09
     - ``DROPPED``
     - R/W1C
     - 0x0000
     - sweeps dropped since cleared, saturating
   * - 0x0A
     - ``BIST_CMD``
     - W
     -
     - write 0xB157 to start BIST; other values are ignored
   * - 0x0B
     - ``BIST_STATUS``
     - R
     - 0x0000
     - 8:0 failing macros (bit 8 the window macro), 14 fail, 15 done
   * - 0x0C
     - ``SWEEPS``
     - R
     - 0x0000
     - accepted sweep starts, modulo 65,536
   * - 0x0D
     - ``RANGE_LOW``
     - R
     - 0x0000
     - last reported range, bits 15:0
   * - 0x0E
     - ``RANGE_HIGH``
     - R
     - 0x0000
     - last reported range, bits 23:16
   * - 0x0F
     - ``FFT_CYCLES``
     - R
     - 0x0000
     - length of the last transform in ``clk`` cycles, from its start to its last write
   * - 0x10
     - ``WIN_ADDR``
     - RW
     - 0x0000
     - 8:0 next window address
   * - 0x11
     - ``WIN_DATA``
     - W
     -
     - coefficient for ``WIN_ADDR``, which then counts up

Bits that the table does not list read as 0, and writes to them are
ignored. A read of an unused address or of a write-only register
(``BIST_CMD``, ``WIN_DATA``) returns 0 and changes nothing, and a write to
an unused address is ignored.

A write to ``IRQ_FLAGS`` or ``DROPPED`` clears the bits that are 1 in the
written word and keeps the others. Writing 0xFFFF clears ``DROPPED``, and
writing 0 changes nothing.

``WIN_ADDR`` counts modulo 512, so the coefficient after address 511 goes
to address 0. A write to ``WIN_DATA`` clears ``CTRL.window_valid``. After
loading all 512 coefficients, set it again. While BIST runs, a write to
``WIN_DATA`` is ignored and leaves ``WIN_ADDR`` as it is. BIST clears
``CTRL.window_valid`` at the command and holds it at 0 until BIST ends.

``IRQ_FLAGS`` bit 1 is set for each dropped sweep. Bit 3 is set for each
sweep that ends with fewer than 1,024 points on either laser, whether the
sweep is kept or dropped.

``irq`` rises one ``clk`` cycle after a flag in ``IRQ_FLAGS`` is set with
its enable, and stays high until you clear the flag.

Resets
------

``rst_n`` low resets every register of every domain at once, without a
clock. Each domain leaves reset on its own clock: ``clk`` two cycles after
``rst_n`` rises, ``adc_clk`` two cycles after. The minimum low time of
``rst_n`` is 100 ns. Sample sets that arrive before the ``clk`` domain has
left reset are dropped, and a sweep can start only with a ``sweep_sync``
edge that follows the release. The macros keep their contents, but every
buffer is marked empty and ``CTRL.window_valid`` is 0. A coefficient
written less than 1 us before ``rst_n`` falls may be lost.

``spi_cs_n`` high is the SPI port's own reset. It clears the frame logic
and nothing else, at any time. A transfer that is cut short loses its
incomplete word.

Requests that meet
------------------

* A coefficient write and a window read in one cycle: the read goes first,
  the write waits. The sweep being windowed is marked window-invalid.
* A hardware flag set and a W1C clear of ``IRQ_FLAGS`` or ``DROPPED`` in
  one cycle: the flag stays set, and ``DROPPED`` takes the cleared value
  plus one.
* A write to ``CTRL``, ``MIN_SWEEP`` or a scale register while sweeps run:
  ``CTRL.enable`` and ``MIN_SWEEP`` act on the next sweep start, the scales
  on the next range step.
* ``BIST_CMD`` while sweeps run: the sweep in progress ends at the
  command, so ``STATUS`` bit 0 clears, and it and all work in flight are
  dropped without frames. A frame being sent is cut (see Frames cut by
  BIST), and BIST starts two cycles after the macros have gone idle. The
  next frame is that of the first sweep after BIST. Work that BIST stops
  is counted neither as dropped nor as short, so ``DROPPED``,
  ``IRQ_FLAGS`` bits 1 and 3 and byte 3 leave it out. The sweep in
  progress is the one still open after the first ``clk`` cycle in which
  ``STATUS`` bit 2 reads 1. A sweep that ends in that cycle or in the 10
  cycles before it ends as usual and sets bit 3 if it is short, even when
  the bit is set during BIST. BIST then drops it without a frame, does
  not count it as dropped and leaves it out of the previous-sweep-lost
  flag. A sweep that ends earlier is accepted or dropped as usual, and
  each drop is counted: byte 3 of the first frame after BIST counts the
  sweeps dropped since the last frame was formed, and that frame carries
  the previous-sweep-lost flag if the last of these earlier sweeps was
  dropped. A frame that BIST cuts takes its own count with it, and you
  then see those drops only in ``DROPPED``.
* A ``BIST_CMD`` write while BIST runs is ignored, except one in the
  cycle in which BIST ends, which starts BIST again.
* A ``sweep_sync`` edge that reaches the core as a ``BIST_CMD`` write is
  taken: it may start a sweep or not. If it does, ``SWEEPS`` and byte 1
  count it, and BIST drops that sweep.
* A register read and a hardware update in one cycle: you read the value
  from before the update.
* A sweep start while a transform is running or waiting: the sweep that
  ends is dropped, ``DROPPED`` and ``IRQ_FLAGS`` bit 1 count it, and the
  next accepted sweep carries the previous-sweep-lost flag.

Test mode
---------

``test_mode`` = 1 selects scan test. Set it before ``rst_n`` rises and keep
it until the next reset. In test mode ``clk`` clocks every register, so
the clock multiplexers in front of the ``adc_clk`` and ``spi_sck`` trees
select ``clk``, and the result clock dividers and the reset
synchronizers are bypassed. The tester runs ``clk`` at 50 ns.

.. list-table::
   :header-rows: 1

   * - pins
     - in test mode
   * - ``adc_clk``, ``spi_sck``
     - not used
   * - ``adc_data``
     - sampled on ``clk``, a set in every cycle, of which the core takes at
       most every second
   * - ``sweep_sync``
     - sampled at the rising edge of ``clk``
   * - ``rst_n``
     - resets every register while low. Every register leaves reset at its
       rising edge, without the two-cycle delay of functional mode.
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - SPI with ``clk`` as its clock, as described below
   * - ``res_data``, ``res_frame``
     - launched at every rising edge of ``clk`` instead of every second
       one. A frame carries the same bytes on the same ``res_clk`` edges
       as in functional mode.
   * - ``res_clk``
     - as in functional mode, ``clk``/4 during a frame and low between frames
   * - ``scan_en``
     - 1 shifts each chain by one flop at every rising edge of ``clk``, from
       ``scan_in`` to ``scan_out``. 0 lets every register take its
       functional input (capture).
   * - ``scan_in``, ``scan_out``
     - chain inputs and outputs. The chains are inserted after synthesis,
       so the RTL has none and drives ``scan_out`` low.

With ``scan_en`` = 0 every register takes its functional input, but the
core takes at most one sample set in two ``clk`` cycles and the others
are dropped, so sweeps and frames are not defined in test mode.

The SPI port samples ``spi_mosi`` at each rising edge of ``clk`` and
launches each ``spi_miso`` bit at the edge that samples the MOSI bit
before it. ``spi_cs_n`` no longer clears the frame logic, so only ``rst_n``
starts and ends a transfer. The first rising edge of ``clk`` after
``rst_n`` rises samples bit 7 of the command, and a write takes every
following 16 bits as a word for the same address, up to the next reset.
To keep a register as written, repeat its word. The transfer counts only
if ``spi_cs_n`` is high when ``rst_n`` rises, stays high for at least two
rising edges of ``clk``, and falls before the command byte ends. One
transfer, and so one register, is reached per reset.
