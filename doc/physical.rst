Physical design
===============

Chimaera-ECC is hardened as one flat block in IHP SG13G2 with OpenROAD-flow-scripts. The fourteen
RM_IHPSG13_2P_256x32_c2_bm_bist macros stand in two columns along the west and east edges, and the
standard cells fill a central region between them and a strip along the north edge. The flow's stock
steps are steered by the project's own Tcl hooks in ``flow/``, which find the macros, pins and supply
nets by query, so the same scripts serve any outline and either LANES setting.

Floorplan
---------

Macro columns
~~~~~~~~~~~~~

Each macro is 702.83 um wide and 136.97 um tall. All of its signal pins lie on one long edge
(the south edge in R0, on Metal2), and Metal1 to Metal4 are blocked over it. The macros are paired
across pin channels, so that the two macros of a pair face each other and share one channel for
their DOUT flops, bank muxes and write registers. Slots are counted from the south. Odd slots are
placed MX and face north, even slots are placed R0 and face south.

.. list-table:: Macro slots
   :header-rows: 1

   * - Slot
     - West column
     - East column
     - Facing
   * - 1, 2
     - ``u_hd_pair0``: hd0 and hd1 macro 0
     - ``u_hd_pair2``: hd0 and hd1 macro 2
     - 1 north, 2 south
   * - 3, 4
     - ``u_hd_pair1``: hd0 and hd1 macro 1
     - ``u_hd_pair3``: hd0 and hd1 macro 3
     - 3 north, 4 south
   * - 5, 6
     - ``u_pin_pair0``: pin macros 0 and 1
     - ``u_pin_pair1``: pin macros 2 and 3
     - 5 north, 6 south
   * - 7
     - ``u_egress``: payload macro 0
     - ``u_egress``: payload macro 1
     - north, into the north strip

The pin channels are 120 um between the two pin edges for slots 1 and 2 and 110 um for slots 3
and 4 and slots 5 and 6: a 20 um halo on each side and 80 or 70 um of rows for the pair's logic.
Macros that stand back to back are 20 um apart, which is exactly their two 10 um halos. The height
of one column is therefore

   7 x 136.97 + 120 + 2 x 110 + 3 x 20 = 1,358.79 um.

The channels were first planned at 90 um, which global routing could not serve (see `Channel
mouths`_).

Both columns stand 60 um from their side of the core: a 50 um margin of rows plus the 10 um halo.
The west margin holds the channel port registers and skid buffer beside the middle west channel.
Both margins also carry the wires that run north to south outside the central region, because
nothing can cross a macro column in that direction: Metal2 to Metal4 are blocked over the macros and
Metal5 runs east to west. Both columns are flush with the south edge.

Halos
~~~~~

Every macro is surrounded by a hard placement blockage, 20 um wide on its pin edge and 10 um on the
other three, clipped to the core. No standard cell may be placed under a blockage. The 20 um on the
pin edge leaves room for the 372 signal pins to fan out before the first row.

Channel mouths
~~~~~~~~~~~~~~

Every wire between a pair's channel and the central region leaves through the channel's inner end,
where only the height of the channel carries it east to west: Metal2 to Metal4 are blocked over the
macros on either side. About 250 to 310 nets cross each mouth (the read and write words of both
macros, the load and unload words, addresses, controls and the pattern code of the pair's memory
test, and whatever of the pair's own logic the placer puts outside the channel). After the router's
reserve, Metal3 and Metal5 give about 290 horizontal tracks across a 90 um channel, 354 across
110 um and 386 across 120 um. At 90 um the global route overflowed at every mouth and detoured over
the macros' inner ends, which have no capacity below Metal5. The southern channels, of hd pairs 0
and 2, carry the most and still overflowed at 110 um, so they are 120 um. Taking 120 um for all
three left the north strip 122 um tall and crowded its west end above payload macro 0.

A soft placement blockage covers each mouth, from 60 um inside the channel to 40 um into the central
region beyond the halo, so that the tracks there serve the crossing wires and not the pins of
cells. The global placer keeps the area free, and the legalizer may still put a repair buffer
there. The rest of each channel's rows carries a partial blockage that caps them at 85% of the
placement density. That holds the pair's own logic and little else. The partial blockage is marked
soft as well, because the detailed placer takes a partial blockage that is not soft for a hard one
and cannot legalize the pair's cells under it.

Outline
~~~~~~~

The outline follows from the standard-cell area after placement, which must fill 52% of the core
area that macros and halos leave free. The macros and their halos block 1.675 mm2 of any outline
that holds the two columns. With LANES = 64 the placed standard-cell area is about 0.96 mm2
(synthesis, removal of the mapping buffers, scan replacement, tie cells and the buffers that
placement inserts), so the free area must be 0.96 / 0.52 = 1.85 mm2 and the core 3.52 mm2.

The outline was sized when the columns were 1,288.79 um tall, with 90 um channels. A core of that
height would have needed an aspect ratio near 1.8, over the limit of 1.6, so the core was made
1,500.66 um tall and the width took the rest. The wider channels have since taken 70 um of the
north strip, which keeps 142 um, including the payload macros' 20 um halo. The outline is fixed at
RTL freeze. Until then it stays put while the placed area is within 3 points of 52%.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,342.40 x 1,500.66 um (4,880 sites x 397 rows), aspect 1.56
   * - Die
     - 2,361.60 x 1,523.34 um
   * - Core origin
     - (9.60, 11.34) um, on the site and track grids
   * - Central region
     - 797 um between the columns' halos
   * - North strip
     - 142 um above the payload macros, including their halo
   * - Free of macros and halos
     - 1.840 mm2, which 0.96 mm2 of cells fill to 52%

Rows are 3.78 um tall and sites 0.48 um wide. The core origin is a multiple of both, so the cell
pins land on the Metal1 to Metal5 tracks, which ``flow/tracks.tcl`` lays at 0.48 um in x and
0.42 um in y.

Pins
~~~~

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``ch_*``
     - West
     - the middle west channel, between the macros of ``u_hd_pair1``
     - Metal3
   * - ``pl_*``
     - East
     - beside the north strip, above the east payload macro
     - Metal3
   * - All other signal ports
     - North
     - over the central region
     - Metal2
   * - VDD and VSS
     - North and south
     - five taps per rail, see `Power grid`_
     - TopMetal2

The north span leaves the first 50 um beside each column free, where the wires between the channels
and the north strip run, and the rest is divided in three equal parts from west to east: the
register port, then the clocks, resets and test pins, where the clock tree is rooted, then the
status port, beside the egress in the north-east.
``flow/pins.tcl`` derives the spans from the placed macros, and the flow's pin placer orders the pins
within them after a first global placement. Release 1.1's pins were placed that way. From release
1.2 on, the block is a drop-in for release 1.1, so ``flow/pins_fixed.tcl`` places every pin as fixed
where release 1.1 has it, from ``constraints/chimaera_ecc_pins.def``. ``scripts/write_pin_def.tcl``
wrote that file from release 1.1's final database of run r25, with the die, rows, macros and pins.
``flow/pins_fixed.tcl`` stops if the die, the rows, the ports or the supply taps differ from the
file's, and sign-off's frozen table keeps ports, pins, pin order and outline against the same file.

Routing layers
~~~~~~~~~~~~~~

Signals and clocks route on Metal2 to Metal5, and cells use Metal1. Over the macros only Metal5 is
free, and it also carries the memory grid, so signals do not cross the macro columns north to south.
The global router reserves capacity for pin access and detailed routing: 60% of Metal2, 35% of
Metal3 and 10% of Metal4 and Metal5 (``flow/route_capacity.tcl``). With 50% of Metal3, the
placement routed without overflow (run r10), but once the clock tree was built the horizontal
tracks through the channel mouths were the scarcest, and two overflows were left after 90
iterations. With 40% the built tree of run r12 routed without overflow. The repair on the clock
tree stage's own global route (see `Routing`_) adds buffers near the mouths, and with 40% of Metal3
and 15% of Metal4 and Metal5 the global route of run r17 kept about 100 gcells one track over at
the west mouths of the east column's pin channels after 100 iterations. With every reserve 5 points
lower, the global-route stage of r17 routed without overflow in 7.8 minutes.

The placer reads the same adjustments for its congestion estimate, and they are stored in the
database from the floorplan on. With the router's reserve it took a third of the core to be over
capacity, inflated the cells by 62% and packed the rest to a density of 0.9, which raised the
overflow it was meant to avoid. The placer therefore sees a flat 30% reserve on every layer, and
the router's reserve is set only where the flow routes globally.

Power grid
----------

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
     - Where
   * - Metal1
     - east to west
     - 0.44 um
     - cell rails
     - every row
   * - Metal5
     - east to west
     - 4.0 um
     - 25 um
     - over every macro, across its Metal4 supply pins
   * - TopMetal1
     - north to south
     - 8 um
     - 24 um
     - whole core, 97 pairs centred 9.2 um from the east and west core edges
   * - TopMetal2
     - east to west
     - 20 um
     - 60 um
     - whole core, at least 40 um clear of the north and south core edges

The macros' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are Metal4 stripes across the full
macro height, ``VDD!`` on the pin side and ``VDDARRAY!`` on the far side. The Metal5 straps at 25 um
pitch cross each region of each rail at least once in either orientation, and join TopMetal1 above.
``VDD!`` and ``VDDARRAY!`` both connect to VDD.

The stacks from the cell rails to TopMetal1 are limited to two cuts in width. Each stack blocks
Metal2 to Metal4 for about 0.8 um under every TopMetal1 strap, against 8 um for a stack across the
full strap. With a strap of either net every 12 um, about 7% of the vertical tracks are blocked.

Strap size
~~~~~~~~~~

The static drop may use 2% of 1.2 V, 24 mV on each rail, at 1.25 times the functional peak. On
the r10 placement the peak is 490 mW at the typical corner with every lane switching in every
cycle, so the grid carries 1.25 x 490 mW / 1.2 V = 510 mA on each rail, about 100 mA through each
of the five taps. Use ``scripts/check_ir.tcl`` to measure the drop on a placed database.

Two kinds of drop set the strap sizes. The mesh of the two top layers spreads the current of each
tap, and it is eased by wider straps and wider taps. The cell rails lose most near their ends
beside the macro columns and the core edges, where a rail is fed by one stack only and the cells in
the narrow strips draw a lot. The TopMetal1 straps are therefore close together, 12 um from one net
to the other, and ``flow/pdn.tcl`` lays as many whole VDD and VSS pairs as the core width holds,
centred on the core. A pair spans 24 um less the 4 um gap after its last strap, so the 2,342.40 um
core holds 97 pairs over 97 x 24 - 4 = 2,324 um, and the outermost straps stand
(2,342.40 - 2,324) / 2 = 9.2 um from each core edge, VDD in the west and VSS in the east. Both ends
of every rail therefore have a stack of each net within one pitch.

The grid of run r16 still ran its pattern from the west core edge and added a VSS and VDD pair at
the east core edge. The VDD stacks of the east margin were then 50.4 um apart instead of 24 um, and
the edge pair ended 4 um short of the core edge, where it caused all TopVia1 markers and three of
the four Metal5 markers of r16's DRC (DR-12 in the Chimaera-ECC design review). The centred grid
has no edge pair.

The widths are bound by the kit's global density limit of 70% on TopMetal1 and TopMetal2 (TM1.d,
TM2.d). Both layers are drawn at two thirds of their pitch, which gives 64% of the die on TopMetal1
and 61% on TopMetal2. TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (TM2.bR), so the TopMetal2 straps are 20 um wide with 10 um gaps. TopMetal1
has no such rule, and its 4 um gaps keep well above the 1.64 um minimum (TM1.b). Every strap stays
under 30 um wide, so none needs slits. The taps are wider and carry slits (see Taps_).

.. list-table:: Worst static drop on the r10 placement (``r10_3_place.odb``, placement parasitics)
   :header-rows: 1

   * - Grid
     - Scenario
     - Power x 1.25
     - VDD
     - VSS
   * - 10 um straps at 60 um pitch, single taps
     - functional
     - 612 mW
     - 63.1 mV
     - 54.9 mV
   * - 10 um straps at 60 um pitch, single taps
     - shift
     - 131 mW
     - 15.5 mV
     - 12.9 mV
   * - 8 um TopMetal1 at 24 um pitch with the east edge pair, five-strap taps
     - functional
     - 612 mW
     - 16.5 mV
     - 19.2 mV
   * - 8 um TopMetal1 at 24 um pitch with the east edge pair, five-strap taps
     - shift
     - 131 mW
     - 4.5 mV
     - 5.3 mV

Wider straps alone do not reach the limit. With 20 um TopMetal1 and TopMetal2 straps at 60 um pitch
and three-strap taps the functional drop on r10 is still 40 mV on VDD, all of it in one cell row at the
east core edge beyond the last VDD stack.

