Coswig-DSP floorplan
====================

Coswig-DSP is one flat level in a 73-pad ring. Nine SRAM macros fill the
top and bottom of the core, and the logic sits in a band across the middle,
in the order of the data flow: ADC capture beside the west pads, then the
resampler and the window stage, the FFT engine with the bank registers in
the middle, and the peak unit, the range tracker and the result port towards
the east pads. This guide tells you how the die is sized, where the pads and
macros go, how the supply reaches every cell, and how the clocks and scan
chains are laid out. The flow scripts in ``flow/`` build all of it from the
synthesized netlist, one make target for each stage (``make floorplan``,
``make pads``, ``make macros``, ``make scan``, ``make pdn``, ``make global``, ``make spares``,
``make place``).

Die size
--------

The west pad row sets the height. It holds 30 pads of 80 um. A 1 um I/O
filler separates each supply pad from its neighbours, because the kit's
contact rule (Cnt.b) fails where an IOVdd pad abuts an IOVss pad. The two
I/O supply pairs of the row need three fillers each, 6 um in all. Two
180 um corner cells close the row, and the 70 um bond pads and the 70 um
seal-ring offset sit outside the pads on both ends.

.. list-table::
   :header-rows: 1

   * - part
     - length (um)
   * - 30 pads
     - 2,400
   * - fillers beside the supply pads
     - 6
   * - two corners
     - 360
   * - bond pad and seal-ring offset, both ends
     - 280
   * - die height
     - 3,046

The pads end 320 um inside each die edge. A 60 um margin between the pads
and the core holds the core supply ring, and the core edge is then rounded
to the 3.78 um row grid, so the core starts 381.78 um above the die's lower
edge and is 2,279.34 um (603 rows) tall.

Utilization sets the width. It is measured on the final layout as the
standard-cell area (scan flops, clock tree and repair buffers included, fill
excluded) plus the macro area, over the core area. Before the first layout
the floorplan stage estimated it from the synthesized cell area without the
synthesis buffers, with 10% added for scan and 15% for the clock tree and
timing repair.

The width is now frozen. It was derived from the first routed layout, r07,
whose standard cells covered 781,912 um2 and whose nine macros cover
683,068 um2, 1,464,980 um2 in all:

.. math::

   W_{core} = \frac{A_{cells} + A_{macros}}{0.53 \cdot H_{core}}
            = \frac{1\,464\,980}{0.53 \cdot 2\,279.34} = 1\,212.7\ \mu m

Rounded down to the 0.48 um site, the core is 1,212.48 um wide
(``CORE_WIDTH`` in the Makefile). With the 382.56 um ring on each side the
die is 1,977 um wide and 3,046 um tall. The core may never be narrower than
two 512x32 macros and a 300 um gap between them (1,133.28 um), and the die
never narrower than the longest pad row on the north or south side plus its
corners (1,680 um), so neither bound applies.

Pads
----

The pad stage finds each signal pad by the port on its ``pad`` pin and each
supply pad by its master and the side in its instance name
(``u_pad_vdd_east_1``). The order of every row is written in
``flow/pinout.tcl``. Rows with spare length spread it over the stretches
marked there, and the gaps are closed with the kit's I/O fillers.

.. list-table::
   :header-rows: 1

   * - side
     - order (west and east from south to north, north and south from west to east)
   * - west
     - ``adc_data[0:5]``, IOVDD, IOVSS, ``adc_data[6:11]``, ``adc_clk``,
       ``adc_data[12:17]``, IOVSS, IOVDD, ``adc_data[18:23]``, ``sweep_sync``
   * - east
     - VDD, VSS, IOVDD, IOVSS, ``res_data[0:3]``, ``res_clk``, ``res_frame``,
       ``res_data[4:7]``, VSS, VDD, VDD, VSS
   * - north
     - VDD, VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``clk``, ``rst_n``, ``irq``, IOVDD, IOVSS, VSS, VDD
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[0:3]``, VDD, VSS,
       ``scan_out[0:3]``

The ADC bus lies on both sides of its clock, so that the capture registers
on the west edge of the band see the same spread of wire on both halves.
The result port sits in the middle of the east row with its own I/O supply
pair. ``clk`` lies in the middle of the north row, above the gap between the
macro columns. Every pad gets a 70 um bond pad, and the ring's supply rails
join by abutment.

