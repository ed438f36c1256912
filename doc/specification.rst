Coswig-DSP specification
========================

Coswig-DSP measures distance with two lasers that sweep in opposite
directions on one beam. A quad 12-bit ADC delivers both beat signals and
both reference-interferometer signals. The chip resamples each beat signal
at the zero crossings of its reference, windows the two lasers into one
complex record, transforms it with a 1,024-point FFT, finds each laser's
peak, and combines the up- and down-chirp estimates into one range per
sweep. A phase tracker refines that range from the change of the peak
bin's phase since the last sweep. Each result leaves as a 16-byte frame on
a double-data-rate port with a forwarded clock.

The chip is built in IHP SG13G2 as one flat level named ``coswig``, with
nine SRAM macros and a 73-pad ring. Ports, registers, the SPI protocol, the
result frame and board timing are given in the interface description
(*Coswig-DSP interface*). This document gives the processing, to the bit,
and the structure that implements it.

Every rounding rule below is normative: the reference model in ``model/``
and the RTL must give identical frames for identical pad inputs.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - notes
   * - ``clk``
     - pad ``clk``, north
     - 8.695 ns (115 MHz)
     - core clock, also the test clock
   * - ``adc_clk``
     - pad ``adc_clk``, west
     - 20 ns (50 MHz)
     - forwarded by the ADC with its data, asynchronous to ``clk``
   * - ``spi_sck``
     - pad ``spi_sck``, north
     - 50 ns at the fastest
     - runs only during transfers, asynchronous to ``clk``
   * - ``res_clk_launch``
     - divider in ``result_port``
     - 17.39 ns (``clk``/2)
     - clocks the result output registers, runs only during a frame
   * - ``res_clk``
     - output pad ``res_clk``, east
     - 34.78 ns (``clk``/4)
     - forwarded result clock, runs only during a frame

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps on every clock. The
constraints carry 5% OCV derates, early and late, on cells and nets.

