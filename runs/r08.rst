Run r08: wires at the sign-off corners, scan hold stage, timing ECO
=================================================================

r08 was the first run of the back end as changed after r07. It used the
RTL before the freeze, rows cut clear of the macros only sideways, and the
stages at 6 threads (4 for finishing and the ECO). It served to judge the
changes, and its GDS was not streamed.

Changes against r07
-------------------

* Every stage scales the platform's wire capacitance by 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off scales its extraction. In
  r07 the flow read -0.23 ns of setup where sign-off read -0.88 ns.
* The tree stage splits any tree net with more than 8 loads. Five root
  nets of the ``adc_clk`` taps were split.
* A new stage repairs hold with the ``shift`` constraints and the
  ``scan_en`` setup of the ``capture`` constraints. Before it, shift hold
  read -0.27 ns on 593 endpoints; 547 delay cells took it to +0.13 ns.
* The finishing stage writes SPEF files scaled to the two corners, and the
  ECO repairs on them.

Results
-------

The sign-off timing checks ran on the ECO's database with
``signoff run --only timing`` and a scratch configuration that named the
r08 files. The flow's own report after the ECO gave the same worst setup
slack as sign-off, -0.45 ns.

.. list-table::
   :header-rows: 1

   * - item
     - r07 sign-off
     - r08 sign-off
   * - setup, ``func`` and ``bist``, slow
     - -0.88 ns, 18 endpoints
     - -0.447 ns, 9 endpoints
   * - hold, ``func`` and ``bist``
     - -0.19 ns
     - met (worst +0.057 ns)
   * - hold, ``shift`` and ``capture``
     - -0.67 ns
     - met
   * - setup, ``capture``
     - -0.06 ns
     - met
   * - slew, slow corner
     - 40 pins
     - 110 pins
   * - capacitance, slow corner
     - 29 pins
     - 14 pins
   * - fanout
     - 5 pins (``adc_clk`` tap roots)
     - 0

The tool's lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.447 ns (at least 0), u_core.u_fft.u_control.readout_valid_q$_DFFE_PN0P_/Q to u_core.u_fft.bank_address_q[56]$_DFF_P_/D; 9 of 12128 endpoints miss, by 1.95 ns in all
   fail slew/func/slow_1p08V_125C: 110 pins over; worst _62431_/A 3.675 ns (at most 2.507), _62531_/A 3.666 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst fanout10533/X 567.6 fF (at most 300), fanout10529/X 541.6 fF (at most 300)

Diagnosis
---------

The ECO's repair had left the design at +0.011 ns on the scaled SPEF. The
nets that its own buffers made had no extracted parasitics in that
session, so they were timed as if they had no wire, and after routing and
extraction they came out slow and over their slew and capacitance limits.
The fix is a second ECO round, which reads the first round's extraction.
It is now part of the flow (``flow/eco_1.tcl``, ``flow/eco_2.tcl``).