Macros
------

The eight 512x32 macros form two stacks of two rows. Each sweep buffer is
one row, bank 0 flush with the west core edge and bank 1 flush with the east
edge, so the two banks of a buffer are the same distance from the engine in
the middle of the band.

.. list-table::
   :header-rows: 1

   * - row, from the top
     - buffer
     - orientation
   * - upper outer (flush with the core's top edge)
     - 2
     - R0, pins down
   * - upper inner
     - 0
     - R0, pins down
   * - lower inner
     - 1
     - MX, pins up
   * - lower outer (flush with the core's bottom edge)
     - 3
     - MX, pins up

The two rows of a stack are 83.16 um apart (80 um rounded up to the row
grid). That channel holds the outer row's read registers, which must lie
within 50 um of the pins. The inner rows face the band directly. The
512x16 window macro sits in the band, west of the middle, with its centre
at 30% of the core width and half the band's height, R0.

Placement blockages keep cells 6 um from a macro's pin edge and 20 um from
its other edges. The gap between the columns carries the outer rows'
wiring into the band and holds no cells. The channels stay open for the
read registers. The macro stage stops the flow on a macro that is not
R0 or MX, lies off the 5 nm manufacturing grid, leaves the core or overlaps
another.

Power grid
----------

The core ring has one 10 um VDD and one 10 um VSS loop, 5 um apart and 6 um
outside the core, on TopMetal2 (horizontal sides) and TopMetal1 (vertical
sides). Inside it, 6 um straps at a 60 um pitch run on TopMetal1 (vertical)
and TopMetal2 (horizontal) over the whole core, macros included. The Metal1
rails of the standard-cell rows connect to the TopMetal1 straps.

Each SRAM has its supply pins on Metal4: ``VDD!`` near the pin edge,
``VDDARRAY!`` above it and ``VSS!`` over the full height, all on the core
supply. Metal5 stripes, 2 um wide at a 20 um pitch, cross every macro and
connect down to those pins and up to the TopMetal1 straps.

The ring reaches the pads through short links into the pad ring's supply
rails. The stage keeps only the links in front of the twelve core supply
pads (VDD and VSS, on the north, east and south sides) and removes the rest,
so the core is fed from those pads alone. The stage then checks that every
supply pin is on a net and that every shape on VDD and VSS is connected.

Signals route on Metal2 to Metal5, and Metal5 is the only signal layer
over the macros.

Clocks
------

The ``clk`` pad in the middle of the north row feeds the core clock tree,
whose root runs down the gap between the upper stack's columns to the middle
of the band. ``adc_clk`` enters in the middle of the west row and drives a
spine along the west edge of the band, where the capture registers sit. The
clock trees are built after placement.

Scan
----

Scan flops replace every flop before the power grid is built, because
``scan_replace`` fails on a database that has one. A rough placement then
gives every flop a location, and the flops are shared among four chains of
equal length (within one flop). Each chain starts with its quarter of the
falling-edge flops, taken by height, followed by a vertical strip of
rising-edge flops. A strip is walked up its west half and down its east
half in 20 um rows of alternating direction, so both ends of a chain lie
towards the scan pads on the south side. A chain never ends on a
synchronizer's first stage. ``scan_en``, ``scan_in`` and ``scan_out`` connect
to the south pads' core pins, and ``test_mode`` is left as the RTL drives it.

The chain order is written to ``build/coswig/scan_chains.txt``, one line per
flop with the chain, its position, the instance name and its clock edge.

Placement
---------

Each register that takes a macro's ``A_DOUT`` pin is placed and fixed
before global placement, in the first rows outside the pin edge and under
its pin, in pin order. The pins are 11.24 um apart and a scan flop is
16.8 um wide, so the 32 registers of a bank fill two rows. On r11's grid
the 272 registers lie at most 34.7 um from their pins. The scan stage
places them the same way before its rough placement, so the chain order
knows where they are. Global placement alone had pulled some of them
800 um into the band, behind four repeaters (r09).

Global placement (``make global``) runs at a target density of 0.6 and
is driven by wire length, because the timing-driven mode aborts on this
netlist inside the timer (see the run records). It writes
``7_1_global.odb``. The spare stage (``make spares``) adds the spare cells
to it and writes ``7_1_spares.odb`` (see *Spare cells*). In the placement
stage (``make place``) ``repair_design`` then fixes slew, capacitance and
fanout, the cells are legalized around the fixed spares, and
``repair_timing`` repairs setup at the slow corner on legal locations
before a last legalization. The stage writes ``7_2_repair.odb`` and
``7_place.odb`` with ``7_place.def``, the list of spare places
``build/coswig/spares.txt``, the timing reports in
``build/coswig/reports``, and the picture ``build/coswig/placed.png``.

Spare cells
-----------

The layout carries spare cells, so that a later fix of the size of
release 1.2's (17 cells) can be made on the metal and via masks alone.
They stand in clusters, each with the cells that usual fixes need:

.. list-table::
   :header-rows: 1

   * - cells
     - kit cell
     - area (um2)
   * - 2 inverters
     - ``sg13g2_inv_2``
     - 14.5
   * - 2 NAND2, 2 NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 29.0
   * - 1 AOI21, 1 OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 18.1
   * - 1 XOR2, 1 MUX2
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 32.7
   * - 1 scan flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 63.5
   * - 4 tie-low, 1 tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 36.3

A cluster takes 194.1 um2 in two rows about 27 um long. The budget is set
by the utilization window of 52% to 54%, which applies to the figure with
the spares. Release 1.2's layout used 800,974 um2 of cells and
683,068 um2 of macros in a 2,763,654 um2 core (53.7%), which leaves about
8,500 um2 below 54%. The spares take at most 6,500 um2, so about
2,000 um2 stay for the rebuild's own spread, and 6,500 / 194.1 allows 33
clusters at most.

The clusters stand on a grid over the central band. Its columns and rows
are at least 220 um apart, which on the 1,212.5 um wide core and the
1,347.7 um tall band gives 5 columns and 6 rows at 242.5 by 224.6 um, and
every cell of the band has a cluster within about 175 um. Each of the two
channels between macro rows holds one more cluster: the upper channel in
its west half, the lower one in its east half, each under the grid column
nearest the middle of that half. That makes 32 clusters and 6,212.5 um2.
The gap between the stack columns holds no cells, and no cluster may
stand within 20 um of the ``clk`` trunk buffers, which the tree stage
fixes on the trunk line from the core's top edge to the middle of the
band. The three grid points on that line therefore move beside the strip,
alternately west and east. A cluster that meets a macro keep-out steps a
row at a time until it is clear.

A spare is named ``spare_<column>_<row>_<cell>``, with columns counted
from 0 in the west and rows from 1 at the bottom of the band. The lower
channel's cluster has row 0 and the upper channel's row 7. The cell names
are ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``,
``nor2_1``, ``a21oi``, ``o21ai``, ``xor2``, ``mux2``, ``flop``,
``tielo_0`` to ``tielo_3`` and ``tiehi``.

Every gate input and the flip-flop's data, scan input, scan enable and
reset go to a tie-low cell of its own cluster, at most 8 on a net. The
tie-high cell is left open, as a constant of 1 for a fix. Every output is
left open. The flip-flop's clock pin is on ``clk`` from the moment it is
created, so the tree stage balances it as one of the ``clk`` sinks, and a
fix that uses it needs no new tree branch. Its reset is held, so it stays
at 0, and it is in no scan chain.

``flow/spares.tcl`` creates the cells after global placement, on the
rows and sites under their grid points, and fixes them there, so that
legalization moves the other cells off them and every cluster stays in
one piece. Left free, the legalizer spread the middle row's clusters over
up to six rows. The stage then runs ``global_connect``, and only then sets
every spare except the flip-flops ``dont_touch``, because
``global_connect`` skips a ``dont_touch`` cell and the tree builder stops
on a ``dont_touch`` sink. The placement stage and every later stage end
with the spare check of ``scripts/check_spares.tcl``, which holds the
spares to the list that the placement stage wrote: every spare present,
unmoved and fixed, on ``VDD`` and ``VSS``, tied in its own cluster, its
clock traced through the tree to the ``clk`` pad, and nothing else
connected. ``make spare-check`` runs the same check on the final layout.

.. figure:: ../runs/e20/spares.png
   :width: 60%

   Release 2.0's final layout (run e20a) with the spare cells
   highlighted: 30 clusters on the band's grid and one in each channel.

A metal-only fix uses a spare as follows:

#. Clear ``dont_touch`` on each spare that the fix uses.
#. Take the spare's inputs off its tie net and connect them, and its
   output, to the logic of the fix.
#. Route the changed nets on Metal1 to Metal5 and the vias, with every
   cell left in place.

The fix then holds its own list of used spares, and the spare check is
run on the others.

Release 2.1 fix
---------------

Release 2.1 sets the frame-sent flag for a frame that BIST cuts at step
31 or later, and reads ``ID`` 0xC05C. It is made on release 2.0's final
layout with 21 spare gates of four clusters and changes only the Metal1
to Metal4 and Via1 to Via3 masks. ``flow/eco_flag.tcl`` holds the change
as a table of pins and nets, finds every net of release 2.0 through the
register whose Q or D pin it is, and writes the patched netlist, which
``equiv`` proves against the patched RTL before anything is routed.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output, and what it is
   * - ``spare_3_6_nand2_0``
     - ``step_q[0]``, ``step_q[1]``
     - ``fix_step_1_0_low``
   * - ``spare_3_6_nand2_1``
     - ``step_q[2]``, ``step_q[3]``
     - ``fix_step_3_2_low``
   * - ``spare_3_6_nor2_0``
     - ``fix_step_1_0_low``, ``fix_step_3_2_low``
     - ``fix_step_3_0_high``, step bits 3:0 all 1
   * - ``spare_3_6_inv_0``
     - ``fix_step_3_0_high``
     - ``fix_step_3_0_low``, which crosses to cluster 2_6
   * - ``spare_2_6_inv_1``
     - ``fix_step_3_0_low``
     - ``fix_step_3_0_set``
   * - ``spare_2_6_a21oi``
     - ``step_q[4]``, ``fix_step_3_0_set``, ``step_q[5]``
     - ``fix_step_below_close``, ``step_q`` below 31
   * - ``spare_2_6_nor2_1``
     - ``closing_q``, ``fix_step_below_close``
     - ``fix_close_reached``
   * - ``spare_2_6_mux2``
     - A0 the old D net of ``frame_sent``, A1 ``fix_close_reached``, S the
       D net of ``closing_q``
     - ``fix_frame_sent_next``, to ``frame_sent``/D
   * - ``spare_1_5_nor2_0``, ``spare_1_5_nor2_1``
     - ``reg_address[1:0]``, ``reg_address[3:2]``
     - ``fix_address_1_0_zero``, ``fix_address_3_2_zero``
   * - ``spare_1_5_nand2_0``
     - ``fix_address_1_0_zero``, ``fix_address_3_2_zero``
     - ``fix_address_low_set``, an address bit of 3:0 set
   * - ``spare_1_6_inv_0``
     - ``reg_read``
     - ``fix_read_low``
   * - ``spare_1_6_nor2_0``, ``spare_1_6_nor2_1``
     - ``reg_address[5:4]``; ``reg_address[6]``, ``fix_read_low``
     - ``fix_address_5_4_zero``, ``fix_address_6_zero_read``
   * - ``spare_1_6_nand2_1``
     - ``fix_address_5_4_zero``, ``fix_address_6_zero_read``
     - ``fix_address_high_set``, an address bit of 6:4 set or no read
   * - ``spare_2_6_o21ai``, ``spare_2_6_inv_0``
     - ``fix_address_low_set``, ``fix_address_high_set``, the old D net of
       ``reg_read_data[0]``
     - ``fix_read_data_0``, to ``reg_read_data[0]``/D
   * - ``spare_1_6_o21ai``, ``spare_1_6_inv_1``
     - the same, with ``reg_read_data[1]``
     - ``fix_read_data_1``, to ``reg_read_data[1]``/D
   * - ``spare_1_5_inv_0``, ``spare_1_5_o21ai``
     - the same, with ``reg_read_data[2]`` inverted
     - ``fix_read_data_2``, to ``reg_read_data[2]``/D

``step_q``, ``closing_q`` and ``frame_sent`` are registers of
``u_core.u_result``, ``reg_address`` and ``reg_read`` of ``u_core.u_spi``
and ``reg_read_data`` of ``u_core.u_regs``. The cut condition is the
next state of ``closing_q`` while ``closing_q`` is low, so no branch of
the chip-wide ``bist_active`` net is needed. Two gates were left out
because another net's Metal2 wire covers their output:
``spare_2_6_nand2_1`` and ``spare_1_6_nand2_0``. The long net from
cluster 3_6 to cluster 2_6 ends on an inverter, whose input gate is
twice a NAND2's, to keep the net within the antenna rule without a diode.

The fix touches 52 nets. The 16 nets of release 2.0 that only gain a
load keep their wires and get a branch to the spare. The 11 tie nets and
4 old next-state nets that lose a pin lose their wires and are routed
again, and the 21 new nets are routed whole. Before it edits, the stage
lists every touched net with its layers in release 2.0's database and
stops on a net that it would route again with a shape on Metal5 or Via4.

``flow/eco_flag_route.py`` routes in a scratch session read from the
patched DEF, as the router moves neighbours and clock trunks otherwise.
Every other routed net becomes a special net with its shapes as special
wires, which the router keeps. A net that gains a load keeps only its new
loads and takes its own release 2.0 wires on Metal2 to Metal4 as one
port, so the router joins the new load to the nearest point of the old
wires. The nets route on Metal2 to Metal4, pins stay on Metal1, and the
router's wires are written back into the patched database, after the old
wires for a branch. Metal fill on Metal2 to Metal4 within 0.5 um of a new
shape is taken out, the distance that the fill rules keep from other
metal. The stage then checks the spares against the plan and the table,
lists the touched nets' layers again, and times every path through a used
spare or a net that gained a load in each mode at both corners, with
parasitics extracted as in the finishing stage.

.. figure:: ../runs/release-2.1-fix.png
   :width: 100%

   Release 2.1's final layout around the fix (run x21b, ``make
   picture-eco``): the used spares of clusters 1_6 (top left), 1_5
   (bottom left), 2_6 (middle) and 3_6 (right) are marked in green, the
   new and rerouted nets are yellow, and the nets that gained a branch
   are red, with their release 2.0 wires.

Release 2.2 fix
---------------

Release 2.2 makes BIST close the sweep in progress and number every
accepted start, and is made on release 2.1's final layout with five more
spare gates of two clusters, again on the Metal1 to Metal4 and Via1 to
Via3 masks alone. ``flow/eco_bist.tcl`` holds its table and shares the
steps of release 2.1's stage (``flow/eco_spares.tcl``), routing and
timing. The stage starts only from a release 2.1 whose patched and final
DEFs and netlist equal the sums of its release call.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output, and what it is
   * - ``spare_1_4_inv_0``
     - ``bist_active``, from the branch of its buffer tree with a pin
       nearest to the cluster among those below the fanout limit of 8
     - ``fix_bist_idle``
   * - ``spare_1_4_inv_1``
     - the same branch
     - none, its gate only adds to the first inverter's against the
       branch's antenna ratio
   * - ``spare_1_4_mux2``
     - A0 its tie-low net, A1 the old D net of the resampler's
       open-sweep register, S ``fix_bist_idle``
     - ``fix_open_next``, to the open-sweep register's D
   * - ``spare_2_3_inv_0``, ``spare_2_3_inv_1``
     - ``fill_begin``
     - the two nets that carry the sequence counter's enable, in place of
       the two repair buffers that drove them

The open-sweep register is ``u_core.u_resampler.open_q`` in the RTL and
``sweep_active`` in the netlist, since it drives the port of that name.
The nearest branch of the ``bist_active`` tree already drives 8 loads,
so the stage takes the nearest one that can take another, ``net6901``,
whose nearest pin lies 335 um from the cluster. The new wire runs on
Metal4 for much of that length, and the net's driver joins Metal4 only
through Metal5, so one inverter's gate would see an antenna ratio of
about 222 against the rule's 200. The second inverter's gate halves it.
The stage stops on any touched net that ends over the fanout limit.
In the netlist the counter's enable is one NAND of ``fill_begin`` and
``bist_active`` low, whose output also feeds the next state of the buffer
control's ``sweep_open_q``, which keeps its BIST term. The enable reaches
the counter through two buffers of the repair step. Their outputs are
left open, and the spare inverters drive the buffers' nets from
``fill_begin``, so the NAND's net keeps its wires. The stage checks that
both buffers sit on that net, and that it feeds ``sweep_open_q``, before
it changes anything.

One net whose pins do not change is routed again with the fix: the
two-pin net into pin B1 of ``_79605_``, a load of the first enable net.
Its held via beside pin A2 of the same cell left the router no access to
that pin, and the first route stopped at one Metal2 spacing violation
there. The table lists it as a neighbour (``fix_reroute``), and the
stage holds it to the same layer check as the other nets that it routes
again.

.. figure:: ../runs/release-2.2-fix.png
   :width: 100%

   Release 2.2's final layout around the fix (run x22, ``make
   picture-eco22``): the used spares of clusters 1_4 (top left, beside
   the resampler) and 2_3 (bottom right, beside the buffer control) are
   marked in green, the new and rerouted nets are yellow, and the nets
   that gained a branch, ``bist_active`` and ``fill_begin``, are red with
   their release 2.1 wires. The dark rectangle is the window macro.