.. list-table::
   :header-rows: 1

   * - mode
     - what runs
     - clocks
   * - ``func``
     - normal processing, ``test_mode`` = 0, ``scan_en`` = 0
     - all at the periods above
   * - ``bist``
     - memory BIST on all nine macros at once
     - ``clk`` at 8.695 ns, SPI usable for start and status
   * - ``shift``
     - scan shift, ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` at 50 ns drives every register
   * - ``capture``
     - scan capture, ``test_mode`` = 1, ``scan_en`` free
     - ``clk`` at 50 ns drives every register

In test mode the clock multiplexers in front of the ``adc_clk`` and
``spi_sck`` trees select ``clk``, the result clock dividers are bypassed so
that ``clk`` reaches the result registers, and the reset synchronizers are
bypassed so that ``rst_n`` controls every register. The ``capture`` mode
exists so that paths between the functional clock domains, which become
same-clock paths under test, are timed for hold.

Resets
------

Every register is cleared asynchronously, so no reset needs a clock edge
while it is asserted. Each domain leaves reset on its own clock through
a two-stage synchronizer, and in test mode ``rst_n`` reaches every register
directly.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - every register of the ``clk``, ``adc_clk`` and SPI domains, the FIFO
       pointers on both sides and the SPI frame logic
     - 100 ns
   * - ``spi_cs_n`` high
     - the SPI frame logic only
     - 50 ns (one ``spi_sck`` period)

The 100 ns cover the pad and the reset networks many times over. In the
sign-off timing of r09 at the slow corner, a synchronizer's output reaches
its farthest register within 5.5 ns and the pad reaches the SPI registers
within 3.3 ns. No handshake has to drain first, because both sides of
every crossing are cleared together. After the release, the ``clk``
domain runs after two ``clk`` edges and the ADC domain after two
``adc_clk`` edges, and the first SPI transfer may start 100 ns after
``rst_n`` rises.

``spi_cs_n`` high clears only the frame logic, which runs on ``spi_sck``
and holds no state between transfers. A word that is complete is held
apart from it until the ``clk`` domain has taken the word, within four
``clk`` cycles, so the 1 us gap that the interface asks between transfers
covers that handshake and leaves the 50 ns minimum to the frame logic's
clear.

Data path
---------

Sample capture
~~~~~~~~~~~~~~

The ADC launches each sample set on two edges of ``adc_clk``. The rising
edge that starts period *n* launches the beat samples (laser A in bits
11:0, laser B in bits 23:12). The falling edge in the middle of period *n*
launches the reference samples of the same set, in the same bit positions.
Every value is 12-bit two's complement.

``adc_capture`` takes each launch on the opposite edge. A falling-edge
register captures the beat samples 10 ns after their launch, and a
rising-edge register captures the reference samples at the rising edge
that ends period *n*. That edge also copies the beat samples into a
rising-edge register, so that after it the four values of set *n* stand
side by side. The set is written into an 8-deep asynchronous FIFO (Gray
pointers) at the following rising edge, together with a start tag.

``sweep_sync`` is sampled on the rising edge of ``adc_clk`` through a
two-stage synchronizer and a history register. All three reset to 1, so a
``sweep_sync`` that is high when reset ends starts nothing until it has
been low. Set *n* carries the start tag when ``sweep_sync`` is sampled
high at the rising edge that launches its beat samples and was sampled low
at the edge before. The tag only marks an edge. Whether it starts a sweep
is decided in the ``clk`` domain.

Sweep control
~~~~~~~~~~~~~

The ``resampler`` reads one set from the FIFO whenever one is present and
numbers the sets of the stream. Let *s* be the number of the set of the
last accepted start. A tagged set *n* starts a new sweep when processing
is enabled (``CTRL.enable`` = 1, no BIST running) and either no sweep has
started since processing was last enabled, or *n* - *s* >= ``MIN_SWEEP``
and *n* - *s* is at least 3 (``TAPS`` 2 or 3), 4 (``TAPS`` 4 or 5) or
5 (``TAPS`` 6). That floor holds whatever ``MIN_SWEEP`` is, because the
interpolator still holds the last points of the sweep that started at
*s*. Other tags are ignored. The tagged set is sample 0 of the new
sweep. An accepted start ends the sweep before it, if that one has not
ended already.

A sweep ends at the first of:

* both lasers have 1,024 points, or
* the next accepted start.

The sweep's last sample, from which its latency counts, is the latest
sample set that any of its points uses, or, for a sweep ended by a start,
the set before the new sweep's sample 0 if that is later.

A sweep that ends with fewer than 1,024 points on a laser is short. Its
buffer keeps each laser's point count, and its frame says so.

Zero crossings
~~~~~~~~~~~~~~

For each laser, with reference values *r* and beat values *x* of the same
laser, the ``resampler`` finds a crossing at sample *n* of the sweep
(*n* >= 1) when the sign bits of *r[n-1]* and *r[n]* differ. The crossing
phase is

.. math::

   p = \min\left(255, \left\lfloor \frac{256\,|r[n-1]|}{|r[n-1]| + |r[n]|} \right\rfloor\right)

computed by a pipelined restoring divider. The denominator is never zero,
because one of the two values is negative. Crossings are numbered per laser
from 0. The 1,025th and later crossings of a sweep are ignored.

The crossing offset of a laser is ``256 (n - 1) + p`` for its crossing 0,
in units of 1/256 sample from the sweep's sample 0 (16 bits, saturating),
and 0 for a laser with no crossing in the sweep.
The phase tracker uses it to find record slips.

Interpolation
~~~~~~~~~~~~~

One Lagrange interpolator of ``TAPS`` taps (parameter, 2 to 6) is shared by
both lasers. Its nodes are the integers *j* from ``-floor((TAPS-1)/2)`` to
``ceil((TAPS-1)/2)``. Node 0 is sample *n-1* and node 1 is sample *n*; for
``TAPS`` = 4 the taps are samples *n-2* to *n+1*. The coefficient of node
*j* at phase *p* is

.. math::

   c_j[p] = \mathrm{round}\left(2^{14} \prod_{m \ne j} \frac{p/256 - m}{j - m}\right)

computed exactly as a rational number and rounded half away from zero. The
table is generated (``scripts/gen_lagrange_table.py``) into
``rtl/lagrange_table.sv``. The point value is

.. math::

   y = \mathrm{sat}_{16}\left(\left\lfloor \frac{\sum_j c_j[p]\, x[n-1+j] + 2^{9}}{2^{10}} \right\rfloor\right)

a 16-bit two's complement value with four fractional bits. The stream is
continuous: taps before sample 0 of a sweep use the previous sweep's
samples, and samples before the first set after reset are zero. A point
whose taps reach past the sweep's last set waits for the sets that follow.
When both lasers cross at one sample, laser A is interpolated first.

``TAPS`` is 2. The plan sets it to the value whose first synthesis lands
nearest the 33,000-cell estimate, and every value gave more logic cells
than that (run ``taps``, ORFS synthesis with ABC's buffers left out):

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - logic cells
     - flip-flops
   * - 2
     - 39,780
     - 5,456
   * - 3
     - 42,687
     - 5,583
   * - 4
     - 44,821
     - 5,636
   * - 5
     - 46,155
     - 5,743
   * - 6
     - 46,994
     - 5,784

Windowing
~~~~~~~~~

``window_stage`` multiplies point *i* of either laser by the window
coefficient *w[i]*, an unsigned 16-bit value scaled by 2^-16. Only
*w[0]* to *w[511]* are stored, in the 512x16 macro, and *w[i]* =
*w[1023-i]*. The result is

.. math::

   z = \left\lfloor \frac{y\, w + 2^{15}}{2^{16}} \right\rfloor

which always fits 16 bits. Laser A's point *i* is written into bits 15:0
(real part) and laser B's into bits 31:16 (imaginary part) of word *i* of
the fill buffer, using the bit mask. Word *i* lives in bank ``parity(i)``
(the XOR of all ten index bits) at address ``i[9:1]``.

A coefficient write from SPI waits for a cycle in which the stage does not
read the macro, so every write lands and no point uses a half-written
coefficient. A sweep's window is valid only if ``CTRL.window_valid`` was 1
throughout the sweep and no coefficient write was pending or done in that
time. The flag is stored with the sweep's buffer and sent in its frame.

Transform
~~~~~~~~~

``fft_engine`` runs a radix-2 decimation-in-frequency FFT of 1,024 points,
ten stages of 512 butterflies, one butterfly per cycle. The fill buffer
*F* and a free scratch buffer *S* alternate: stage 0 reads *F* and writes
*S*, stage 1 reads *S* and writes *F*, and so on, so that the spectrum is
back in *F* after stage 9. Stage *s* waits until stage *s-1* has written
its last result.

Stage 0 reads zero for the real half of word *i* when *i* is at or above
laser A's point count, and for the imaginary half when *i* is at or above
laser B's. Stale data in the buffer is therefore never used.

In stage *s* the span is ``h = 512 >> s``. Each butterfly takes words *i*
and *i+h*, where bit ``9-s`` of *i* is 0, with ``a = x[i]``,
``b = x[i+h]`` and twiddle exponent ``m = (i mod h) << s``:

.. math::

   x'[i] = \left\lfloor \frac{a + b + 1}{2} \right\rfloor

   x'[i+h] = \mathrm{sat}_{16}\left(\left\lfloor \frac{(a - b)\,W_m + 2^{15}}{2^{16}} \right\rfloor\right)

separately for real and imaginary parts, where the complex product uses
17-bit differences and is formed exactly before rounding. The two inputs of
a butterfly differ in one index bit, so they sit in different banks, and
the same holds for its outputs.

The twiddle table holds a quarter wave, ``C[k] = round(32767 cos(2 pi k /
1024))`` for *k* = 0 to 256, rounded half away from zero in IEEE double
precision. It is generated (``scripts/gen_twiddle_table.py``) into
``rtl/twiddle_table.sv``. For *m* in 0 to 256, ``W_m = C[m] - j C[256-m]``;
for *m* in 257 to 511, ``W_m = -C[512-m] - j C[m-256]``.

After stage 9, bin *X[k]* is in word ``bitrev10(k)`` of *F*. A transform
takes at most 5,300 cycles from its start to its last write.

Peak search
~~~~~~~~~~~

``peak_finder`` reads, for each *k* from 1 to 511, the bins *X[k]* and
*X[1024-k]*, and separates the lasers without rounding:

.. math::

   2A[k] = (X_r[k] + X_r[N-k]) + j\,(X_i[k] - X_i[N-k])

   2B[k] = (X_i[k] + X_i[N-k]) + j\,(X_r[N-k] - X_r[k])

Each part is 17 bits. The squared magnitude ``m[k] = re^2 + im^2`` (35 bits,
unsigned) is compared across bins. Each laser's peak *k* is the bin with
the largest *m*, the lowest bin on a tie. The peak position, in units of
1/64 bin, is ``pos = 64 k + delta`` with

.. math::

   \delta = \mathrm{clamp}_{[-32,32]}\left(\mathrm{trunc}\left(\frac{64\,(m[k+1] - m[k-1])}{2\,(2m[k] - m[k-1] - m[k+1])}\right)\right)

truncated toward zero, and 0 when the denominator is 0 or *k* is 1 or 511.

During the same scan the unit keeps, for each laser, the separated value
*2A* (or *2B*) at the peak bin and at the previous sweep's peak bin, which
the phase tracker supplies. X[k] and X[N-k] share a bank for 170 of the
511 values of *k*; those pairs take two read cycles, so the scan takes
about 681 cycles. The whole step takes at most 750 cycles.

Angles
~~~~~~

An angle is 16 bits, with 65,536 units to a full turn. ``range_tracker``
computes the angle of a 17-bit complex value (*x*, *y*) by CORDIC in
vectoring mode, on 20-bit signed registers:

#. If *x* < 0, negate both and start with *z* = 32768, else with *z* = 0.
#. For *i* = 0 to 13, with ``d = +1`` when *y* >= 0 and -1 otherwise:
   ``x' = x + d (y >>> i)``, ``y' = y - d (x >>> i)``, ``z' = z + d
   A[i]``, using the old *x* and *y* on the right.
#. The angle is *z* modulo 65,536.

``A[i] = round(65536 atan(2^-i) / (2 pi))``, rounded half away from zero.

Phase tracker
~~~~~~~~~~~~~

For each laser the tracker keeps the previous sweep's peak bin, the angle
of the value there, its crossing offset and a reference-valid bit. Reset,
BIST and a sweep without 1,024 points on the laser or without a valid
window clear the bit.

For a new sweep whose reference bit is set, the phase change is the angle
at the previous bin now minus the stored angle, modulo 65,536, read as
signed 16 bits. A record slip is then judged from the crossing offsets,
``d = offset_now - offset_before`` (1/256 sample):

* ``|d| <= 288``: no slip.
* ``384 <= d <= 1024``: the record starts one crossing later, and
  64 times the previous bin is subtracted from the phase change.
* ``-1024 <= d <= -384``: the record starts one crossing earlier, and
  64 times the previous bin is added.
* otherwise the slip is ambiguous and the phase change is not used.

The reason is that ``sweep_sync`` is asynchronous to ``adc_clk``, so a
sweep's sample 0 moves by one sample against the laser sweep, and a
crossing near the start moves in or out of the record. A one-point shift
turns bin *k* by 2 pi k/1024, which would otherwise read as movement.

A laser's phase change is usable when its reference bit was set, the slip
is not ambiguous, the sweep has 1,024 points on that laser and a valid
window, and the sweep's buffer does not carry the previous-sweep-lost
flag. That flag is stored with the next accepted sweep
when a sweep is dropped, so the reference of the sweep before the drop is
still used by the sweep that was already in flight, and only the sweep
after the gap ignores it.

After the sweep the tracker stores the new peak bin, the angle at it and
the offset, and sets the reference bit unless that sweep clears it.

Range
~~~~~

The coarse range, in units that ``RANGE_SCALE`` sets, is

.. math::

   R_c = \min\left(2^{24}-1, \left\lfloor \frac{\mathrm{RANGE\_SCALE}\,(pos_A + pos_B)}{2^{8}} \right\rfloor\right)

The two peaks move in opposite directions with Doppler and vibration, so
their sum cancels both. The displacement since the last sweep is

.. math::

   D = \left\lfloor \frac{\mathrm{PHASE\_SCALE}\,(\Delta\phi_A + \Delta\phi_B)}{2^{16}} \right\rfloor

with ``PHASE_SCALE`` signed. When both phase changes are usable, the
refined range is ``R_f = clamp(R_prev + D, 0, 2^24-1)``, where *R_prev* is
the range reported for the last sweep. If ``|R_f - R_c|`` exceeds
``TRACK_WINDOW`` the frame reports *R_c* and sets the reseed flag.
Otherwise it reports *R_f* and sets the refined flag. When a phase change
is not usable, the frame reports *R_c*. The reported range becomes
*R_prev*. Register values are those at the start of the range step.

Result frame
~~~~~~~~~~~~

``result_port`` sends 16 bytes per sweep, one on each edge of ``res_clk``,
while ``res_frame`` is high. The frame layout is given in the interface
description. ``res_clk`` starts a fixed number of cycles after the range
step, so every sweep has the same latency within the one ``clk`` cycle that
the FIFO crossing adds.

Byte 15 is the complement of the XOR of bytes 0 to 14 from release 1.2
on, and the XOR itself in release 1.1, whose ``ID`` differs to match. The
complement makes every stuck ``res_data`` line fail the check. The
*Coswig-DSP interface* gives the rule, its reason and a worked frame under
Result frame, and what you see of a frame that BIST cuts under Frames cut
by BIST.

The port pulses its frame-sent output for one cycle when a frame ends,
and the register file sets ``IRQ_FLAGS`` bit 0 from it. From release 2.1
on the pulse also comes for a frame that BIST cuts at ``step_q`` 31 or
later (``CLOSE_STEP``), one cycle after the cut, since every byte of
such a frame has already reached the host. A frame cut earlier gives no
pulse. In releases 2.0 and before only a frame that runs to its last step
gives the pulse.

Buffers and their rotation
--------------------------

.. list-table::
   :header-rows: 1

   * - macros
     - use
     - count
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um)
     - four sweep buffers of 1,024 complex words, two banks each
     - 8
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (236.8 x 191.34 um)
     - half of the symmetric window
     - 1

The four buffers rotate between fill, two working sets and readout. At
20 kHz a sweep lasts 5,750 cycles. The transform of sweep *n* runs while
sweep *n+1* fills and while the peak unit reads the spectrum of sweep
*n-1*. A buffer becomes the readout buffer when its transform ends, and the
scratch buffer is freed then. A sweep that ends while a transform is
running or waiting is dropped and counted, its buffer is refilled by the
next sweep, and that next sweep carries the previous-sweep-lost flag. Each
buffer keeps, with its data, both point counts and crossing offsets, the
window-valid flag, the previous-sweep-lost flag and the sweep's sequence
number.

Each bank has one input register set (address, data, mask, enables), muxed
by the bank's current role, that drives the macro pins directly. These
registers sit beside the engine. Read data is registered in a row of flops
beside each macro's pin edge, and the next register is at the engine. A
read requested in cycle *t* is in the engine's input register in cycle
*t+3*. Nothing but wire and buffers lies between a macro's functional pins
and these registers. A bank is never read and written in one cycle, so
``A_REN`` and ``A_WEN`` are never high together while ``A_MEN`` is, and the
macros' write-through is not used. Each macro's ``A_CLK`` and
``A_BIST_CLK`` come from one clock net, because the kit's Liberty times
``A_DOUT`` from ``A_CLK`` alone. ``A_DLY`` is tied to 1.

Memory BIST
-----------

BIST starts only on an SPI command. It stops accepting sweeps and closes
the open sweep, and a start that has been accepted but has not yet begun,
without a sweep end, so neither is counted as short. Such a start is
still numbered, so ``SWEEPS`` and the frame's sequence number count the
same starts. BIST aborts the transform, peak, range and result units (a
frame being sent is cut short),
and holds every macro's ``A_MEN`` low while ``A_BIST_EN`` is high and for
two cycles on each side of each ``A_BIST_EN`` change, as the macro's
datasheet requires. The BIST port is idle (``A_BIST_MEN``, ``A_BIST_REN``
and ``A_BIST_WEN`` low) whenever ``A_BIST_EN`` is low, and in the first
and the last cycle in which it is high. ``mbist`` then runs March C- on all nine macros at once through
their BIST ports:

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

with all-zero and all-one words, ten operations per word, one operation
per cycle, so ``A_BIST_REN`` and ``A_BIST_WEN`` are never high together.
Read data is compared at the outputs of the read registers beside each
macro. A run takes at most 6,000 cycles. March C- leaves every
word at zero, so ``CTRL.window_valid`` is cleared and frames say so until
the window is reloaded. The phase references are cleared, and processing
restarts at the next accepted sweep start.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pads to ``clk`` domain (capture, FIFO)
     - 8
   * - last point through interpolator and window
     - 25
   * - transform
     - 5,300
   * - peak readout and search
     - 750
   * - peak interpolation, range and phase
     - 150
   * - result frame
     - 40
   * - total, against the 6,500-cycle limit
     - 6,273

Every step has a fixed length once its inputs are ready, so the latency is
the same for every sweep within one ``clk`` cycle.

Structure
---------

``coswig`` holds the 73 pads and one ``coswig_core``, whose units are:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_clocks``
     - ``clock_reset``
     - clock multiplexers, reset synchronizers, test-mode bypasses
   * - ``u_adc``
     - ``adc_capture``
     - capture registers, ``sweep_sync`` synchronizer, ``async_fifo``
   * - ``u_resampler``
     - ``resampler``
     - sweep control, crossing detectors, divider, interpolator
   * - ``u_window``
     - ``window_stage``
     - window macro and multiplier
   * - ``u_fft``
     - ``fft_engine``
     - buffer control, bank ports, eight 512x32 macros, butterfly, twiddles
   * - ``u_peak``
     - ``peak_finder``
     - separation, magnitudes, peak search and interpolation
   * - ``u_range``
     - ``range_tracker``
     - CORDIC, phase tracker, range combiner
   * - ``u_result``
     - ``result_port``
     - frame shifter, result clock dividers, output registers
   * - ``u_spi``
     - ``spi_port``
     - SPI frame logic, write and read handshakes
   * - ``u_regs``
     - ``register_file``
     - registers, interrupt
   * - ``u_mbist``
     - ``mbist``
     - March C- sequencer and comparators

SRAMs, clock multiplexers, clock buffers and synchronizers are used only
through the wrappers ``sram_512x32``, ``sram_512x16``, ``clock_mux``,
``clock_buffer``, ``sync_cell`` and ``reset_sync``. ``clock_mux`` and
``clock_buffer`` hold one kit cell named ``u_cell``, and the SRAM wrappers
one macro named ``u_macro``. The eight sweep macros are
``u_core.u_fft.u_buffer<b>_bank<k>.u_macro`` and the window macro is
``u_core.u_window.u_coefficients.u_macro``.

RTL freeze
----------

The RTL is frozen at commit ``23bc802``, in which the register that
duplicated the first-stage flag of the FFT engine was removed after the
sign-off comparison of RTL and netlist pointed at it. From this commit on, a
change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its commit names that reason.

Release 2.0 takes release 1.2's function as its base. Commit ``e04960d``
folds release 1.2's change of the check byte and ``ID`` into ``rtl/``,
and nothing else in the RTL changes.

Release 2.1 keeps ``rtl/`` as release 2.0 has it. Its change, the
frame-sent term of the cut branch and ``ID`` 0xC05C, is a patch in
``eco/`` that ``make`` applies to a copy in ``build/eco/``, and its
layout is a fix on release 2.0's spare cells (*Coswig-DSP floorplan*,
Release 2.1 fix).

Release 2.2 is a fix of release 2.1 on its layout with spare cells and
keeps ``ID`` 0xC05C. Its change to the resampler and the buffer control,
by which BIST closes the open sweep and every accepted start is numbered,
is the patch ``eco/2.2/rtl.patch``.

The die was frozen at the same time. The west pad row sets its height,
3,046 um, and the core inside the ring is 2,279.34 um tall. The width
comes from 53% utilization of the first routed layout (r07), whose
standard cells and macros covered 1,464,980 um2:

.. math::

   W_{core} = \frac{1\,464\,980}{0.53 \cdot 2\,279.34} = 1\,212.7\ \mu m

On the 0.48 um site grid the core is 1,212.48 um wide, and with the
382.56 um ring on each side the die is 1,977 x 3,046 um. The *Coswig-DSP
floorplan* gives the parts of the height and the ring.