Every figure in this section was measured with the layer resistances that the platform's
``setRC.tcl`` leaves in the database, which put vias at a tenth of the kit's and Metal1 to Metal3 at
up to ten times. The check now sets the kit's values from its technology LEF. With them the grid
below gives 14.10 mV on VDD and 15.00 mV on VSS at 1.25 times the functional peak, and 4.01 and
4.09 mV for shift, on the final layout of run r40, within the 24 mV limit.

The r10 figures were measured with the first form of ``scripts/check_ir.tcl``. Its grid analysis
added the power that it computed itself to the power set on each instance, and so carried 2.25
times the peak where it stated 1.25 times. On run r16 that form gave 35.04 mV on VDD against 19.50
mV from the corrected check, and the r10 figures have not been measured again. The corrected check
gives the drop below on the final layout of r16, whose grid still has the east edge pair. The
centred grid has not been measured yet.

.. list-table:: Worst static drop on the r16 final layout, corrected check
   :header-rows: 1

   * - Scenario
     - Power x 1.25
     - VDD
     - VSS
   * - functional
     - 734.3 mW
     - 19.50 mV
     - 10.90 mV
   * - shift
     - 154.6 mW
     - 3.66 mV
     - 2.98 mV

Taps
~~~~

The block's supply pins are ten TopMetal2 taps and nothing else. Each tap is a bar that runs from
the die edge 30 um into the core across the ends of five TopMetal1 straps of its net, about 104 um
along the edge, and it is joined to each of the five by an array of TopVia2 cuts. It crosses the
straps of the other net without a via. The taps lie near the fifths of the core width, centred on
the nearest strap of their net.

.. list-table:: Taps from west to east
   :header-rows: 1

   * - Edge
     - Order
   * - North
     - VDD, VSS, VDD, VSS, VDD
   * - South
     - VSS, VDD, VSS, VDD, VSS

The outermost TopMetal2 straps lie at least 40 um from the north and south core edges, so each tap
keeps at least 10 um from the nearest strap. ``flow/supply_pins.tcl`` stops with an error if a tap
comes closer than 5 um to any TopMetal2 shape it runs beside for more than 50 um.

A tap is 104 x 41.34 um, and the kit asks for slits in TopMetal2 wider than 30 um (Slt.c). The
database holds no slit layer, so ``flow/tap_slits.py`` draws them on TopMetal2 slit (134/24) into the
top cell of each GDS that the flow writes, after streaming. Each tap gets four columns of two slits,
3 um wide and 17.67 um long, one column over each TopMetal1 strap of the other net, where the tap
has no via. A column lies 6.5 um from the straps of the tap's net, and the two slits of a column
leave a 3 um bridge between them and 1.5 um of metal to the tap's edges. The metal between two columns is then
at most 21 um wide, and the slits take 9.9% of the tap (Slt.i asks for 6%). The slits run along the
current's path from the die edge to the via arrays, and the grid analysis of
``scripts/check_ir.tcl`` reads the database, which has no slits.

The main deck at sign-off does not hold Slt.c, and sign-off leaves the kit's extra rules out of a
release of this size. ``scripts/drc_windows.py`` (own check ``drc_windows``) therefore cuts every
TopMetal2 plate wider than 30 um, the die's centre and south-west corner and the middle of the
first macro's pin edge out of the final GDS, each with a 10 um margin, and runs the kit's main deck
and ``sg13g2_maximal.drc`` on each. It fails on any marker inside a window outside the macro, and
on a run that does not finish. The kit's density deck is not run: sign-off runs it only when its
configuration asks ([decks] density), this one does not, and a window is too small to judge it.

Clock plan
----------

.. list-table:: Clocks by mode
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Clocks
   * - ``func``
     - 0, 0
     - ``core_clk`` 7.0 ns, ``reg_clk`` 20 ns
   * - ``shift``
     - 1, 1
     - ``scan_clk`` 10 ns, ``shift_clk0`` to ``shift_clk3`` 20 ns rising at 0, 5, 10 and 15 ns,
       ``core_clk`` 7.0 ns for the macros only
   * - ``capture``
     - 1, 0
     - ``core_clk`` 7.0 ns, ``reg_clk`` 20 ns, through the same gates and OR gates as in ``func``
   * - ``bist``
     - 0, 0
     - as ``func``

The shift clocks are generated clocks of ``scan_clk`` declared on the outputs of the shift gates in
``u_scan_clock``, one gate after each divider flop, because the tree builder must not see a register
output as a clock root. Phase 3 drives two gates, one for the core group 3 clock and one for the
register port, and is declared on both. Outside shift mode ``scan_clk`` is declared at 7.0 ns so that
the divider flops, held in reset by ``scan_en``, are clocked.