Tree, routing and ECO
---------------------

The later stages each read the previous database and write their own:

.. list-table::
   :header-rows: 1

   * - target
     - database
     - what the stage does
   * - ``make cts``
     - ``8_cts.odb``
     - builds the ``clk`` trunk and trees, the ``adc_clk`` spine, hangs
       each macro clock on its read registers' branch, splits tree nets
       over the fanout limit of 8, turns every tree ``buf_8`` whose loads
       see more than 130 ps at the slow corner estimate into a ``buf_16``,
       and repairs setup and hold
   * - ``make test_hold``
     - ``8_test_hold.odb``
     - repairs scan shift hold with the ``shift`` constraints, and the
       ``scan_en`` setup of the ``capture`` constraints
   * - ``make route``
     - ``9_route.odb``
     - routes globally, repairs on the global routes, repairs antennas,
       routes in detail and repairs antennas again on the detailed routes
   * - ``make finish``
     - ``10_finish.odb``
     - places fill cells and metal fill and extracts parasitics
   * - ``make eco_1``
     - ``11_eco.odb``
     - repairs the last setup, hold, slew and capacitance misses on the
       extracted parasitics, routes the changed nets, repairs antennas on
       every net, fills again and extracts
   * - ``make eco_2``
     - ``12_eco.odb``
     - repeats the round on the first round's extraction, because the
       first round's new nets had no extracted wires when it repaired
   * - ``make eco_3``
     - ``13_eco.odb``
     - sizes cells on the paths within 0.1 ns of missing setup, then
       upsizes, or buffers at the pin, each driver whose net is within 30%
       of its slew or capacitance limit on the second round's extraction
   * - ``make eco_4``
     - ``14_eco.odb``
     - repairs setup with buffers allowed and 0.1 ns of margin, then sizes
       and repairs slew and capacitance as in ``eco_3``, on the third
       round's extraction
   * - ``make eco_5``
     - ``15_eco.odb``
     - repeats ``eco_4`` on its extraction
   * - ``make eco``
     - ``final.odb``
     - gives each fast-corner endpoint under 0.03 ns of hold delay cells
       at its pin, swaps each cell whose input the router's check still
       finds over the kit's antenna rule for a twin with a larger input
       gate, and routes the changed nets again
   * - ``make gds``
     - ``final.gds``
     - streams the layout with the kit's seal ring and Activ, GatPoly and
       metal fill

