Coswig-DSP timing constraints
=============================

Coswig-DSP is timed in four modes, each with its own top-level SDC in
``constraints/``. The top file sets the core clock and the case analysis of
its mode and then sources the shared pieces, one for each interface. Sign-off
reads the files from the project's root, so the pieces are named by paths
from there. A fifth file, ``coswig_flow.sdc``, serves placement, the clock
tree and routing.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``coswig_func.sdc``, ``coswig_bist.sdc``, ``coswig_shift.sdc``, ``coswig_capture.sdc``
     - core clock and case analysis of each mode
   * - ``coswig_flow.sdc``
     - the implementation flow's constraints
   * - ``adc_port.tcl``
     - ``adc_clk`` and the ``adc_data`` budgets
   * - ``result_port.tcl``
     - the result clocks and the ``res_data`` and ``res_frame`` budgets
   * - ``spi_port.tcl``
     - ``spi_sck`` and the ``spi_mosi`` and ``spi_miso`` budgets
   * - ``scan_ports.tcl``
     - the scan pins
   * - ``asynchronous.tcl``
     - asynchronous pins and the crossings between clocks
   * - ``board.tcl``
     - input drivers and output loads
   * - ``margins.tcl``
     - clock uncertainty and on-chip variation

Every pin is timed at its pad pin. Port delays are given against the clock
as it enters its own pad (plain ``-clock``), never against the mean arrival
at the registers, because the board budgets of the interface description
are pin budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func, bist
     - shift, capture
   * - ``clk``
     - port ``clk``
     - 8.695 ns
     - 50 ns
   * - ``adc_clk``
     - port ``adc_clk``
     - 20 ns
     - not created
   * - ``spi_sck``
     - port ``spi_sck``
     - 50 ns
     - not created
   * - ``res_clk_launch``
     - ``u_core.u_result.u_launch_mux.u_cell/X``
     - ``clk``/2, 17.39 ns
     - not created
   * - ``res_clk``
     - port ``res_clk``
     - ``clk``/4, 34.78 ns
     - ``clk``/4, 200 ns

``res_clk_launch`` is created on the clock multiplexer behind the divider
register, because the clock tree builder fails on a clock created at a
register's own output. ``res_clk`` is a forwarded clock on its output port.
Its source path runs through the falling-edge divider and
``u_core.u_result.u_port_clock`` to the pad. It is given as edges 4, 8 and
12 of ``clk``, so that its first rise falls 1.5 ``clk`` cycles after the
launch of byte 0, as the result port's RTL does.

In ``shift`` and ``capture`` the clock multiplexers select ``clk``, so every
register is clocked by ``clk``. ``adc_clk``, ``spi_sck`` and
``res_clk_launch`` then reach no register and are not created.

Every clock has 0.3 ns of setup uncertainty and 0.05 ns of hold
uncertainty. Cell and net delays are derated by 5% early and late.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - port budgets
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - every clocked pin at 40% of ``clk``
   * - ``capture``
     - ``test_mode`` = 1
     - every clocked pin at 40% of ``clk``, ``scan_en`` too

BIST is reached over SPI in functional clocking, so ``bist`` carries the
same constraints as ``func``. It is a mode of its own so that sign-off
reports the BIST state separately. In ``capture`` ``scan_en`` stays free,
so the paths between the former clock domains, which all run on ``clk``
in test, are timed for hold.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - func, bist
     - shift, capture
   * - ``adc_data``
     - input 0.8 ns min, 4.0 ns max on each edge of ``adc_clk``
     - input 0 to 20 ns, ``clk``
   * - ``res_data``, ``res_frame``
     - output 0 ns min, 8.0 ns max on each edge of ``res_clk``
     - output 0 to 20 ns, ``clk``
   * - ``spi_mosi``
     - input 0 to 20 ns, rising ``spi_sck``
     - input 0 to 20 ns, ``clk``
   * - ``spi_miso``
     - output 0 to 25 ns, rising ``spi_sck``
     - output 0 to 20 ns, ``clk``
   * - ``scan_in``, ``scan_out``
     - bounded at 8.0 ns
     - 0 to 20 ns, ``clk``
   * - ``scan_en``
     - held at 0
     - 0 to 20 ns, ``clk``, in ``capture``
   * - ``sweep_sync``, ``rst_n``, ``spi_cs_n``, ``irq``
     - asynchronous, 8.0 ns
     - asynchronous, 8.0 ns

Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every
output drives 10 pF. The SDC gives the load as 10.0, in the library's unit
of pF.

