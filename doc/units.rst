Unit interfaces
===============

The units of ``coswig_core`` talk over the signals below. All are in the
``clk`` domain unless the table says otherwise, all are active high, and a
signal named ``*_valid`` or given as a pulse is high for exactly one cycle
per event. ``rst_n`` in a unit is the unit's own domain reset, asserted
asynchronously and released by a ``reset_sync``.

Clocks and resets (``clock_reset``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``clk_pad``, ``adc_clk_pad``, ``spi_sck_pad``, ``rst_n_pad``, ``test_mode``
     - in
     - from the input pads
   * - ``adc_clock``, ``spi_clock``
     - out
     - ``adc_clk`` and ``spi_sck`` after their ``clock_mux`` (``clk`` in test mode)
   * - ``core_rst_n``, ``adc_rst_n``
     - out
     - per-domain resets; in test mode ``rst_n_pad`` directly

``clk`` itself is used without a multiplexer. ``spi_port`` gets
``rst_n_pad`` and builds its own asynchronous frame clear.

Sample stream (``adc_capture`` to ``resampler``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``sample_valid``
     - 1
     - one set is presented this cycle
   * - ``sample_start``
     - 1
     - the set carries the start tag
   * - ``sample_beat_a``, ``sample_beat_b``, ``sample_ref_a``, ``sample_ref_b``
     - 12 each
     - two's complement values

Sets come at most every second cycle and the ``resampler`` always takes
them.

Points (``resampler`` to ``window_stage``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``point_valid``
     - 1
     - one interpolated point
   * - ``point_laser``
     - 1
     - 0 laser A, 1 laser B
   * - ``point_index``
     - 10
     - point number within the sweep
   * - ``point_value``
     - 16
     - interpolated value, four fractional bits
   * - ``sweep_begin``
     - 1
     - pulse: a sweep was accepted; points that follow belong to it
   * - ``sweep_end``
     - 1
     - pulse: the sweep's last point has been issued
   * - ``sweep_count_a``, ``sweep_count_b``
     - 11 each
     - point counts, valid with ``sweep_end``
   * - ``sweep_offset_a``, ``sweep_offset_b``
     - 16 each
     - crossing offsets, valid with ``sweep_end``
   * - ``processing_enable``
     - 1 (in)
     - ``CTRL.enable`` and no BIST
   * - ``min_sweep``
     - 16 (in)
     - ``MIN_SWEEP``
   * - ``sweep_active``
     - 1 (out)
     - for ``STATUS``

Fill port (``window_stage`` to ``fft_engine``)
----------------------------------------------

``window_stage`` delays ``sweep_begin`` and ``sweep_end`` with its
pipeline, so ``fill_end`` follows the last ``fill_write`` of the sweep.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fill_write``
     - 1
     - write one half-word
   * - ``fill_laser``, ``fill_index``, ``fill_value``
     - 1, 10, 16
     - which half, which word, windowed value
   * - ``fill_begin``, ``fill_end``
     - 1 each
     - delayed ``sweep_begin`` and ``sweep_end``
   * - ``fill_count_a``, ``fill_count_b``, ``fill_offset_a``, ``fill_offset_b``
     - 11, 11, 16, 16
     - valid with ``fill_end``
   * - ``fill_window_valid``
     - 1
     - valid with ``fill_end``: the whole sweep had a valid window

Window coefficients (``register_file`` to ``window_stage``): ``coef_write``
(pulse), ``coef_address`` (9), ``coef_data`` (16). ``window_stage`` holds
one pending write and reports ``coef_pending``. ``window_valid`` (from
``CTRL``) comes in as a level.

Readout (``fft_engine`` to ``peak_finder``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``readout_start``
     - 1 (out)
     - pulse: a spectrum is ready in the readout buffer
   * - ``readout_count_a``, ``readout_count_b``, ``readout_offset_a``, ``readout_offset_b``
     - 11, 11, 16, 16 (out)
     - the buffer's sweep data, valid from ``readout_start`` until ``readout_done``
   * - ``readout_window_valid``, ``readout_previous_lost``, ``readout_sequence``
     - 1, 1, 8 (out)
     - the same
   * - ``readout_read``, ``readout_bank_enable``, ``readout_address0``, ``readout_address1``
     - 1, 2, 9, 9 (in)
     - read request for bank 0 and/or bank 1 of the readout buffer
   * - ``readout_data0``, ``readout_data1``
     - 32 each (out)
     - read data, in the third cycle after the request
   * - ``readout_done``
     - 1 (in)
     - pulse: the peak unit has finished reading; the buffer is free

Also from ``fft_engine``: ``fft_busy`` (level, high from a transform's start
to its last write; ``register_file`` counts its length for ``FFT_CYCLES``)
and ``sweep_dropped`` (pulse).

Peaks (``peak_finder`` to ``range_tracker``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``peak_valid``
     - 1
     - pulse: all fields below are valid
   * - ``peak_bin_a``, ``peak_bin_b``
     - 9 each
     - peak bins
   * - ``peak_position_a``, ``peak_position_b``
     - 16 each
     - 64 k + delta
   * - ``peak_value_a_re``, ``peak_value_a_im``, ``peak_value_b_re``, ``peak_value_b_im``
     - 17 each
     - separated value (2A or 2B) at the peak bin
   * - ``previous_value_a_re`` ... ``previous_value_b_im``
     - 17 each
     - separated value at the previous peak bin
   * - ``peak_count_a`` ... ``peak_sequence``
     - as readout
     - the sweep data, passed along
   * - ``previous_bin_a``, ``previous_bin_b``
     - 9 each (in)
     - from the phase tracker, stable during the scan

Frames (``range_tracker`` to ``result_port``)
---------------------------------------------

``frame_valid`` (pulse) and ``frame_bytes`` (128 bits, byte 0 in bits
7:0). The range tracker fills in bytes 0 to 14 and the checksum.
``frame_dropped`` (8, saturating count of drops since the last frame) comes
from the buffer control through the tracker. ``result_port`` reports
``frame_sent`` (pulse) for ``IRQ_FLAGS``.

Registers (``spi_port`` to ``register_file``)
---------------------------------------------

``reg_write`` (pulse), ``reg_read`` (pulse), ``reg_address`` (7),
``reg_write_data`` (16) and, back, ``reg_read_data`` (16), which
``spi_port`` captures in the cycle after ``reg_read``.

BIST (``mbist``)
----------------

``bist_start`` (pulse, from ``register_file``), ``bist_active`` (level:
from the abort until the end, units stop and hold their macros idle),
``bist_enable`` (the ``A_BIST_EN`` level for all macros), the BIST port
signals broadcast to all nine macros (``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_address`` 9, ``bist_data`` 32, ``bist_mask`` 32), the
read registers' outputs of all nine macros back (``bist_read_data``,
8 x 32 + 16 bits), and ``bist_done``, ``bist_fail``, ``bist_fail_mask`` (9).
The read data of a BIST read issued in cycle *t* is at the read register
output in cycle *t+2*.