Every stage from the floorplan on estimates wires at the sign-off corners:
the platform's capacitance per unit length is scaled by 1.12 at the slow
corner and by 0.88 at the fast one, as sign-off scales its extraction. The
flow's own constraints create the result port's launch clock on its
multiplexer, so that ``clk`` never reaches those registers in the flow.
Their scan paths are therefore first timed in the ``make test_hold`` stage.

The timing rounds repair slew and capacitance with ``repair_design``,
which in an ECO session has no estimate for the wires that its new buffers
will drive. On r09 it left 39 slew and 12 capacitance misses behind, all
on its own buffers of the second round and on two SRAM outputs. The third
round works on the extracted nets alone, so it does not make new ones.
Its own detailed routing and antenna repair still reroute some nets that
it did not touch. On r11's layout one such net grew by a quarter and went
over its limit, so the round takes every net within 30% of its limit.
Its routing then moved a few more (three read registers' outputs, after a
neighbour in their scan chain was upsized), and a path that it had sized
to +0.085 ns came out at -0.150 ns once routed, because its ``xnor2_1``
drives a long net and has no stronger twin. Two more rounds therefore
repair setup with buffers as well as slew and capacitance, each on the
extraction of the round before.

Only the first two rounds repaired hold, and the sizing rounds after them
can take it away. On e15 the slew and capacitance round took one SRAM
address path from +0.07 ns to -0.012 ns at the fast corner, and sign-off
failed on it (run record e15). The last round therefore starts with a
hold repair (``flow/eco_hold.tcl``): each fast-corner endpoint under
0.03 ns gets up to four delay cells at its pin, each read on the
extracted parasitics, unless the pin has less than 0.5 ns of setup at the
slow corner. ``repair_timing -hold`` can't do this in an ECO session: on
e15's database it tried a move, took it back, and then read the path at
+0.053 ns with no cell changed, since the nets that it had touched had
lost their extracted parasitics.