The clock tree clocks the macro clock pins about 1 ns ahead of the registers' mean arrival at the
slow corner, which covers the macros' input hold without delay cells and gives the read path the
same margin. The tree builder leaves at most 8 sinks on a leaf buffer, the kit's fanout limit, and
puts a buffer every 200 um along the trunks. At 100 um the trunks across the 2.3 mm core took four
buffers a level, and the registers' mean insertion delay at the slow corner was 4.8 ns against
3.8 ns at 200 um. The tree's wires keep the default width and spacing, because the global route of
a tree with doubled spacing on its upper levels did not converge (two overflows left at the east
column's middle channel after three rounds of 30 iterations).

Clock tree of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps release 1.1's function, outline and pins and rebuilds the clock tree. The run
record "Clock network breakdown of release 1.1, run r25" measured release 1.1's tree from its final
database with sign-off's parasitics and workload. The clock network took 64.8 mW of 127.0 mW, and
``core_clk`` reached the registers 5.010 ns after the clock pin at slow (4.452 to 6.057 ns). The
plan below takes each part of that power and delay, names its cause and the change, and gives the
gain expected before the first run. The trial trees named t1 to t5 are the tree builder alone,
without the flow's later steps, on the placement of commit 9dfb8d5 (run r26), measured at slow with
the flow's estimated parasitics and a default activity. They compare settings, and their absolute
figures are not sign-off's.

.. list-table:: Clock power of release 1.1 by part, and the plan (run r25, typical corner, mW)
   :header-rows: 1
   :widths: 18 8 32 30 12

   * - Part
     - Power
     - Cause
     - Change
     - Expected
   * - Leaf buffers (1,198)
     - 25.0
     - The tree builder was given no buffer list and took ``sg13g2_buf_16``, its strongest buffer,
       for every level. A leaf drives 5.95 sinks through 15 fF of wire and 21 fF of pins, which a
       fifth of that drive serves.
     - ``sg13g2_buf_4`` as the leaf buffer, a list of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` for the
       tree, ``sg13g2_buf_16`` at the root.
     - about 7 (t1: the tree's power at slow fell by 26% with this alone)
   * - Group trees (329)
     - 15.4
     - Four trees, one a scan group, each span the core from its mux. A buffer every 200 um gave
       6.9 buffers a path. Half the power is wire switching.
     - A buffer every 600 um. A ``sg13g2_buf_16`` driving 600 um of Metal3 to Metal5 adds about
       10 ps of wire delay, against 100 to 140 ps for the stage it saves.
     - about 11 (t4 used 897 ``sg13g2_buf_16`` against t1's 1,161)
   * - Clock net split (655)
     - 8.4
     - The split buffers every clock net wider than 200 um, tree nets included. Its buffers drive
       1.55 loads on average and only 0.48 sinks, so most of them cut the tree builder's own trunks
       into pieces.
     - Split only nets that drive a clock pin of a register, macro or gate, where the clock slew
       limit applies, and nets over the fanout limit.
     - under 2
   * - Gated trees (188)
     - 3.8
     - As the group trees, below the 36 functional clock gates.
     - As the group trees.
     - about 2.5
   * - Macro clock chains (129)
     - 3.2
     - The macros hang on the ``core_clk`` root and are clocked 1 ns ahead of the registers' mean.
       The chains delay them by 2.51 ns on average because the registers are late.
     - Nothing of their own: they shrink with the registers' insertion delay.
     - about 1.5
   * - Dummy loads (652)
     - 2.9
     - The tree builder loads light leaf nets with dummy cells to even out their delay.
     - No dummy loads (``-dont_use_dummy_load``). The group balance and the repairs see the spread
       that is left.
     - 0
   * - Tree delay buffers (105)
     - 3.0
     - The tree builder pads shallower branches up to the deepest one. The deepest run through a
       functional clock gate, whose own tree starts at a leaf of its group's tree.
     - Every clock gate stands at the centre beside the scan clock unit, so that its tree starts
       where its group's tree starts.
     - about 1
   * - Capture balance, merge buffers, muxes (81)
     - 1.1
     - The muxes select the functional clock on A0 and the gated test clock on A1. The test path
       was 0.78 ns longer, so the capture balance delayed A0 by 7.75 ``sg13g2_buf_16`` on average.
     - No muxes (below). The functional and capture clocks take the same gate and OR gate.
     - 0
   * - Root, group balance, register port, gates
     - 1.9
     - 
     - Balance stages of ``sg13g2_buf_4`` instead of ``sg13g2_buf_16``.
     - about 1.5
   * - Sum
     - 64.8
     -
     -
     - about 27 to 30

The registers' own clock pins take 31.4 mW, in sign-off's sequential group. Only clock gating
lowers that, and release 1.2 keeps the RTL's gates, so it stays.

.. list-table:: Insertion delay of release 1.1 by stage, and the plan (run r25, slow, ns)
   :header-rows: 1
   :widths: 18 8 44 12

   * - Stage
     - Delay
     - Change
     - Expected
   * - Root tree (6 cells)
     - 1.263
     - A buffer every 600 um, and the scan clock unit at the registers' centre, where the group
       trees start
     - 0.9
   * - Tree delay buffers
     - 0.666
     - Fewer levels to pad
     - 0.4
   * - Balancing chains (11 cells)
     - 1.154
     - No capture balance (0.776 ns). Group balance in smaller steps.
     - 0.15
   * - Mux, or clock gate and OR gate
     - 0.380
     - The gate and OR gate take the mux's place. The OR gate is an ``sg13g2_or2_2``, because the
       ``sg13g2_or2_1`` took 0.31 ns into the group tree's root buffer in trial t6.
     - 0.45
   * - Group and gated trees
     - 1.103
     - A buffer every 600 um
     - 0.85
   * - Split buffers (1.96 cells)
     - 0.310
     - Split only the leaf nets
     - 0.05
   * - Leaf and sink wire
     - 0.133
     - ``sg13g2_buf_4`` leaves, slower into the same load
     - 0.2
   * - Mean
     - 5.010
     -
     - about 2.9

Group clocks without muxes
^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.1 each group clock came from a mux that chose between ``core_clk`` on A0 and, in test
mode, the OR of ``core_clk`` through a gate open while ``scan_en`` is low and the group's shift clock
through a gate open while ``scan_en`` is high. The tree builder balanced only A0, and the capture
balance then delayed A0 by 0.78 ns so that capture mode clocked the registers as func mode did. In
release 1.2 the OR gate drives the group clock in every mode. ``test_mode`` moves into the gate
enables: the shift gates open only while ``test_mode`` and ``scan_en`` are both high, and the
functional gates are open otherwise. A group clock is exactly release 1.1's in every mode and at
every input, so the bench and equivalence see no change, and func and capture mode take the same
gate and OR gate. The design review's DR-13 gives the glitch analysis and the tests.

The OR gates are the roots of the group trees, and the tree builder grows a tree from wherever its
root stands. After global placement the flow moves the whole scan clock unit (its gates, OR gates
and divider) to the registers' centre and holds it there while the rest is placed again. It then
moves the 36 functional clock gates there too, so that each gated tree starts beside its group's
root instead of below one of its leaves. Their enables come from their units' logic and cross up to
half the core, which the clock gates' setup checks at the slow corner must allow. The four
groups' paths up to their roots are then short and equally long in both modes, so that the group
balance below the roots equalizes the shift arrivals as well as the functional ones.

Targets
^^^^^^^

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (r25)
     - Target
     - Basis
   * - Clock network power at the sign-off workload
     - 64.8 mW
     - at most 45.0 mW
     - kept: the plan expects 27 to 30 mW, and the margin covers the repairs' buffers and the
       unknown share of the balancing
   * - Total power at the sign-off workload
     - 127.0 mW
     - at most 110 mW
     - kept: the clock network's saving alone takes the total to about 92 mW
   * - Registers' mean insertion delay, slow
     - 5.009 ns
     - at most 3.5 ns
     - kept: the plan expects about 2.9 ns
   * - Registers' spread, slow
     - 1.606 ns
     - at most 1.0 ns
     - kept: the spread scales with the depth of the trees
   * - Capture mean against func mean
     - +0.159 ns
     - within 0.2 ns
     - kept: the same path by construction
   * - Shift groups' means
     - 0.410 ns apart at slow
     - within 50 ps at slow and fast
     - kept
   * - Setup slack, every mode and corner
     - +0.043 ns
     - at least +0.100 ns
     - kept: the repairs stop at zero slack and leave ``sg13g2_buf_1`` fanout buffers on the worst
       paths (run record "Review of release 1.1, run time and weak drivers on run r25"). The timing ECO's sizing round repairs to a
       margin.

Spread counts every ``core_clk`` register. The register port (``reg_clk``) and the macros are
clocked at offsets that the flow sets on purpose and are left out.

Progress against the plan
^^^^^^^^^^^^^^^^^^^^^^^^^

The record "Clock tree of release 1.2, trials and first attempts" holds the runs so far. The buffer
list, the ``sg13g2_buf_4`` leaves, the longer spacing and the missing dummy loads took the tree
builder's own power down by 42% on the flow's estimate (trials t0 and h10). With the muxes gone and
the clock gates at the centre, the registers' mean on the placement estimate is 3.502 ns after the
macro advance and the four groups lie within 25 ps of each other without a balance stage (run r28).
After the whole clock tree stage the flow's estimate gives the clock group 20.0 mW against release
1.1's 40.0 mW at the same point (r25), so the sign-off figure of 64.8 mW should fall by about half,
and the registers' mean is 3.503 ns against 4.794 ns. With the macros on a tree of their own
(attempt 3) the clock group fell to 18.0 mW and the mean to 3.116 ns, and the stage took 28 minutes
against 37 for release 1.1, but setup (-0.020 ns) and hold (-0.166 ns) were not met on the global
route.
The spacing of 600 um did not lower the mean as much as planned, because the nets that join a
tree's last branch to its leaf buffers are long and the tree builder pads the registers up to the
macros' branches. Two points are open before a routed layout:

- The macros. With the advance, on the placement estimate the macros were 0.69 to 1.05 ns ahead of
  the registers, but on the global route the hold repair found 1,127 failing endpoints, most at macro
  inputs, against 540 in release 1.1, because the advance moved late macro clock pins to nets up to
  a column's height away. The macros' own tree of attempt 3 keeps them together, but its column
  nets still spread them over 0.74 ns on the global route. A repeater between every two macros of a
  column, or a column buffer for each half, would shorten those nets.
- The spread. The registers' earliest and latest arrivals after the stage lie 1.2 ns apart
  (attempt 2), against a target of 1.0 ns, and the group balance's ``sg13g2_buf_4`` stages overshoot
  by up to 49 ps (attempt 3), against 50 ps allowed between the shift groups.
- The hold repair at the global route, which took about 2.5 minutes every 10 iterations in both
  attempts, so the clock tree stage runs far longer than release 1.1's 37 minutes.

Run r29 is the first routed layout of release 1.2, by one ``make signoff`` of attempt 3's flow with
the timing ECO's shift balance (record "Release 1.2 routed, shift balance and first sign-off"). The
clock tree stage took 31 minutes and detailed route 47 at 8 threads, with no overflow and no router
violation. Extracted, the routed layout started the timing ECO at -5.715 ns of setup with 169 slew
misses, against -2.730 ns and 90 in release 1.1 (r25). The worst path ran from
``u_hd_pair1.decode_bank`` to ``u_hd_pair1.u_hd1_ram`` B_DIN[2], whose pin had a slew of 3.5 ns. The ECO's first round ended at -0.084 ns and its later rounds at +0.060 ns of
setup and +0.034 ns of hold at fast on their own extraction, in 2 h 6 min, 28 minutes of them in
three antenna rounds. Sign-off then met the clock targets: clock network power 30.6 mW, total
power 92.3 mW, the registers' mean 3.231 ns at slow and 1.388 ns at fast, capture equal to func, and
cell area 1,116,371 um2. It failed on the shift mode (the register port's branch and the macro
crossings, see `ECO on the routed layout`_ and the record), on one port register's skew, on two macro
enable pins' slew and on the setup goal.

Runs r30 to r35 repeat the timing ECO of later commits on r29's routed database (record "Timing ECO
reruns on r29's routed layout"). With the clock gate buffer, the SRAM output register moves, the
scan hold delays and the wider SRAM pin slew margin, every item of every sign-off check passed in
run r32: setup +0.151 ns, hold +0.009 ns at the thinnest (shift, fast), clock network power
30.59 mW, power 92.31 mW and the registers' mean 3.252 ns at slow and 1.401 ns at fast, with the
own checks and the proof against release 1.1's RTL passed; with the pending rows that no longer
applied removed, sign-off of that layout with the configuration of commit 4034032 gave SIGNOFF PASS
(31 passed), and so did ``signoff run --release`` on it. The shift groups' means (0.085 ns apart
at slow) and the registers' spread (1.403 ns) stay over their targets; the first because the ECO's
balance works on an estimate that the route does not bear out, the second inside the ungated
register trees (see the record).

Run r36 is release 1.2: one ``make signoff`` of commit 3bce1a4 in a clean checkout, 3 h 15 min at 8
threads (record "Release 1.2: one make signoff from a clean checkout (run r36), and a fourth shift
balance attempt (run r37)"). Its flow made r29's routed database byte for byte, its timing ECO chose
r32's shift branches, and ``signoff run --release`` gave SIGNOFF PASS with 31 checks passed: setup
+0.168 ns, hold +0.009 ns at the thinnest (shift, fast), clock network power 30.57 mW against
64.8 mW, power 92.30 mW against 127.0 mW, the registers' mean 3.278 ns at slow and 1.410 ns at fast
against 5.009 and 2.178 ns, capture equal to func, cell area 1,116,201 um2. The own checks passed
6 of 6 and the final netlist is proved equivalent to release 1.1's RTL. Two targets stay missed:
the shift groups' means, 0.084 ns apart at slow (0.049 ns at fast), and the registers' spread,
1.414 ns at slow. Of the spread, the latest registers hang on split buffers that stand 0.7 to
1.0 mm from the tree buffer that drives them, a stage of up to 1.03 ns at slow on r32's layout.

Clock net split
~~~~~~~~~~~~~~~

The tree builder stops dividing a region once it holds eight sinks, however far apart they are. On
run r16 some leaf nets of the sparse gated clocks were 500 to 1,000 um across, and their far pins
missed the clock slew limit, while one gated root (``clknet_0_u_bch_bm.datapath_clk``) kept 32
loads. ``flow/clock_leaves.tcl`` therefore splits the clock nets by location after the tree. It
groups a net's loads by halving them across the longer side of their box, and it measures sizes and
distances as x plus y.

.. list-table:: Clock net split
   :header-rows: 1

   * - Net
     - Split
   * - More than 8 loads
     - Groups of at most 8 loads. If the driver is a buffer and its parent net stays within 8 loads,
       the buffer moves to the first group and a copy of it on the parent net drives each other
       group. Otherwise each group gets a new ``sg13g2_buf_8`` below the driver.
   * - Wider than 200 um, driver included
     - Groups of at most 8 loads and 120 um. A group gets a new ``sg13g2_buf_8`` at its centre if the
       centre lies more than 120 um from the driver, or more than 300 um if the group holds only tree
       buffers.

The larger limit for tree buffers is there for branches that the tree left unbuffered around a
macro. Only a net that drives a clock pin of a register, macro, gate or OR gate gets the wide-net
split, because the clock slew limit applies there. In release 1.1 the split buffered the tree
builder's own trunks as well, and 655 ``sg13g2_buf_8`` that drove 1.55 loads on average took
8.4 mW and 0.31 ns (run r25). The split runs once before the group balance and again after the
macro clock tree is built. A clock net that still has more than 8 loads is
reported as a warning.

Clock gate latency after the split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder's latency balance puts delay buffers (``delaybuf_*``) ahead of the functional clock
gates, so that each gate's subtree, as the builder built it, ends with the rest. The net split then
buffers the far sinks of wide leaf nets, and so makes the subtree of a gate whose registers lie far
apart deeper than the balance counted. Such a gate's registers then end later than every other
``core_clk`` register by about the delay put ahead of it. ``u_bf_array.lane_group[1]``'s data gate
is one: its 32 registers sit in two channels of the east macro column 800 um apart with the gate
between them, and on run r42's final layout, five delay buffers (0.7 ns at slow) stood ahead of the
gate, its tree buffers drove split buffers 400 to 640 um away, and its registers arrived 3.41 to
4.19 ns at slow against the registers' mean of 3.03 ns, the latest of the design.

``flow/gate_latency.tcl`` runs after the first split, on placement parasitics at the slow corner.
For each functional clock gate whose registers' mean arrival lies more than 0.3 ns
(``GATE_LATENCY_LIMIT``) above the mean of all ``core_clk`` registers, it removes the delay buffers
that drive the path to that gate alone, nearest the gate first, measuring after each, until the gate
is within the limit or no such buffer is left. A delay buffer with other loads stays, so the gates
that share it keep their balance. The scan group balance that follows measures the groups with the
buffers removed. On run r42's placement, the step found that gate's registers at 3.459 ns against a
mean of 2.835 ns and removed its three own delay buffers (3.210 ns after).

Scan group balance
~~~~~~~~~~~~~~~~~~

The tree builder balances each scan group's tree below its OR gate on its own. Because the shift
clocks are exactly a quarter period apart, the groups need equal insertion delay, so
``flow/group_balance.tcl`` takes the latest group's mean at the slow corner as the target and adds
``sg13g2_buf_4`` stages after the OR gate of every other group while it is more than half a stage
behind, measuring each stage as it is added. In release 1.1 the muxes stood apart from the gates,
the balance added ``sg13g2_buf_16`` stages below the muxes while a group was 60 ps behind, and
nothing measured the shift side: the shift means at slow were 3.843, 3.790, 4.200 and 4.021 ns (run
r25).

This balance measures ``core_clk``, and it does not hold for the shift clocks. The tree builder
balances ``core_clk`` over every register at once, so it makes up for the groups' different trees
below their OR gates on the ``core_clk`` side, above each group's functional gate, where the shift
clocks do not pass. On attempt 3's clock tree stage database (placement estimate, one corner a
process, with the shift mode constraints) the trees below the OR gates took 2.226, 1.893, 1.403 and
1.712 ns at slow, the tree builder had put 0, 1, 7 and 6 ``sg13g2_buf_16`` delay buffers above the
functional gates, and so the ``core_clk`` means were within 0.107 ns while the shift means were
3.545, 3.377, 2.705 and 3.010 ns at slow (0.840 ns apart) and 1.708, 1.668, 1.393 and 1.533 ns at
fast (0.315 ns apart). The timing ECO therefore balances the shift side on the routed layout (see
`ECO on the routed layout`_).

In shift mode the register port's flops take ``shift_clk3`` through an OR gate of their own,
``u_scan_clock.u_reg_merge`` (a clock mux in release 1.1), whose branch is far shorter than group 3's core branch. On run r16
the branch reached them near 1.4 ns at slow against about 4.4 ns for group 3's core flops. The last
register port flop of a group 3 chain then changed before the next core flop sampled (shift hold
-2.884 ns), and ``reg_ack`` and ``reg_rdata`` missed output hold by about 2.9 ns (DR-11 in the
Chimaera-ECC design review). The group balance therefore also delays the register port branch below
its OR gate until its insertion from the OR gate's output is within 60 ps of group 3's core branch. It adds
``sg13g2_dlygate4sd3_1`` cells while more than 0.6 ns is missing, ``sg13g2_dlygate4sd1_1`` cells
while more than 0.2 ns is missing, and ``sg13g2_buf_16`` stages for the rest. The register port's
budgets count from the mean arrival of ``reg_clk`` itself, so func mode loses nothing. On run r17
five stages took the branch from 0.462 to 2.136 ns against group 3's 2.169 ns.

In release 1.1 the merge gates stood near the divider and drove long wires to the muxes, so the
flow buffered them, and the capture balance delayed each mux's A0 input by about 0.78 ns to the
arrival at A1. Release 1.2 has neither: the OR gates are the roots of the group trees, and func and
capture mode take the same path through them.

Clock tree stage
~~~~~~~~~~~~~~~~

The macros' clock pins hang on the ``core_clk`` root, while the registers sit behind the scan clock
unit's gates and OR gates and the functional clock gates. The tree builder balances every sink of a
clock against the macros' insertion delay, and in release 1.1 it padded the macros' branches with
chains of delay buffers that a macro clock advance then shortened until the earliest macro was 1 ns
ahead of the registers' mean. Those chains took 3.2 mW, and in release 1.2's first attempts the
advance moved late macro pins to distant nets that came out late on the global route. Release 1.2
therefore takes the 56 macro clock pins off ``core_clk`` before the tree (``flow/macro_detach.tcl``,
the flow's ``PRE_CTS_TCL``) and gives them a tree of their own afterwards (``flow/macro_clock.tcl``):
an ``sg13g2_buf_16`` beside the clock pin, a chain of ``sg13g2_buf_16`` repeaters at most 500 um
apart to each macro column, an ``sg13g2_buf_16`` at each column's centre driving the column's seven
macros, and an ``sg13g2_buf_4`` at each macro driving its four clock pins. ``sg13g2_buf_4`` stages at
the root then delay the whole macro tree until the macros' mean sits 1 ns ahead of the registers'
mean at the slow corner. In trial m3 this took five stages and put the macros at 1.878 to 2.110 ns
against the registers' 2.985 ns on the placement estimate, with the tree builder's delay buffers down
from 182 to 65.

After the tree, ``flow/post_cts.tcl`` takes these steps:

#. Read the constraints again with the tree built, so that the clocks are propagated and the port
   budgets count from the registers' mean arrival.
#. Split the clock nets.
#. Remove the delay buffers ahead of the clock gates that the split made late.
#. Balance the scan groups and the register port branch.
#. Build the macro clock tree. This comes after the balance, because the balance moves the registers'
   mean.
#. Split the clock nets again, and legalize.
#. Repair setup at the slow corner and hold at both corners on placement parasitics, and legalize.
#. Route globally with the router's reserve and the corrected Metal5 capacitance, with congestion
   allowed and up to 100 iterations.
#. Repair slew, load and fanout, then setup and hold, on the global-route parasitics, and legalize.
#. Report the scan group means again.

Every stage that adds cells (detailed placement, the tree, global route) ends with
``global_connect``, so that no supply pin is left on no net.

The copy of the constraints that the flow writes after the tree leaves out the disabled gating
checks, so ``flow/pre_global_route.tcl`` reads ``constraints/flow.sdc`` again before global route.
It also takes out every clock buffer whose output net has no other pin, until none is left, because
the macro clock advance of release 1.1 moved pins off delay chains, tree nets and split nets and could
leave their buffers without a load, which the detailed router stops on (DRT-0222, twice on run r18). The tree's
dummy loads, which release 1.1 had, have no output net and stay. Run r16 had 63 such
delay buffers, the step took out 7 on run r17 and 21 on run r18.

Constraints
~~~~~~~~~~~

``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc`` and ``bist.sdc`` each set the mode's case
analysis and source the shared files: ``functional.sdc`` (functional clocks, port budgets and
crossings) and ``environment.sdc`` (driving cell, load and derates). They are read from the
project's root. The flow times with ``flow.sdc`` (see `Flow`_).

Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), so the tree's
insertion delay does not come out of the budgets. Every cell and net is derated by 5% early and late.

.. list-table:: Port budgets in the functional modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``ch_*``
     - ``core_clk``
     - 4.55 ns
   * - ``pl_*``, ``st_*``, ``mbist_*``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.15 ns
   * - ``reg_*``
     - ``reg_clk``
     - 8.0 ns (40%)

In shift mode every port is budgeted at 8.0 ns (40% of the shift period) against the clock of the
scan group that holds its register: chain k against ``shift_clk``\ (k/4), ``ch_*`` against
``shift_clk1`` and all other ports against ``shift_clk3``.

The paths between ``reg_clk`` and ``core_clk`` are bounded by ``set_max_delay 7.0
-ignore_clock_latency`` in both directions and have no hold check. They end either at the first
stage of one of the four synchronizers, which samples at any phase, or at a register that takes a
held request or read word only after the toggle that announces it has been synchronized. With the
tree built, the two clocks differ by several ns of insertion delay, and a hold check across them
would ask for that much delay in every held word. The two reset inputs are bounded the same way. In
shift mode the paths between the macros (``core_clk``, stopped by the tester) and the shifting
flops are bounded alike. The synchronizers' first stages and the shift clock divider are kept out
of scan replacement, so that no chain passes through them.

In shift mode the setup checks from the shift clocks into the D pins of the scan flops and into the
GATE pins of the clock gates outside the scan clock unit are removed (``set_false_path -setup``).
Their hold checks and the macro bound stay. While shifting, ``scan_en`` is 1, every scan flop
captures its SCD input and every such clock gate is open whatever its GATE input, so those pins
carry nothing that is captured. Between shift groups those paths would have only the 5 ns between
two phases. The proof is structural. ``scripts/check_scan_chains.tcl`` walks the SCE pin of every
chained flop and of every such clock gate back through buffers to the ``scan_en`` port and fails
otherwise (it failed on a copy of run r17eco's database with one flop's and, separately, one gate's
SCE moved to ``test_mode``). The gate-level shift run (``scripts/run_scan_shift.sh``) shifts every
chain through unchanged with the functional logic running. On run r17eco's layout the exception
took shift-mode setup at slow from -2.478 ns on 1,828 endpoints to -1.712 ns on 7 endpoints, all
GATE pins, which the exception now covers too. In its first form it also removed the macro bound,
which sign-off's check ``constrained`` reported, and it now starts only from the shift clocks.

Flow
----

.. list-table:: Hooks
   :header-rows: 1

   * - Flow variable
     - File
     - Work
   * - ``SDC_FILE``
     - ``constraints/flow.sdc``
     - constraints for every stage
   * - ``MAKE_TRACKS``
     - ``flow/tracks.tcl``
     - routing tracks on the cell grid
   * - ``FASTROUTE_TCL``
     - ``flow/routing_layers.tcl``
     - signal layers and the placer's routing capacity
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/scan_replace.tcl``
     - scan flip-flops, before the power grid exists
   * - ``MACRO_PLACEMENT_TCL``
     - ``flow/floorplan.tcl``
     - macro columns and orientation
   * - ``POST_MACRO_PLACE_TCL``
     - ``flow/halos.tcl``
     - placement blockages around the macros and over the pin channels
   * - ``PDN_TCL``
     - ``flow/pdn.tcl``
     - power grid
   * - ``POST_PDN_TCL``
     - ``flow/supply_pins.tcl``
     - the ten supply taps
   * - ``PRE_IO_PLACEMENT_TCL``
     - ``flow/pins_fixed.tcl``
     - every pin fixed from ``constraints/chimaera_ecc_pins.def``
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/post_global_place.tcl``, ``flow/port_flops.tcl``, ``flow/scan_stitch.tcl``,
       ``flow/scan_groups.tcl``
     - port flops at their pins, the scan clock unit and the clock gates at the registers' centre,
       scan chains stitched by location within each scan group, a buffer at every ``scan_in`` port
       that has none
   * - ``POST_DETAIL_PLACE_TCL``, ``POST_GLOBAL_ROUTE_TCL``
     - ``flow/connect_supplies.tcl``
     - supply pins of the cells added by repairs
   * - ``PRE_GLOBAL_ROUTE_TCL``
     - ``flow/pre_global_route.tcl``, ``flow/route_capacity.tcl``, ``flow/layer_rc.tcl``
     - the constraints again, the router's capacity reserve, the corrected Metal5 capacitance,
       removal of clock buffers without a load
   * - ``PRE_CTS_TCL``
     - ``flow/macro_detach.tcl``
     - macro clock pins off ``core_clk`` while the tree is built
   * - ``POST_CTS_TCL``
     - ``flow/post_cts.tcl``, ``flow/clock_branches.tcl``, ``flow/clock_leaves.tcl``,
       ``flow/group_balance.tcl``, ``flow/reg_branch.tcl``, ``flow/macro_clock.tcl``,
       ``flow/route_capacity.tcl``, ``flow/layer_rc.tcl``
     - constraints with the tree built, clock net split, scan group and register port balance, macro
       clock tree, timing repair at both corners, global route and repair on its parasitics

Synthesis maps with the slow-corner Liberty and the flow's area script, which on this kit gives
faster logic than its speed script. The buffers that the mapping inserts are removed before
placement, and cells are counted without them. Timing is repaired at the slow and fast corners,
with the macros' Liberty in both. The platform lets the repairs swap a cell only for one of the
same footprint, and the kit's Liberty gives nearly every drive strength a footprint of its own, so
that almost nothing could be upsized. The flow lifts that limit, since no cell is routed while the
flow sizes it.

Run the targets of ``flow/Makefile`` from the project's root:

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Result
   * - ``flow-synth``, ``flow-floorplan``, ``flow-place``
     - the flow's stages up to detailed placement, in ``build/flow``
   * - ``flow-grt``
     - global route of the placed design, repair of slew, load and setup on its parasitics, with
       timing reports before and after the repair and congestion reports
   * - ``flow-cts``
     - the clock tree and the steps of ``flow/post_cts.tcl`` (see `Clock tree stage`_)
   * - ``flow-route``
     - global route from scratch without repair, detailed route with antenna repair, and fill cells
   * - ``flow-final``
     - the GDS, the final netlist, parasitics and the flow's own report
   * - ``flow-eco``
     - the timing ECO on the routed layout, in the ``eco`` variant (see `ECO on the routed layout`_)
   * - ``flow-function``
     - a functional ECO on a final layout, in the ``function`` variant (see `Functional ECO`_)
   * - ``flow-check``
     - fails on an unconstrained endpoint or a constraint that matches nothing in any mode, an
       illegal placement, an unconnected supply pin, a miss of the floorplan targets or a broken or
       unbalanced scan chain
   * - ``flow-early``
     - ``signoff run --early`` on the placed database
   * - ``flow-picture``
     - ``layout.png`` and ``congestion.png`` in the reports folder

The flow times with ``constraints/flow.sdc``, which is the functional mode with ``scan_en`` left free
and ``test_mode`` held at 0. The scan paths from each flop's output to the next flop's scan input are
then timed on the functional clocks, so that placement, the tree and routing repair their hold. No
chain crosses between scan groups, so every such path stays within one group's tree.

After global placement ``flow/port_flops.tcl`` moves every flop that a port reaches directly (the
only loads of an input, or the driver of an output), with its port buffer, next to the pin. The
placer then runs again from the positions it had, with those flops held, so that the logic between
a pin and its flop follows the flop. The placer had spread the 64 data flops of the channel input over 800 um of
the west margin, and the worst of them missed setup by 0.875 ns at global route (run r12). With the
flops moved but the logic left where it was, the flow from ``ch_valid`` through the ready logic to
the ``ch_ready`` flop missed by 0.59 ns after the tree (run r13).

``flow/scan_stitch.tcl`` then stitches the chains, when every flop has its position. It finds the
scan group of each scan flop from the group clock mux that its clock tree starts at, orders the
flops of each group along a Hilbert curve over the die and cuts that order into four chains of equal
length. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` in group k / 4, and the tie cell that
held ``scan_out[k]`` low is replaced by a buffer from the last flop. A ``scan_in`` port that reaches
its first flop with no port buffer between gets an ``sg13g2_buf_2`` at its pin, because sign-off's
electrical check asks for a buffer between every input port and the logic. On run r16 twelve
``scan_in`` ports had none. Each chain ends on a flop with a reset, moved there from nearer the end
of the chain if needed, so that ``scan_out`` is known after reset. Group 3 keeps the flops of the
``reg_clk`` branch together where the first of them falls in the curve's order, so that a chain
enters the ``reg_clk`` branch of ``shift_clk3`` once and leaves it once, between two flops and away
from the ports. Those two steps have no hold repair in the flow, because the functional constraints
have no hold check between ``reg_clk`` and ``core_clk``. The group balance delays the ``reg_clk``
branch to group 3's insertion instead (see `Scan group balance`_), and sign-off's shift mode judges
the two steps. The chain order is written to ``scan_chains.txt`` in the results folder, and the
lengths and bounding boxes to ``scan_chains.rpt`` in the reports folder.

``scripts/check_scan_chains.tcl`` walks every chain from its scan input to its scan output through
buffers. It fails on a broken chain, a flop of another group, a flop in two chains, a scan flop in
no chain, a chain that ends on a synchronizer's first stage, or chains that differ by more than one
flop. ``scripts/scan_groups.tcl`` gives the group sizes of any database, also before scan
replacement.

A stage is rerun only when its inputs change, and the flow does not track the hooks. After you edit a
hook, remove the results from that stage on (for example ``2_*`` and ``3_*`` in the results folder)
before you run the target again.

``scripts/check_floorplan.tcl`` holds the placed design to the targets above: the aspect ratio, 52%
utilization within 3 points, the slot and facing of every macro and the pairing across each
channel, a blockage over every halo and no cell under one, a soft blockage over every channel mouth
and a partial one over the channel's rows, the pin edges and layers, the tap order, and the signal
layers of the flow.

Routing
~~~~~~~

The global-route stage repairs nothing. Its incremental reroute after the repairs of slew, load and
setup did not finish in 24 minutes on run r14 and failed on run r15 (GRT-0232), so
``SKIP_INCREMENTAL_REPAIR`` stays 1. The clock tree stage takes over that repair. It routes
globally after its own timing repair and repairs slew, load, fanout, setup and hold on those
parasitics (see `Clock tree stage`_). On run r17 this took setup from -2.540 to +0.001 ns and hold
from -1.303 to -1.150 ns, with one endpoint left. The global-route stage then routes the repaired
design from scratch with up to 100 congestion iterations, because the first global route of r17
kept 315 overflows after 50.

Both global routes and the ECO estimate with a corrected Metal5 capacitance
(``flow/layer_rc.tcl``). On the 281 nets of run r16's slew and load misses, the kit's extraction
gave 0.214 fF/um on Metal5 against the platform's 0.086 fF/um, and 46% of their routed length lay on
Metal5. The other layers were within about 20% and keep the platform's figures. The same nets were
routed at 2.42 times their Steiner length because of detours around the macro columns, which no
layer figure corrects (run record "ECO on the routed layout and parasitic correlation (r16)",
section "Estimates against extraction").

Before the route stage's global route, ``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp``
beside every macro input and beside every gate input that a macro output drives, and legalizes them
with every other cell locked. The router's antenna check counts no metal inside a macro, while the
SRAM's own wire behind an input takes up to 41% of the limit, and a macro's driver joins its net
only on the pin's metal. The kit's antenna deck made stricter (``make antenna-strict``, own check
``antenna_strict``) measures both in the GDS and fails on a gate whose cumulative ratio exceeds 220
against the limit of 200.

An input's diode stands in the first two whole rows of the pin halo, within 12 um of the macro's
edge and as near the pin as the rows allow. That strip is cut out of the halo's placement blockage
and made a fence region whose group holds the diodes, so that later legalizations keep every other
cell out of it. A driven gate's diode is legalized beside the gate. A diode on the pin's net within
25 um of a macro input, or 40 um of a driven gate, counts as serving it. Every ECO round calls the
same step before its legalization. A moved or new load then gets its own diode, and a diode that
serves no pin any longer is removed before the new ones take their sites. The legalization can
still move a resized or new cell that finds no room where it stands away from its diode, so after
it the step runs once more and the diodes that it adds are legalized alone, with every other cell
locked (``legalize_with_macro_diodes``). On run r45's route stage
the step placed 4,729 diodes (25,741 um2), the farthest 25.0 um from a macro input and 27.7 um
from a driven gate.

Detailed route repairs antennas up to five times, then fill cells without decap are placed, and the
flow writes the GDS, the final netlist and its parasitics. ``flow/tap_slits.py`` then draws the
slits of the supply taps into the GDS (see Taps_).

ECO on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~

``make flow-eco`` repairs the timing that is left on the routed layout, in a flow variant of its own
(``ECO_VARIANT``, by default ``eco``). It copies the route stage's ``5_route.odb`` and its
constraints from the run (``ECO_SOURCE`` and ``ECO_START``) into the variant and runs up to four
rounds:

#. ``flow/eco_extract.tcl`` extracts the copy with the kit's rules and sign-off's cut resistances,
   writes one SPEF per corner with the capacitance scaled by 1.12 at slow and 0.88 at fast, as
   sign-off scales it, and reports the slack.
#. ``flow/eco.tcl`` removes the fill cells, estimates every net on its global route and reads the
   SPEF over that estimate. ``flow/reg_shift_offset.tcl`` then delays the register port's clock
   branch at the end of its delay chain with ``sg13g2_buf_16`` stages until its flops arrive
   ``ECO_REG_SHIFT_OFFSET`` (0.18 ns on the ECO's estimate, two stages) later at slow, for shift
   mode (see below). Each data clock gate outside the scan clock unit whose output slews over
   0.3 ns at slow then gets an ``sg13g2_buf_8`` beside it that drives its loads
   (``sg13g2_slgcp_1`` is the kit's only clock gate with a test enable). On r29's layout this is
   ``u_bch_chien1.u_store_gate``, which drove 0.101 pF at 0.642 ns of slew, so that its port register
   ``u_bch_chien1.coefficient[0][7]`` came 0.528 ns after the ``core_clk`` mean, and no clock net
   within 700 um could take it. Each clock net whose slew at slow on the extraction is within
   ``ECO_SLEW_MARGIN`` (20%) of the kit's limit of 2.507 ns then gets an ``sg13g2_buf_16`` halfway
   between its driver and its loads' centre (FLW-0910), because ``repair_design`` leaves clock nets
   alone. In run r40 a leaf net of ``u_bf_array.lane_group[3]``'s data gate drove five split buffers
   up to 1,076 um away, and sign-off measured 2.58 ns at ``clock_split_255/A``. In two passes
   ``flow/port_skew.tcl`` moves each register on a port path (the registers that a path from an
   input port reaches, and those that start a path to an output port, scan ports included) that is
   more than 0.3 ns from its clock's mean arrival onto another clock net of the same branch: a net
   below the same clock gate, mux or port through buffers only, so that the register keeps its clock
   and gating, within 300 um, with fewer than 8 loads, a slew under 0.12 ns at slow at the load
   nearest the register, and at least 0.15 ns nearer to the mean. A register more than 0.45 ns from
   the mean that finds no such net gets an ``sg13g2_buf_8`` of its own beside it, fed from a net
   driven by an ``sg13g2_buf_16`` up to 700 um away.
   ``flow/eco_shift_balance.tcl`` then balances the four groups' shift clocks (see the shift
   balance below), and ``flow/eco_shift_endpoints.tcl`` moves the SRAM output registers that
   shift mode puts near a miss (see the shift mode endpoints below).
   After these edits every touched net is estimated again. The ECO then repairs slew, load
   and fanout with 20% margins (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), and
   ``flow/macro_pins.tcl`` gives each SRAM pin that is still within 20% of its slew limit or 25% of
   its load limit a buffer beside it (an input pin one that drives it alone, a DOUT pin one that
   drives its whole net). The slew margin was 10% until r29, whose routed layout took the A_MEN
   pins of ``u_pin_pair0``'s two SRAMs, both driven by one ``sg13g2_nor2b_1``, to 0.6096 ns
   against 0.5952 ns. Setup follows by sizing, pin swaps and buffering to a margin of 0.3 ns
   (``ECO_SETUP_MARGIN``), because the estimate of run r17eco's ECO met setup by 0.000 ns and sign-off
   measured -0.336 ns. Setup is not repaired in capture mode. Run r22eco3 did so on this
   estimate, and sign-off measured capture no better while the input port paths of ``ch_data`` came
   out 0.19 ns short. Hold follows to 0.12 ns, keeping the setup margin (``ECO_HOLD_MARGIN``),
   because run r18eco3 repaired to 0.05 ns and came out at -0.062 ns at fast. The SRAM inputs get
   0.1 ns more (``ECO_MACRO_HOLD_MARGIN``, a larger hold uncertainty on the macros' clock pins for
   this repair only), because run r21 repaired to 0.120 ns and three SRAM data inputs came out
   at -0.020 ns at fast.
   A last setup repair by sizing and pin swaps follows, since in run r22eco4 the hold repair had put
   delay cells on paths that missed setup once routed. A second shift mode timing then puts delay
   cells ahead of the scan inputs that are still near a shift hold miss (see the shift mode
   endpoints below). The untouched cells are locked while the new, resized and moved cells are
   legalized, the wires of every changed net are taken up, and the router
   and up to four rounds of antenna repair run, each sizing its diodes for 30% below the limit
   (``flow/eco_route.tcl``). Fill cells follow, and ``5_eco_1.odb`` is written.
#. Three later rounds follow, from ``5_eco_1`` to ``5_eco_2``, ``5_eco_3`` and ``6_1_fill``. Each
   first extracts its input with ``flow/eco_extract.tcl`` as above. ``flow/eco_size.tcl`` then
   copies a layout that meets setup and hold in both modes unchanged (FLW-0983), and otherwise
   repairs on those extracted parasitics, which give
   sign-off's figures on this layout (run r22eco5: func -0.088 ns and capture -0.138 ns at slow,
   hold -0.001 ns at fast, in the ECO's timer and in sign-off alike). It sizes cells up for setup to a
   margin of 0.15 ns (``ECO_SIZE_SETUP_MARGIN``) in the flow's constraints, then in capture mode (the
   case values of ``constraints/capture.sdc``), then in the flow's constraints again. Sizing keeps
   every net and its wires, so no parasitics are estimated and the resized cells' nets keep their
   extracted ones. Each resized cell is logged (FLW-0982). Drivers within 10% of their load limit on
   the extraction then take the next drive strength of their kind (FLW-0930), since run r30's
   extraction left an ``sg13g2_inv_1`` at 307.6 fF against 300 fF that no round repaired. Before
   any of this, each round measures the shift groups' means on its input's extraction, one corner
   a process, and logs them. With ``ECO_SHIFT_TRIM=1`` it also trims the shift branches when they
   lie more than 0.025 ns apart at either corner or the register port more than 0.1 ns from group 3,
   and copies its input unchanged only when the shift groups are within that too (see the shift
   trim below). The trim is off by default. Each round also lists the shift mode endpoints on its
   input's extraction (see the shift mode endpoints below) and does not copy its input while a scan
   or synchronizer input lies below 0.06 ns of hold or an SRAM output path below 0.1 ns
   (``ECO_SIZE_MACRO_MARGIN``, FLW-0950), or while an SRAM pin is within 10% of its slew or load
   limit (FLW-0954), which the round then buffers as the first round does, ahead of its hold
   repair. In run r41 the route took the wire of ``u_hd_pair1.u_hd1_ram``'s B_DOUT[21] over the
   pin's 0.06 pF after the first round had left it inside 25% on its estimate. A port register
   more than 0.45 ns from its clock's mean on the extraction (FLW-0989) also keeps the round from
   copying its input, and the round moves it as the first round does, ahead of its hold repair. A
   register that is still late past 0.45 ns with no net of its branch to take it is clocked by a new
   ``sg13g2_buf_16`` beside its branch's gate, on the gate's output net, which drives the wire to
   the register (in the first round too). With the buffer beside the register, the gate's
   ``sg13g2_slgcp_1`` would drive that wire: in run r41 ``u_bf_array.lane_group[1].hd_q[9]`` came
   1.644 ns late so. When a macro column lies across both L-shaped paths between the gate and the
   register, the register first moves out of the column at its own height, just past the column's
   placement blockage on the side of the shorter wire (FLW-1012): Metal1 to Metal4 are blocked over
   the SRAM macros and Metal5 runs east to west between the memory grid's straps there, so a wire
   from north to south goes round the column. In run r41 that register sat below two SRAM macros
   from its gate, 421 um apart; its wire was routed over 1,008 um, and sign-off measured it 0.715
   ns after the mean with 184 ps of slew at typical. A buffer left without a register is taken out
   with its net (FLW-1013), and a register that already hangs on a buffer at its root and has no
   such move to make gets no second one (FLW-1014), since each would only load the gate: in run r41
   three ``sg13g2_buf_16`` inputs took the gate's output slew to 0.51 ns. With setup still under the
   margin after all this, on the extraction with the new nets estimated on placement, each driver
   on a path under the margin, in func or capture mode, whose kind has no larger size and whose
   output slews over 0.4 ns at slow (``ECO_SETUP_BUFFER_SLEW``) gets an ``sg13g2_buf_8`` beside it
   that drives its loads (FLW-1015); the driver's new short net is estimated and the loads' net
   keeps its extraction. In run r42 the worst path held an ``sg13g2_nand3_1`` driving a 480 um wire
   of 0.11 pF at 1.47 ns of slew, the library has no larger nand3, sizing found nothing,
   ``repair_timing``'s buffer move failed on every driver of the path (RSZ-0075), and the last later
   round began at 0.033 ns. In run r43 an ``sg13g2_nor2_2`` at 0.498 ns of slew on the ``ch_valid``
   input path held the rounds at 0.068 ns under the first form's 0.6 ns bound.

   A round that another round follows (not the one that writes ``6_1_fill``) makes two clock
   changes ahead of its sizing, each estimated on placement over the extraction. When the register
   port's flops come out more than 0.1 ns ahead of the rest of group 3 at fast in shift mode
   (``ECO_REG_SHIFT_EARLY``, FLW-1023), it adds ``sg13g2_buf_16`` stages to the register port
   branch below its OR gate, counted at 0.039 ns each at fast, at most four (FLW-1025). ``reg_ack``
   and ``reg_rdata`` are timed in shift mode against group 3's mean, and in run r43 the register
   port came 0.177 ns ahead once routed (the first round's balance had modelled it 0.068 ns behind),
   which cost their output hold at fast -0.018 ns at sign-off. And for each ``core_clk`` register
   more than 1.3 ns after the earliest one at slow (``ECO_CLOCK_TAIL``, FLW-1027), it takes the
   stage of the register's clock path with the largest delay, from a buffer's or gate's input to
   the load on the path, and if that stage takes over 0.45 ns, repeats its net with an
   ``sg13g2_buf_16`` halfway between the driver and its loads' centre (FLW-1028). In run r43 the
   latest registers hung on stages of 0.6 ns from a tree buffer beside their gate to split buffers
   across a macro column. The round after it measures both again and mends a synchronizer input
   that the register port stages brought below the hold margin. Hold buffers follow in both modes to
   0.03 ns (``ECO_SIZE_HOLD_MARGIN``), keeping the setup margin. Only their new nets are estimated,
   on placement. The round then mends the shift mode endpoints that it listed, as the first round
   does. The same legalization, route, antenna rounds and fill as in the first round
   write the round's output. ``make flow-eco-size ECO_SIZE_IN=... ECO_SIZE_OUT=...`` runs one such
   round alone on a layout in the variant's results. The router lays the changed nets again, and
   their new wires need not match the old extraction: in run r22eco6 (one later round on run
   r22eco5's layout) a capture path through resized cells came out at -0.004 ns against the
   round's +0.070 ns, hence the further rounds. In run r23 the second later round sized two
   buffers up for that path (capture +0.076 ns), sign-off measured the same +0.076 ns after its
   route, and the third found both modes met and copied its input.
#. ``flow/eco_extract.tcl`` extracts ``6_1_fill`` for the slack after the ECO, and the flow's final
   report and GDS follow (``make flow-eco-final``). ``make flow-eco-more`` runs one more later round
   on a finished layout, whose input it keeps as ``6_1_fill_before``, and then these final steps;
   ``make signoff`` does not run it.

If you set ``ECO_SPEF_DIR`` to a folder with ``slow.spef`` and ``fast.spef``, the first extraction is
skipped and those files are read instead.

The later rounds exist because the first repairs on its estimate of the nets that it changes,
which routing and extraction do not bear out: run r22's ECO met setup by 0.035 ns on its estimate
and sign-off measured -0.157 ns. A second round of the first kind on an ECO's output stopped in
repair_design (RSZ-0074: no tree from the global routes of a net), which sizing alone does not
call. In a later round the resizer also crashed in the global router's callback (``addDirtyNet``)
until the round started the incremental global route before its first edit.

The register port branch delay answers run r21's shift-mode hold misses. The balance at the clock
tree stage (``flow/reg_branch.tcl``) measures the register port's branch and group 3's below their
clock muxes in func mode, but in shift mode group 3's path above its mux is longer, and run r21's
sign-off put the register port's flops 0.377 ns ahead of the shift_clk3 port registers' mean at
slow. The short paths from them into group 3 then missed hold at fast by up to 0.080 ns, while the
short paths from group 3 back into them kept 0.157 ns at fast and 0.310 ns at slow. Run r22eco3
added three stages (0.28 ns on the ECO's estimate, 0.385 ns at slow and 0.157 ns at fast in
sign-off), which met every path into group 3 and missed the path back from ``u_reg_file.ack_toggle``
by 0.075 ns at slow. Two stages lie in the middle of the window. Full balance, about 0.6 ns at slow,
would break the paths back. Every register port flop moves by the same amount, so reg_clk's
own paths and port skew do not change.

The shift balance brings the four scan groups' mean shift arrivals together at slow and fast, which
the divider's phases need to stay 5.0 ns apart at the registers (see `Scan group balance`_). It
works on the shift-only branch between each group's shift gate and its OR gate, which no other mode
passes. It first copies there the tree builder's delay buffers above the group's functional gate
(the same masters, so that the shift side makes up for the groups' different trees with cells that
scale over the corners alike) and one ``sg13g2_buf_4`` that drives the wire to the OR gate. It then
measures, with every group alike, the change from a further ``sg13g2_buf_4`` stage and from an
``sg13g2_buf_8`` as the wire's driver, chooses for each group a number of stages (up to 12) and a
driver that together give the smallest of the two corners' spreads (each stage counted as 2 ps more,
so that a delay common to every group is added only where it pays), applies them and measures once
more, and keeps the copies alone if they were closer. Each measurement writes the session's database
and reads it in two OpenROAD processes, one for each corner (``flow/shift_arrivals.tcl``), with the
shift mode constraints and sign-off's mean of the register latencies, on the extracted parasitics of
the ECO's input and with every net that the ECO has touched estimated again. With several corners in
one session a divided clock gets the slow corner's latency up to its divider at the fast corner
too, so the ECO's own timer cannot measure the shift clocks at fast.

The balance also sets the register port's shift branch (``u_scan_clock.u_reg_shift_gate`` to the
port's OR gate ``u_reg_merge``), whose flops take ``shift_clk3`` with group 3. On the routed layout
the port's shift gate (``sg13g2_slgcp_1``) drove about 225 fF of wire to the OR gate with a slew of
1.4 ns and 1.13 ns of delay, and sign-off's shift hold missed by up to 1.398 ns at slow on 44
endpoints from group 3 into the port (run r29's layout before the ECO). On the worst path,
``u_reg_file.ack_rdata[5]`` to ``u_reg_if.request_we``, the port flop's clock came 2.08 ns after the
group 3 flop's.
The balance puts an ``sg13g2_buf_8`` beside that gate to drive the wire, measures the port's flops and
the rest of group 3 apart, and adds ``sg13g2_buf_4`` stages on the port's branch until their means
meet at both corners. The window that release 1.1's runs found for the port's offset lay between
about -0.30 and +0.31 ns at slow (runs r21 and r22eco3, below), so the balance aims at its middle. The constraints are read with
ideal clocks and the clocks propagated afterwards, because their port delays measure the clocks'
means about twenty times, which took about ten minutes a process on the extracted parasitics; no
port delay moves a clock arrival. A measurement takes about three minutes.

On attempt 3's routed layout (the ECO's input, before its other edits) the copies gave 3.730,
3.727, 3.598 and 3.787 ns at slow and 1.570, 1.580, 1.567 and 1.647 ns at fast (0.189 and 0.081 ns
apart). A further stage added 0.118 to 0.122 ns at slow and 0.050 to 0.051 ns at fast in every
group, an ``sg13g2_buf_8`` driver -0.008 to -0.045 ns at slow and -0.002 to -0.017 ns at fast. With
the register port's branch set as above (an ``sg13g2_buf_8`` driver and three stages of 0.092 ns at
slow and 0.039 ns at fast), one, one, two and one stages gave 3.730, 3.727, 3.720 and 3.734 ns at
slow (0.014 ns apart) and 1.570, 1.580, 1.618 and 1.635 ns at fast (0.065 ns apart), against a target
of 0.050 ns, and the port's flops came +0.001 ns at slow and +0.055 ns at fast from the rest of group
3. Group 3 is late at fast against slow, and every stage that the balance can add scales by about
0.42 from slow to fast, so no count meets both corners, and the model's best was 0.063 ns. The
balance took 13 minutes in that trial. An earlier trial also measured an ``sg13g2_buf_2`` driver,
which came within 10 ps of ``sg13g2_buf_4`` and was left out.

Each branch may also take one ``sg13g2_dlygate4sd3_1`` ahead of its stages, measured like the other
choices with every branch alike, the register port's too. Every buffer stage scales by about 0.42
from slow to fast, and groups 2 and 3 are late at fast against slow, so that on r29's layout the
stages alone could not bring the fast corner within 50 ps (0.020 ns at slow and 0.065 ns at fast as
chosen). A delay cell's delay scales a little differently (0.45 to 0.47 in the kit's tables, against
0.42 measured for a stage), and with a delay cell on some branches and more stages on the others
the corners' spreads have two handles. On r29's measured figures, with the delay cell's delay
taken from the tables, the model's best fell from 0.063 to 0.028 ns. A delay cell costs about
0.6 ns of shift insertion at slow on its branch, which the other branches then match.

