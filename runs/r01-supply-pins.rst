Run r01: supply pins on the wrapper clock buffers
=================================================

The first flow run on the full RTL stopped in the power grid stage:

.. code-block:: text

   [WARNING ODB-0383] u_core.u_result.u_launch_clock.u_cell is marked do not touch and will be skipped in global connections.
   [WARNING ODB-0383] u_core.u_result.u_port_clock.u_cell is marked do not touch and will be skipped in global connections.
   [ERROR FLW-0004] 4 unconnected supply pins, first: u_core.u_result.u_launch_clock.u_cell/VDD u_core.u_result.u_launch_clock.u_cell/VSS ...

The floorplan stage marks the kit buffers inside the ``clock_buffer``
wrappers do-not-touch, so that ``remove_buffers`` keeps them while it strips
the synthesis buffers. ``global_connect`` skips do-not-touch instances, so
their supply pins stayed on no net, and the stage's own supply check stopped
the flow.

The floorplan stage now clears the mark right after ``remove_buffers``. The
next run connected every supply pin and passed ``check_power_grid`` on VDD
and VSS.

.. list-table::
   :header-rows: 1

   * - run
     - unconnected supply pins
     - stage reached
   * - r01
     - 4
     - power grid (stopped)
   * - r02
     - 0
     - placement