OpenROAD's antenna check takes the kit's cumulative ratio of 200 for
every metal from the technology LEF, but it leaves out the metal inside
an SRAM behind each pin, which the SRAM's LEF gives as
``ANTENNAPARTIALMETALAREA``. At a BIST address input that metal adds up
to 71 to the ratio. On e13's final layout the check read 191.7 at an
``A_ADDR`` input and 156.6 at an ``A_BIST_ADDR`` input, each on a long
Metal2 or Metal3 run that joins its driver only on a higher metal, where
the stricter deck below read 237.3 and 225.9. The ``-ratio_margin``
option of ``repair_antennas`` scales only the partial ratios, which the
kit leaves unset, so it changes nothing in this kit. The flow therefore
cuts every metal's cumulative ratio to 60% of the kit's (120) for the
length of each antenna repair (``flow/antenna.tcl``): on the global
routes and then the detailed routes of the routing stage, and on every
net at the end of each ECO round. The kit's ratio is put back before a
database is written. An SRAM input then stays under about 191 once its
own metal is counted. On e13's final database the tightened check found
247 nets, and one repair put 679 diodes on them (a trial on that
database, not a flow run).

A diode helps only where it joins the gate's net on the metal that breaks
the rule. Where no site beside the gate is free, the repair places its
diode some way off, the router joins it on a higher metal, and every
round adds one more. On e14 one ``buf_1`` input (``fanout6750/A``) kept
a Metal2 ratio of 254 through every repair round from routing to
``eco_5``, and had 15 diodes on its net, all joined on Metal3. The last round (``flow/eco_6.tcl``)
therefore reads the router's check at the kit's rule and swaps each such
cell for the smallest twin of its family whose input gate brings the
ratio to 80% of the rule (``buf_1`` to ``buf_4`` there). A macro pin or
a cell without such a twin is reported and left, and sign-off's antenna
check then fails on it. The round stops (``FLW-0045``) unless the nets
that it reads from the report match the count that ``check_antennas``
returns, so that a reworded report can't leave it with nothing to do;
``make bad-inputs`` shows that stop on e14's report with each
``(VIOLATED)`` reworded.