The shift trim of the later rounds works on the routed layout, because the first ECO's balance
takes each net that it adds on placement, and the route does not bear that out: r30's sign-off put
the groups' means 0.078 ns apart at slow against 0.020 ns on the balance's estimate, and r32's
0.085 ns against 0.036 ns. A measurement on the extraction gave sign-off's figures to the
picosecond on r30's layout. The trim measures three changes of every branch at once on the layout:
a further stage at the front of the branch (ahead of its delay cell and delay stages), the wire's
driver swapped between ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in place, and the delay cell put in or
taken out. It then gives each group up to three more front stages or up to two fewer of its own,
either driver and either delay cell setting, for the smallest modelled spread of the two corners
(each change 0.5 ps more), and the register port the same choices to meet the rest of group 3,
and measures once more for the log (FLW-0920). The front is used because a stage at the end of a
branch takes over the routed wire to the OR gate, which a measurement can then only estimate on
placement: in run r33 a further stage there read 0.245 ns at slow on the register port's 1 mm wire.
Cells that the balance or the trim creates are left free for the legalization, also where a cell of
the same name stood before (r33 stopped on DPL-0033 with three delay cells that the measurement
had taken out and put back). Every measurement is undone exactly, so that each routed net that the
trim does not change keeps its wires: a delay cell is only put in where a branch has none, and taken
out again. In run r34 the measurement had taken the delay cells out and put them back, those
branches' wires were laid anew, and the next extraction put the groups 0.148 ns apart at slow
against 0.049 ns measured after the trim. With every measurement undone exactly (run r35) the trim
chose the same changes, the drivers of groups 0 and 3 swapped to ``sg13g2_buf_8`` (modelled
0.041 ns, 0.045 ns measured after it), and the next extraction still put the groups 0.137 ns apart
at slow: group 0 came 0.051 ns later instead of 0.044 ns earlier once its new driver had been
legalized and its wire routed again. A change measured in place does not predict the routed
result at this scale, so the trim is off by default (``ECO_SHIFT_TRIM``) and the rounds only log the
means. A trim takes about 8 minutes.