``adc_data``
   The ADC launches data on both edges and the chip captures each launch on
   the opposite edge, 10 ns later. Against a 4.0 ns input delay this leaves
   6.0 ns for the pad and the wire beyond the clock path, less setup and
   uncertainty. The hold window is the 0.8 ns minimum, and the input pad's
   falling edge is 0.68 ns slower than its rising edge at the slow corner,
   so the flow makes each data path about 2 ns longer than the clock path
   with delay cells. Nothing in the SDC eases this hold check. The
   falling-edge capture registers ``u_core.u_adc.beat_fall_q`` are listed
   under ``[[timing.offset]]`` in ``signoff/coswig.toml``, since the same
   asymmetry puts them up to 0.7 ns from the mean ``adc_clk`` arrival.

``res_data`` and ``res_frame``
   The output registers run on ``res_clk_launch``, so the timer sees a
   launch only on every second ``clk`` edge. The ``res_clk`` edge that
   samples a byte comes 1.5 cycles (13.04 ns) after its launch, which
   leaves 5.04 ns against the board's 8.0 ns. Both paths end in an output
   pad into 10 pF, so their pad delays largely cancel. For hold, the
   ``res_clk`` edge before the launch lies 0.5 cycle (4.35 ns) earlier,
   which is the margin against the minimum of 0 ns.

``spi_mosi`` and ``spi_miso``
   MOSI arrives 20 ns after the rising edge and is sampled on the next
   one, 50 ns after it, which leaves 30 ns. MISO is launched on the rising
   edge that samples the previous bit and is sampled one period later, so
   the 25 ns output delay leaves 25 ns for the ``spi_sck`` pad, its tree,
   the register and the output pad into 10 pF.

Scan pins and test budgets
   In ``shift`` and ``capture`` every clocked pin is timed at 40% of the
   50 ns scan clock, 20 ns, with a minimum of 0 ns. Outside test no chain
   shifts and nothing reads the scan outputs, but the scan flops still
   check their scan inputs, so every scan pin needs some constraint there.
   No pad drives 10 pF within 40% of an 8.7 ns cycle, so the scan pins are
   bounded like ``irq`` instead of getting a clocked budget.

Exceptions
----------

Every exception in the files has a comment right above it. They are these.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - every mode
     - selects the mode's clocking and scan state
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``, ``sweep_sync`` and ``spi_cs_n``
     - every mode
     - asynchronous inputs, bounded from the pad to their first registers
   * - the same to ``irq``
     - every mode
     - an asynchronous level, cleared by software
   * - the same from ``scan_in`` and to ``scan_out``
     - ``func``, ``bist``
     - scan pins carry nothing outside test
   * - the same between each pair of ``clk``, ``adc_clk`` and ``spi_sck``
     - ``func``, ``bist``
     - unrelated clocks, each crossing bounded by 8.0 ns, a little under one core cycle
   * - ``res_clk_launch`` on an inner pin
     - ``func``, ``bist``
     - the divided clock of the output registers

A crossing keeps a bound. A clock group or a full false path would leave it
with none, so neither is used.

``spi_cs_n`` is bounded as an asynchronous input instead of getting the
interface's 20 ns input delay against ``spi_sck``. Besides the SPI frame
clear, it feeds a ``clk`` synchronizer, and the timer counts an input
delay into every path from the pin, so the 20 ns would count against the
8.0 ns bound of that crossing. The 8.0 ns from the pad to the frame logic's
reset pins is stricter than the 30 ns that the SPI budget leaves before the
first ``spi_sck`` edge.

Implementation flow
-------------------

``coswig_flow.sdc`` leaves ``test_mode`` and ``scan_en`` free, so the clock
multiplexers pass ``clk`` as well as ``adc_clk`` and ``spi_sck``, and the
flow repairs shift and capture paths together with the functional ones.
``clk`` runs at 8.695 ns there. It differs from the sign-off modes in
these points.

* The scan pins are timed at 40% of the 8.695 ns ``clk``. The ADC and SPI
  data pins also get a ``clk`` budget with ``-add_delay``, for their hold in
  capture.
* Every pin path that only test runs on ``clk`` gets two ``clk`` cycles
  for setup, with hold left on the launch edge. Shift runs at 50 ns, while
  at 8.7 ns no output pad drives 10 pF within 40% of a cycle, and an ADC
  pin reaches its falling-edge register in half a cycle.
* ``scan_en`` gets a maximum input delay of 1.5 cycles less 5 ns
  (8.04 ns). Under the two-cycle setup, the falling-edge registers then
  have the same 5 ns from the pin that ``capture`` gives them, from its
  20 ns input delay to the falling edge at 25 ns.
* ``sweep_sync`` and ``spi_cs_n`` get an input delay of 0 ns, and the
  ``res_clk`` port a bound of 8.0 ns, so that the flow's endpoint check
  sees their first registers and the port as constrained. The 8.0 ns
  bounds from the pads still govern the inputs.
* Setup is cut between a functional clock and ``clk`` through ``adc_data``,
  ``spi_mosi`` and ``spi_miso``. The free ``test_mode`` pairs them at the
  multiplexed registers, which silicon never does.

The stock flow reads the file from its own folder, so the file finds the
shared pieces beside itself through ``SDC_FILE``.