The kit's antenna deck counts a driver's diffusion as protection on every
metal, even where only a higher metal joins it to the gate. A stricter
copy of the deck gives that credit only from the layer on which it is
joined (``make antenna-strict``), which is how OpenROAD's check counts
it. On e14, the rebuild from an empty build folder, the stricter deck
found one gate over 200 after ``eco_5`` (the ``fanout6750`` input, 254.7)
and none on the final GDS (run record e14). Every SRAM input was under
200 in both runs.

The back end runs at 7 threads (``BACKEND_THREADS`` in
``flow/backend.mk``), because detailed routing and repair repeat exactly
only at one thread count, and two builds at 7 threads fit the 15 cores
side by side. Releases 1.1 and 1.2 were built at 10. Even so, a rebuild
does not always repeat. The
rebuild e13 matched r12 through placement, but its tree stage, which ran
while another run's sign-off kept 12 jobs busy on the machine, placed one
repeater 37 um apart and added one cell (run record r13). ``make
pictures`` draws the routed layout and a congestion map of the final
placement into ``build/coswig``.

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on the placed DEF. It
measures utilization, and checks the macro keep-outs, the side of every
port against the Ports section of the *Coswig-DSP interface*, the macro
orientations, the scan chains' number, balance and order, and the signal
layers in ``flow/config.mk``. It then runs the spare check on the placed
database (``make spare-check``) and the same check on two bad inputs made
from it, a spare with its ``VDD`` pin off the net and a cluster moved onto
the trunk line, on each of which the check must fail
(``make spare-bad-inputs``). The stage scripts themselves stop on an
unconstrained endpoint, a constraint that names nothing, an illegal
macro, an unconnected supply pin and a spare that left the plan.