Why the first balance's estimate misses, and what that leaves (record "Release 1.2: one make signoff
from a clean checkout (run r36), and a fourth shift balance attempt (run r37)"): the balance puts each
new stage on top of the cell that it follows, and the first legalization after it is the resizer's
own, inside the hold repair, with no cell locked. On r32's layout that moved the scan clock unit's
gates and tie cells by up to 22 um, laid the divider outputs and the gates' clock nets anew, and
made the divider stage alone up to 0.050 ns slower at slow than estimated. The estimate also lacked
sign-off's capacitance factor of the corner (about 0.01 ns). A trial that legalizes before each
measurement, holds the scan clock unit in place from the balance to the ECO's legalization and
scales the estimate (run r37, ``runs/r37_trial.patch``, not in the flow) brought the estimate
within 0.012 ns of the extraction for three groups and 0.038 ns for the fourth, but the balance's
choice was then 0.052 ns at slow on its own estimate, and the routed spread 0.100 ns. Every knob
of the balance scales by 0.34 to 0.43 from slow to fast, while the groups' trees do not (the fast
mean less 0.42 times the slow one ranges over 0.065 ns between the groups), so with these knobs
both corners lie within 50 ps only when the slow means lie between 0.036 and 0.050 ns apart, a
window that steps of 0.04 to 0.12 ns cannot aim at. A knob whose delay scales otherwise, such as a
wire whose RC delay dominates on groups 0 and 1, would be needed. The target stays pending with
release 1.2's 0.084 ns at slow (run r36).

