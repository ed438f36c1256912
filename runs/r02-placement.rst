Run r02: timing-driven placement abort and timing repair
========================================================

With the supply pins connected, the placement stage aborted in the first
timing-driven iteration of global placement:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 4723 buffers in 1006 nets.
   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)
   12# gpl::TimingBase::executeTimingDriven(bool)

The same abort came back from the stage's database with one thread, with
``-keep_resize_below_overflow 0``, and with only the slow corner loaded, so
it is a fault of the tool on this netlist and not a race. Placement is
therefore wire-driven, and ``repair_timing -setup`` runs after
``repair_design``.

A trial of the wire-driven placement without timing repair gave a worst
setup slack of -2.93 ns at the slow corner. Its worst path started at
``u_core.u_fft.u_control.readout_valid_q`` and ended at
``u_core.u_peak.sep_a_im_q[16]``, through a chain of ``sg13g2_buf_1`` fanout
buffers from ``repair_design``. ``repair_timing`` took 34 s on that database.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
   * - wire-driven, repair_design only
     - -2.93
     - -413.8
   * - wire-driven, repair_design and repair_timing
     - -1.53
     - -12.3
