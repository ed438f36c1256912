Run x21: first routes of the release 2.1 fix
============================================

The fix was developed on release 2.0's final database of its release
call e20c, copied into the working build. Its stage DEFs and netlist
equal the committed sums (``start-digest: PASS: 12 files equal to
eco/release-2.0.md5``). All runs are at 7 threads on the AMD EPYC host.

Every touched net routed again
------------------------------

The first table used clusters 2_6, 1_6 and 1_5 alone, and every touched
net lost its wires and was routed again in the scratch session. The
detailed router stayed at 5 violations from its fifth iteration on. A run
stopped after eight iterations listed them:

.. code-block:: text

   violation type: Short
     srcs: net:fix_address_high_set net:net8427
     bbox = (739.1000, 2083.8950) - (739.3000, 2084.1850) on Layer Metal2
   violation type: Short
     srcs: net:fix_step_3_2_low net:u_core.u_spi.miso_shift_q\[6\]
     bbox = (937.8200, 2085.5750) - (938.0200, 2086.2400) on Layer Metal2
   violation type: Metal Spacing
     srcs: net:_28133_ net:u_core.u_result.step_q\[4\]
     bbox = (1077.7000, 2069.4050) - (1077.8800, 2069.4400) on Layer Metal2

The outputs of ``spare_1_6_nand2_0`` and ``spare_2_6_nand2_1`` lie under
Metal2 wires of other nets, which the fix must keep, so no via can reach
them. The third is at pin B of ``_71383_``, an old load of ``step_q[4]``:
routed again, the net met the held via of ``_28133_`` on pin C of the
same cell, which its release 2.0 wire had cleared. The router's pin
access does not know that the neighbour's via is fixed.

The table therefore takes ``spare_1_6_nand2_1`` in place of
``nand2_0`` and decodes step bits 3:0 in cluster 3_6, whose gates have
free outputs, with an inverter pair across to cluster 2_6 that keeps the
long net's antenna ratio low. A net that only gains a load now keeps its
wires, and its release 2.0 wires on Metal2 to Metal4 become one port of
the net in the scratch session, so that only a branch to the new load is
routed.

x21: branches, and two opens in extraction
------------------------------------------

With branches, the router went from 155 violations to 0 in seven
iterations, and the antenna check found none. ``equiv`` passed on the
patched netlist (6 of 6 items, 38 s) and failed on release 2.0's netlist
as it must (``4 of 5547 registers' next states differ``: ``frame_sent``
and ``reg_read_data[2:0]``). Every path through the fix had positive
slack in all four modes, the worst at +0.454 ns for setup at the slow
corner and +0.211 ns for hold at the fast corner. The GDS comparison
passed: ``58 layers compared, 10 differ, all of them on Metal1 to Metal4
or Via1 to Via3``, in 242 s.

The sign-off command passed 13 checks, ``equiv`` and ``bench`` among
them, and then failed ``parasitics``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 323 s
     fail slow_1p08V_125C: 2 of 52054 loaded nets have no or partial parasitics
       (unrouted or open?): u_core.reg_read, u_core.u_result.step_q\[0\]

Both branches end on a patch of the release 2.0 wire and nowhere else,
for example ``NEW Metal3 ( 1086720 2050860 0 ) ( 1105440 * )`` inside
the patch ``NEW Metal3 ( 1086240 2050860 ) RECT ( 0 -100 570 100 )``.
The metal touches, but extraction joins wires and vias and not patches.
The run was stopped there, with the strict antenna check still running.

The taps now hold the old wire's segments and vias alone, and its patches
become obstructions. The same fix routed in a trial folder passed
``signoff run ... --only parasitics`` (3 of 3 items). Run x21b repeats
the fix with that change and signs it off (*Release 2.1* record).

What was not checked in x21: DRC, LVS, ``frozen``, IR drop and the own
checks after the GDS comparison, since the sign-off was stopped.