The shift mode endpoints are mended from shift mode timing itself, which the flow's repairs never
load. ``flow/shift_endpoints.tcl`` runs in a process a corner, as the shift balance's measurements
do (the same session, ``flow/shift_session.tcl``), and lists the hold endpoints below 0.06 ns and
the setup endpoints of paths from ``core_clk`` below 0.25 ns. In shift mode ``core_clk`` reaches
only the SRAMs, so these are the SRAM output paths, bounded at 7.0 ns without clock latency. The
SRAM's read takes 5.66 ns at slow, and the architecture puts each SRAM output register beside its
pin; the placer puts some of them near their logic instead, since in func mode the SRAMs' early
clock leaves those paths slack. On r29's layout before the ECO six such paths were within the
margin, ``u_hd_pair1.b_dout_q[0][10]`` 595 um from its pin through seven buffers at -1.984 ns.
Each such register goes beside its pin, 22 um outside the pin edge (past the 20 um halo), for the
legalizer to place. The buffers and delay cells between the pin and the register, which drive that
path alone, are removed (the functional hold repair that follows adds delay back where func mode
needs it), a tie cell of the register alone moves with it, and its clock pin joins the net of its
clock branch (the same gate or OR gate through buffers, so the same scan group) whose nearest load
is within 250 um, counting 100 um as 0.1 ns against the register's old arrival. The register's
output then drives the wire to its logic, which has a whole cycle. The scan hold delays follow the
functional hold repair, which sees the scan paths inside a clock with scan_en free and mends most
of them: ahead of it, a trial of the ECO's first steps on r29's layout (without the register port
delay and the shift balance) put 81 scan inputs within 0.06 ns, and after it run r30's ECO mended 30. Each scan input (SCD) still
below the margin gets the smallest of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` whose
least delay in the kit's tables covers its shortfall at both corners, or a chain of ``sd3_1``.
The D pin of a synchronizer's first stage takes them as well. Other endpoints below the margin are
reported (FLW-0946) and left. The first round's estimate can be off by more than its margins: on
run r40 it moved none of the ten registers of ``u_hd_pair3``'s SRAM output paths that sign-off
failed by up to 0.232 ns, because an ``sg13g2_dlygate4sd3_1`` of the clock tree stage's hold
repair (0.73 ns at slow, with 1.58 ns of functional hold to spare at fast once routed) stood on
each path and the walk back to the pin stopped at it, and it left the input of
``u_reg_file.u_request_sync.meta`` above the margin, which sign-off measured at -0.007 ns at fast.
The later rounds therefore list and mend the same endpoints on their extraction. A scan input's path has the
whole shift period, and in func and capture mode the scan paths between clocks are bounded as
crossings or not used.

Extraction runs in an OpenROAD process of its own, because ``extract_parasitics`` rewrites every
wire that it reads as one tree whose branches start at junctions. At off-grid macro and port pins a branch then
leaves its junction on a slant, and a router in the same process stopped on those segments
(DRT-1010). The final layout of run r16 had 758 such nets after extraction and none before. The
estimate under the SPEF is needed by the repair's buffering, which fails without one (RSZ-0075).
Setup repair leaves out the unbuffering move, because it crashed the resizer on this layout.

The ECO's incremental global route allows congestion and leaves the verdict to the detailed router,
which stops the ECO on any violation that it leaves. On attempt 3 the repairs changed 6,574 nets and
the incremental global route stopped on congestion (GRT-0116) without saying where.

The ECO stops with an error before routing if any wire is slanted as the router would read it
(FLW-0993). After each route it stops on a router violation or a missing violation report, and at
the end on an unrouted net. A net that still breaks the antenna rule after four rounds gives only
a warning.

``make signoff`` runs ``flow-eco`` after ``flow-final`` and ``flow-check``, then signs off the ECO's
layout, the default flow variant of the sign-off configuration (see `Run time`_).

On run r16 the ECO ran as variant r16eco_b, from r16's ``5_route.odb``. Its extraction of the input
gave sign-off's figures exactly. The figures after the ECO come from ``flow/eco_extract.tcl`` on
r16eco_b's ``6_1_fill.odb``, on the flow's constraints, and the miss counts cover both corners.

.. list-table:: ECO on run r16 (flow constraints, extracted parasitics)
   :header-rows: 1

   * - Figure
     - r16, ECO input
     - r16eco_b
   * - Worst setup at slow (ns)
     - -3.567
     - -0.989
   * - Total negative setup slack (ns)
     - -1156.6
     - -41.8
   * - Worst hold at slow / fast (ns)
     - -1.185 / -0.822
     - +0.059 / -0.175
   * - Slew / load misses (pins, both corners)
     - 418 / 225
     - 59 / 113
   * - Router violations / antenna nets
     - 0 / 1
     - 0 / 0

The ECO added 198 buffers in the repairs of slew, load and setup and 563 hold buffers, resized 202
cells, and rerouted 3,426 nets with 153 antenna diodes. On 4 threads the target took 58 minutes up
to the extraction of its result, 51 of them in detailed route and the three antenna rounds.
r16eco_b ran before the Metal5 correction. Setup met on the estimate and missed by 0.989 ns once
routed and extracted, and hold repair stopped at -0.093 ns at fast (RSZ-0064), so one round of the
ECO does not close r16.

The following was not run or not checked:

* No sign-off run was made on r16eco_b. Shift-mode hold, DRC, LVS and the kit's stricter antenna
  deck were not checked on it.
* ``make flow-eco`` has not run end to end in its committed form. r16eco_b's target stopped before
  the final report, which the target now prepares for, and its final report and GDS were run by
  hand. No result of ``make signoff`` with the ECO is given here.
* A second ECO round on r16eco_b was not run.
* The figures of r17 come from its clock tree and global-route stages. No routed layout or sign-off
  of the flow as committed is given here.

Functional ECO
~~~~~~~~~~~~~~

A functional ECO changes the next-state logic of a few registers on a signed-off final layout and
leaves every other placed cell, the clock tree, the pins and the outline where they are. It runs in
a flow variant of its own (``FUNCTION_VARIANT``, by default ``function``) and starts from the final
database of another variant (``FUNCTION_SOURCE``, by default the timing ECO's results). You supply
the new function as a synthesized netlist of the changed RTL (``FUNCTION_SYNTH``), made with the
flow's synthesis settings, for example by ``make flow-synth`` in a second checkout. You name the
changed registers by glob patterns on their names in that netlist (``FUNCTION_REGISTERS``, with
``[[]`` for a literal bracket). The target stops if either is unset. With the new RTL synthesized in
a checkout at ``../next`` and release 1.1's counters as the changed registers, the call is::

   make flow-function FUNCTION_SYNTH=../next/build/flow/results/ihp-sg13g2/chimaera_ecc/base/1_2_yosys.v \
     FUNCTION_REGISTERS='u_reg_file.codewords[[]* u_reg_file.failures[[]*'

.. list-table:: Functional ECO targets
   :header-rows: 1

   * - Target
     - Work
   * - ``flow-function-start``
     - copies the source's ``6_final.odb``, its constraints, its slow and fast SPEF and
       ``scan_chains.txt`` into the variant as ``5_function_in``, with the new netlist, and writes
       the cones (``cone.tcl``) with ``flow/eco_cone.py``
   * - ``flow-function-edit``
     - the edit (``flow/eco_function.tcl``), its extraction and one repair round on the extracted
       parasitics (``flow/eco_function_repair.tcl``), which writes ``5_function_1``
   * - ``flow-function``
     - both, then the sizing rounds of the timing ECO, the extraction of the result, the final
       report and the GDS

``flow-function`` runs the later steps with ``ECO_VARIANT`` set to the function variant. If you run
``flow-function-edit`` alone, set ``ECO_VARIANT=function`` too, because its steps read and write
the variant that ``ECO_VARIANT`` names.

The method has these steps:

#. ``flow/eco_cone.py`` reads the new netlist and writes the fan-in cone of each changed register
   back to register outputs, passing through buffers as the floorplan's buffer removal does. The
   registers keep their names from synthesis, so every cone input is found in the database by its
   register's name.
#. ``flow/eco_function.tcl`` adds the cone's gates, moves each register's D pin onto its new cone,
   and removes every gate that then drives nothing, back to the registers. It places each new gate
   where the source's placer put the removed gates that fed the same registers (their mean, each
   weighted by the share of registers that both feed), and each gate that only other registers
   drive at the mean of its drivers. It legalizes the new gates with every other cell locked,
   repairs slew, load and fanout on their nets only (every other net is held with its do-not-touch
   flag), repairs setup below the source's worst slack, and routes the changed nets incrementally
   as the timing ECO does. Each removed gate is logged (FLW-0975).
#. ``flow/eco_function_repair.tcl`` extracts that layout and repairs slew and load on the new
   gates' nets and setup through the new cones on the extracted parasitics, with buffering, and
   routes again.
#. The sizing rounds of the timing ECO (``flow/eco_size.tcl``) then repair setup and hold on the
   extracted parasitics, and the final report and GDS follow.

No flop is added or removed, and the changed registers keep their scan chain positions, because
only their D pins move. The global router's incremental mode did not route a net that was only
connected again or whose cells moved in place, and it crashed on nets destroyed inside its session.
The ECO therefore makes every changed net anew after the router's session has started.

In run r24 the placement estimate saw the new long nets at a third or less of their extracted load
(0.46 pF extracted where it saw no miss), which is why a repair round on the extracted parasitics
follows the edit. Sign off the result with a frozen
table against the source's final database that keeps ports, pins, pin order, outline, clock tree
and placement. Its exceptions are the removed gates, which ``scripts/clear_except.py`` writes from
the edit's log (``5_function_edit.log`` in the variant's logs folder) between the two marker lines of the configuration, and any
cell that the repairs size or move. Derive bounds on the cells added, resized and rerouted from the
cones before the run and set them as goals.

Release 1.1 was made this way on release 1.0's final database, in run r24 and again in run r25 at
commit db66d0f. At that commit the target was ``flow-clear``, the variant was ``clear``, and the new
netlist came from a synthesis of a patched copy of the tree. Release 1.1 lets a register write clear
CODEWORDS and FAILURES (see the document "Chimaera-ECC interface", section "Registers"). The cones
of its 64 changed flops held 310 gates with 78 inputs, all register outputs, against 194 gates and
66 inputs in release 1.0's netlist. The address decode of the clearing write is the part that only
other registers drive. These bounds were derived before the run:

.. list-table:: Bounds of release 1.1's functional ECO
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells_added
     - 351
     - 310 cone gates, 10 buffers for the two cone nets with 26 and 29 loads (four leaf buffers and
       one root for each, at a fanout of 8), and 31 cells, a tenth of the cone, for the buffers of
       the sizing rounds
   * - cells_resized
     - 31
     - a tenth of the cone. Release 1.0's later sizing rounds resized 13 cells
   * - nets_rerouted
     - 1,400
     - 464 changed nets (388 cone nets, 10 buffer nets and the 66 inputs of the old cones), 2.34
       times over for the neighbours that the router lays again, and 10 nets for each of the 31 cells
       that the sizing rounds may add. The factor is the one measured on the edit of trial r24a
       (932 nets rerouted for 398 changed), which ran before the bound was set

.. list-table:: Release 1.1's functional ECO, run r24, sign-off against release 1.0's final database
   :header-rows: 1

   * - Figure
     - Result
   * - Cells added / removed
     - 331 (310 cone gates, 21 buffers) / 196 (194 gates of the old cones, 2 buffers)
   * - Cells resized and moved
     - 1, the ``u_egress.status_sent`` flop, sized up and moved by one site, listed as an exception
   * - Nets rerouted
     - 735
   * - Setup at slow, func / capture (ns)
     - +0.090 / +0.076 before, +0.090 / +0.043 after
   * - Hold at fast, func / capture / shift (ns)
     - +0.087 / +0.051 / +0.022 before, +0.088 / +0.064 / +0.020 after

"Before" is release 1.0 as signed off again in r24. The edit read -3.702 ns of setup on its
extraction, the repair round brought it to +0.090 ns, and the three sizing rounds found timing met
and copied their input. The ECO took 51 minutes at 8 threads in r24 and 58 minutes in r25, where it
ran beside release 1.0's sign-off. The run record
"Functional ECO of release 1.1, run r24" gives the placements of the new gates that were tried
before this one.

Spare cells
~~~~~~~~~~~

Release 1.3 is release 1.2's function and clock tree laid out anew with a pool of spare cells, so
that a fix found after the masks are made can be done in the metal layers alone. A later metal-only
change can rewire cells but cannot add a cell, a buffer or a diode, so the pool holds all three. Die,
macros and pins stay as in ``constraints/chimaera_ecc_pins.def``, and the area that the pool takes
is recovered elsewhere in the layout, so that the block does not grow. The RTL does not change.

Pool
^^^^

The pool is sized by the kind of change it serves. Release 1.1's counter-clearing change, a
function change of two 32-bit counters of the register file, took 310 gates of 25 masters from the
kit (its cones as ``flow/eco_cone.py`` finds them in release 1.1's synthesized netlist, rebuilt
from commit db66d0f). By function they are 63 inverters, 84 ``nor2``, 65 ``nor3``, 30 ``nand2``,
15 ``nand4``, 10 ``a21oi``, 9 ``nor2b``, 6 ``and2``, 6 ``nor4``, 5 ``o21ai``, 4 ``nand3``,
3 ``and4``, 3 ``xnor2``, 2 ``and3``, 2 ``a221oi``, and one each of ``a21o``, ``nand2b`` and
``nand3b``. A module holds one gate of each of these 18 functions at its smallest size, since a
weak drive is made up by the module's ``sg13g2_buf_8``, plus an ``sg13g2_antennanp`` diode and one
or two scan flops (``sg13g2_sdfrbpq_1``).

.. list-table:: A full module
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Gates, one of each of the 18 functions
     - 18
     - 186.9
   * - ``sg13g2_buf_8``
     - 1
     - 23.6
   * - ``sg13g2_antennanp``
     - 1
     - 5.4
   * - ``sg13g2_sdfrbpq_1``
     - 1 or 2
     - 63.5 each
   * - ``sg13g2_tielo`` (8 loads each) and ``sg13g2_tiehi``
     - 8
     - 58.1

Modules stand so that every place a logic cell can take is within 185 um (``|dx| + |dy|``) of a
module's centre. ``scripts/spare_modules.py`` finds the places on a 10 um grid of the core outside
the macro halos, and picks centres greedily among the places that leave a 32 by 12 um module clear
of the halos, the channel mouths and the core edge. Module 0 beside the counters (below) counts toward the cover,
and 71 more modules complete it. They are written to ``flow/spare_modules.txt``. A chosen centre keeps the others 40 um away across and 20 um up and down, so that no two modules
overlap. The strips between the macro pairs and along the west and east edges take about a third
of the modules, because a module in the central region reaches only 185 um into a channel 700 um
long.

The module beside the register file serves the change that comes next: CODEWORDS and FAILURES
saturating instead of wrapping. Each counter then needs an all-ones detect of its 32 bits (16
``nand2``, 8 ``nor2``, 4 ``nand2``, 2 ``nor2`` and a ``nand2``) and an ``and2`` that holds the
increment off, 32 two-input gates. Both counters take 42 ``nand2``, 20 ``nor2`` and 2 ``and2``. The
counters stand at the west edge (their flops' centre was at (65.2, 1386.5) um on release 1.3's
first placement), so module 0 stands beside them in the strip west of the egress SRAM's halo, with
36 ``nand2``, 18 ``nor2``, 2 ``and2`` and four scan flops of the counters' scan group (group 3)
beyond a full module's cells. The full modules within 300 um add the rest. The longest net of such a change runs from
the farthest counter bit to module 0. On release 1.3's placement (run r38) that is
``u_reg_file.failures[30]``, 303.5 um (``|dx| + |dy|``) from module 0's gates, which the placement
estimate (0.173 fF/um) puts at about 53 fF of wire and one gate input on the flop's output. Release
1.1's change, whose gates stood where its cones' inputs were, had nets of 640 to 770 um and up to
0.466 pF extracted.

.. list-table:: The pool
   :header-rows: 1

   * - Part
     - Modules
     - Cells
     - Area (um2)
   * - Full modules
     - 71
     - 2,064
     - 24,279
   * - Module 0 at the counters
     - 1
     - 103
     - 1,047
   * - Pool
     - 72
     - 2,167
     - 25,325

The pool is 2.3% of release 1.2's cell area, tie cells included,, against the 1.0% of unused spares that release 1.3
must hold.

Connection
^^^^^^^^^^

``flow/spare_cells.tcl`` adds the modules after the first global placement, from
``flow/spare_modules.txt``. Every spare instance's name begins with ``spare_m`` and the module's
number (``spare_m07_nand2_1_0``), so that a later change and a ``[frozen]`` exception can name them.

* Gates, the buffer and the diode have every input on a ``sg13g2_tielo`` net of at most 8 loads,
  the kit's fanout limit, and their outputs open. They are placed FIRM in rows of at most 32 um and
  set dont_touch, as are their tie nets, so that placement repair, the timing ECO's sizing and
  buffer removal, antenna repair and fill leave them as they are.
* A spare flop is a scan flop with D tied low and RESET_B tied high, and its clock pin on the
  ungated root of its scan group's clock (the scan clock unit's OR gate of that group). It is not
  dont_touch, because the tree builder stops on a dont_touch sink (ODB-0370). The tree gives it a
  leaf, the clock net split and the hold repair treat it as any other register, and it is held in
  its module only during the second global placement.
* The scan stitch puts each group's spare flops into that group's four chains, the same number in
  every chain and each at its place along the chain's curve. The 80 spare flops are five a chain, 20
  a group. ``flow/spare_modules.txt`` sets each group's total, and the flow gives each full
  module's flops the groups with most registers within 150 um of the module, so that a spare flop
  stands among registers of its own group. Dealt to the modules in turn, as in run r38, 26 of the
  80 stood over 100 um from any register of their group; given by nearness (trial r38-t2), 5 did.
  The 16 chains go from 466 and 467 flops to 471 and 472.

In func, bist and capture mode a spare flop loads 0 at each clock and its output reaches only the
next flop's scan input, which scan_en keeps unselected. In shift mode it is a chain stage like any
other, and the scan chain check and the scan shift run count it. Its reset is tied off, so it holds
an unknown value until the first clock; ``flow/scan_stitch.tcl`` already ends every chain on a flop
with reset, so scan_out is known after reset. A later change that uses a spare flop connects its D,
and if needed its RESET_B, in metal, and the flop stays scanned.

Area
^^^^

``scripts/area_breakdown.tcl`` breaks release 1.2's cell area down by class from run r36's stage
databases (run record "Area breakdown of release 1.2, run r36"). At placement, 54.7% of the
1.840 mm2 free of macros and halos, the cells are logic 40.4%, scan flops 47.2%, tie cells 4.2% and
placement repair buffers 8.2%. Each source below is assigned to the bar that it pays: utilization at
placement (at most release 1.2's 54.7%) counts only what placement holds, and cell area at sign-off
(at most release 1.2's 1,116,201 um2) counts everything.

.. list-table:: Sources of area for the pool
   :header-rows: 1
   :widths: 22 38 24 16

   * - Source
     - Cause
     - Change
     - Expected
   * - Tie cells
     - The floorplan stage's ``repair_tie_fanout`` gives every tied pin a tie cell of its own: 4,882
       ``sg13g2_tiehi`` and 962 ``sg13g2_tielo`` of 7.26 um2, each with one load. The kit has no
       flop without reset, so 3,892 of them tie the RESET_B of registers without reset, and most of
       the rest tie SRAM pins.
     - ``flow/tie_share.tcl`` gathers the loads of each kind along a Hilbert curve into groups of
       at most 8 within a 40 um box after the first global placement, and keeps one tie a group.
     - about 4,800 fewer ties, -34,800 um2 at placement and at sign-off
   * - Spare pool
     - The pool above.
     - 
     - +25,300 um2 at placement and at sign-off
   * - Spare flops' clock and hold
     - 80 more sinks on the group trees, and their scan inputs in the hold repair.
     - 
     - about +1,000 um2 at sign-off
   * - Data transition
     - Placement repair works to the kit's default transition limit of 2.507 ns. On release 1.2's
       placement 1,546 pins were over 1.0 ns at slow, and the worst setup path of r36 spent 1.93 ns
       of 5.93 ns in two stages at 1.46 and 0.93 ns of slew (finding 2 of the review of release
       1.2).
     - ``flow/pre_resize.tcl`` sets 1.2 ns for placement repair alone. A trial at 1.0 ns (run
       r38-p2) took 8,100 um2 more at placement, 256 resized cells and 353 more buffers, which
       would leave the cell area within about 1,500 um2 of its bar.
     - about +3,000 um2 at placement and at sign-off
   * - SRAM output registers
     - About 450 of the 896 registers at SRAM outputs stood over 100 um from their read pin in
       release 1.2, and their nets took placement buffers (finding 3 of the review of release 1.2).
     - ``flow/sram_registers.tcl`` places each beside its pin, just outside the pin edge's halo,
       and holds it there through the second global placement.
     - a few hundred um2 of buffers fewer; none counted

Utilization at placement is then expected at about 54.3% and the cell area at sign-off at about
1,110,000 um2. ``scripts/check_floorplan.tcl`` fails above 54.7% at placement beside its 52% within
3 points, and the goal on ``cell_area_um2`` in ``signoff/chimaera_ecc.toml`` is release 1.2's
1,116,201 um2.

Progress against the plan
^^^^^^^^^^^^^^^^^^^^^^^^^

Run r38 placed the pool at 54.38% (1,000,531 um2, record "Release 1.3: spare cells and recovered
area, trial placements r38-p1 to r38-p3 and run r38"). The ties went from 5,844 cells to 993,
35,207 um2 less, the pool took 25,327 um2, and the transition limit's buffers took 4,213 um2. The
spare pool check passed on the placed database, with the farthest logic cell 190.7 um from a full
module. The clock tree stage then ended at -0.577 ns of setup on the global route, against
-0.020 ns in release 1.2, with the hold repair putting half as many delay cells again on the
``ch_data`` input paths. The groups' trees came out 0.25 to 0.3 ns deeper as built (registers'
mean 3.395 ns against 3.111 ns), and the macros' root chain took 8 delay stages against 6. A trial
without the SRAM output register move (r38-t1) came out deeper still (3.569 ns), and so did one
whose spare flops stand among registers of their own group (r38-t2, 3.581 ns), so neither is the
cause, which is not yet found. The register move costs 5,440 um2 of placement buffers and
100 mm of scan wiring at placement (r38-t1 against r38), and crowds the channels, whose global
route cells reach full capacity where the 128 output registers of each pair stand
(``runs/congestion_r38.png``). The sign-off figures of this plan are not yet measured.

Until that cause is found, the flow leaves release 1.3's placement additions out: ``RELEASE_1V3``
in ``flow/config.mk`` is 0 by default, which skips the SRAM output register move, the tie sharing,
the spare modules and the placement repair limit, so main builds release 1.2's placement. With
``RELEASE_1V3=1`` the flow adds them as above, and the spare pool check then runs among the own
checks. CI places that form in a variant of its own (``FLOW_VARIANT=spares``) and runs the spare
pool check and its test on it.

Run time
~~~~~~~~

``make signoff`` runs at 8 threads and builds one layout. It runs the flow, the placed-design checks
and the timing ECO, then ``scripts/signoff_release.sh``, which signs off the ECO's layout with one
``signoff run --release`` and runs the own checks beside it, since they read only the final layout.
The shift spacing check (``scripts/check_shift_spacing.py``) reads sign-off's report, and ``make
clock-breakdown``, the register spread check and ``make clock-reach`` follow. Each step's log is kept
in ``build/signoff_logs/``, and every verdict is printed before the outcome. The register spread
check misses above its target of 1.0 ns, which counts as OPEN while its row stands in
``signoff/pending``, and above 1.414 ns, the figure that release 1.2 listed for that missed target,
it prints ``CLOCK_SPREAD WORSE`` and exits with status 2, which makes the outcome FAIL. Release 1.2's ``make
signoff`` (3bce1a4) also proved the final netlist against release 1.1's synthesized RTL, because
release 1.2 changed only the clock structure of release 1.1's RTL. Release 1.2.1's register port
differs from release 1.1's by design, so that proof would fail and is left out. ``make equiv-1v1``
still runs it after ``make release-1v1-synth``.

One sign-off run cannot give both the record and the release verdict: the tool refuses
``--record`` with ``--release`` ("CI and releases compare figures with the record; write it in a
run of your own", tried on r29's layout). A release run repeats every check of a plain run and adds
the record's comparison, so ``make signoff`` runs the release alone, and the record is written
beforehand by ``make signoff-record`` on a layout of the same commit (the flow and the ECO repeat
exactly at 8 threads) and committed. Until release 1.2's first release run, ``make signoff`` ran a
plain run with ``--record`` and then the release run, which repeated its checks (31 minutes in
r29).

Run r36 timed this form from a clean checkout at 8 threads: 3 h 15 min in all.

.. list-table:: Stage times of make signoff of release 1.2, run r36 (minutes)
   :header-rows: 1

   * - Stage
     - Minutes
   * - Release 1.1's synthesis for the proof, release 1.2's synthesis and floorplan
     - 2.5
   * - Placement
     - 11
   * - Clock tree stage
     - 17
   * - Global route
     - 7
   * - Detailed route, fill, final report and GDS
     - 35
   * - Placed-design checks
     - 1.5
   * - Timing ECO (first round 55, with three antenna rounds of 19; later rounds 25)
     - 82
   * - Release run, own checks beside it (14)
     - 25
   * - Proof against release 1.1's RTL, shift spacing, clock breakdown, register spread
     - 12

r29's flow took 126 minutes on the same stages and made the same routed database; the machine's
load during r29 is not recorded, and the difference was not looked into. For part of r36's timing
ECO a trial ECO ran beside it at 6 threads.

Releases 1.0 and 1.1 were signed off by the two-release form of the target at commit db66d0f. There
it made release 1.0 first, then signed off release 1.0 at 4 threads beside the functional ECO of
release 1.1 at 8, and signed off release 1.1 after it. Run r25 measured that target in one run from
a clean checkout (run record "One make signoff of both releases from a clean checkout, run r25",
section "Stage times").

.. list-table:: Stage times of make signoff with both releases at db66d0f, run r25 (minutes)
   :header-rows: 1

   * - Stage
     - Minutes
     - Runs
   * - Release 1.1's tree and synthesis, release 1.0's synthesis
     - 2.5
     - on the path
   * - Release 1.0 flow to GDS and placed-design checks
     - 123
     - on the path
   * - Release 1.0 timing ECO
     - 83
     - on the path
   * - Release 1.0 sign-off, own checks and release run, 4 threads
     - 61, 22 and 70
     - beside the functional ECO and release 1.1's sign-off
   * - Functional ECO, sizing rounds, final report and GDS
     - 58
     - on release 1.1's branch
   * - Release 1.1 sign-off, with its own checks beside it (21)
     - 37
     - on release 1.1's branch
   * - Release 1.1 release run
     - 36
     - on release 1.1's branch

The whole target took 6 h 2 min, over the goal of about 5 hours. The two branches after the timing
ECO ran side by side on 12 of the 15 cores, and each of their stages took 14 to 37% longer than in
r24, where fewer runs shared the machine. The flow to GDS repeated the work of r22 and r23 and took
about 1.5 times as long as in r22, as did the parts of the timing ECO that r22 had. The run record
"Review of release 1.1, run time and weak drivers on run r25" puts this on the slower machine that
r23 and r25 ran on, by elimination. At db66d0f, running each release run beside its sign-off at 4
threads each was estimated to take about 50 minutes off release 1.0's branch. It was not tried, and
main's target keeps the release run after the sign-off.