``make utilization`` runs the same script on the final DEF, where the
utilization must lie within one point of the 53% that froze the width
(52% to 54%). ``make signoff`` runs it after the sign-off command, with
five more checks of the final netlist and layout. ``make bad-inputs`` runs
each of them on an input that it must reject.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``make scan-sim``
     - shifts walking-one, walking-zero and random patterns through the
       four chains at 20 MHz (Verilator) and compares every bit at
       ``scan_out``, then shifts 22 loads that put bit k of each flop's
       index, and its inverse, into every flop, and reads each flop of
       the chain file by its instance name in the netlist; each flop must
       read back its own index
     - one flop moved to another chain; two flops of chain 1 swapped
       (indices 100 and 700), which leaves the lengths and the bits at
       ``scan_out`` unchanged
   * - ``make xcheck``
     - four-state simulation (Icarus) in which no output may be unknown
       after reset
     - no reset
   * - ``make em``
     - supply current density against the technology LEF
     - ten times the measured currents
   * - ``make utilization``
     - utilization of the final DEF
     - one row lengthened by the core's width
   * - ``make signal-layers``
     - every wire, via, special wire and port pin of each signal and
       clock net in ``final.odb`` lies on Metal1 to Metal5, except on the
       link from an I/O cell's pad pin to its own bond pad; it prints each
       link and fails unless their number equals the signal pads in
       ``flow/pinout.tcl`` (53)
     - the final database with a 20 um TopMetal1 segment on one core net,
       written by ``tests/cases/top_metal_segment.tcl``
   * - ``make antenna-strict``
     - the kit's antenna deck on ``final.gds``, edited when it runs so
       that a diffusion protects a gate only on the layers made after it
       is joined, and without the diode flag, so that every gate is held
       to Ant.b's cumulative ratio of 200; it lists each gate shape with
       its largest ratio and fails on any
     - a 0.13 x 0.5 um gate with a 5 x 5 um Metal2 plate, whose diode
       joins it only through Metal3 (ratio 386), written by
       ``tests/cases/antenna_late_diode.py``; the kit's own deck passes it

``make signal-layers`` stands in for the sign-off command's ``routing``
check at its ``top_layer`` item. That item counts port pins, and the
chip's signal ports are its bond pads, which the kit's I/O cells join on
TopMetal2, so it fails on every bonded signal port whatever the routing.
On r09 the own check allowed 53 links, each a TopMetal2 port pin on its
bond pad, and found no other shape above Metal5.

On r09's final layout, at three threads, ``make scan-sim`` took 184 s, of
which the Verilator build took 178 s and the shift 6 s, and
``make signal-layers`` took 16 to 26 s on one thread. The model's C++ is
compiled at ``-Og``, because Verilator's default ``-Os`` took the build to
433 s. ``make bad-inputs`` took about 11 minutes, most of it in the two
scan builds (202 s and 209 s) and the current check (215 s).

Both new checks have known limits. The order check relies on each chain
starting with its falling-edge flops, as the scan stage writes them, and
samples every flop after a falling edge. The layer check places a wire
patch at its wire point, since the Tcl interface can't read a patch's
offsets.
