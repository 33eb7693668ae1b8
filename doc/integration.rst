Chimaera-ECC integration notes
==============================

Chimaera-ECC is a hard macro of the eMMC controller in IHP SG13G2. It is one flat block of about
51,000 logic cells and 14 RM_IHPSG13_2P_256x32_c2_bm_bist macros, clocked at 7.0 ns, with its
channel input on the west edge, its payload output on the east edge and every other signal on the
north edge. This document tells you what the chip needs to know to place it, feed it, clock it,
test it and start its memory test. The ports, registers and handshakes themselves are specified in
the document "Chimaera-ECC interface".

The block is not signed off (see `Open items`_). Every figure here names the run that made it. The
figures come from run r16, the latest routed layout, and its sign-off run, and they will be taken
again from the final run. Where a figure comes from a session of its own rather than from a report
of the flow or of sign-off, the text says how it was measured.


Outline and pins
----------------

.. list-table:: Outline, run r16
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,361.60 x 1,523.34 um, origin at the south-west corner
   * - Core
     - 2,342.40 x 1,500.66 um at (9.60, 11.34) um
   * - Layers used
     - Metal1 to Metal5 for signals and clocks, Metal1, Metal5, TopMetal1 and TopMetal2 for the grid
   * - Supply pins
     - ten TopMetal2 taps, five a rail, on the north and south edges

Route nothing over the block. It wires its own signals on Metal1 to Metal5, and its grid covers the
whole core on TopMetal1 and TopMetal2.

Every signal pin is a rectangle at the die edge, 0.72 um deep into the die and 0.20 um wide. The
table gives the span of each group along its edge, as x for the north edge and y for the west and
east edges, read from the final database of run r16. The pin placer orders the pins within each
span, so the order can change from run to run.

.. list-table:: Signal pins by edge, run r16
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``ch_data``, ``ch_valid``, ``ch_last``, ``ch_ready``
     - 67
     - West
     - Metal3
     - y 562.38 to 639.66
   * - ``pl_data``, ``pl_valid``, ``pl_last``, ``pl_ready``
     - 67
     - East
     - Metal3
     - y 1,370.46 to 1,508.22
   * - ``reg_*``, including ``reg_clk`` and ``reg_rst_n``
     - 77
     - North
     - Metal2
     - x 823.20 to 1,061.28
   * - ``mbist_done``, ``mbist_fail``, ``scan_clk``, ``scan_out``, ``test_mode``, ``core_rst_n``
     - 21
     - North
     - Metal2
     - x 1,062.24 to 1,081.44
   * - ``scan_in``, ``scan_en``, ``core_clk``
     - 18
     - North
     - Metal2
     - x 1,283.04 to 1,299.36
   * - ``st_valid``, ``st_word``, ``st_ready``
     - 34
     - North
     - Metal2
     - x 1,300.32 to 1,332.00

The south edge has no signal pin.


Supply
------

The block is fed at ten TopMetal2 taps and nowhere else. Each tap is 104 um wide along the edge and
runs 41.34 um from the die edge into the block, where it joins the ends of five TopMetal1 straps of
its net. Land the chip's straps on the taps. The taps are wider than 5 um, so a chip TopMetal2 line
must keep 5 um from a tap where the two run side by side for more than 50 um (rule TM2.bR).

The tap currents come from the grid analysis of ``scripts/check_ir.tcl``'s functional scenario on
the final database of run r16 (every lane flipping, both Chien units running, the next codeword
loading and the previous one unloading, typical corner). Each is the sum of the currents in the grid
resistors at the tap's sources, read from the analysis's current report. The VDD figures come from a
run at the peak itself and the VSS figures from the check's own run, scaled to the peak (see `Supply
drop`_). The peak is 587.4 mW, and the grid is specified at 1.25 times that, 734.3 mW or 612 mA a
rail.

.. list-table:: Taps from west to east, run r16
   :header-rows: 1

   * - Net
     - Edge
     - x (um)
     - Functional peak (mA)
     - 1.25 x peak (mA)
   * - VSS
     - South
     - 189.6 to 293.6
     - 108
     - 135
   * - VDD
     - North
     - 201.6 to 305.6
     - 74
     - 92
   * - VDD
     - South
     - 657.6 to 761.6
     - 135
     - 168
   * - VSS
     - North
     - 669.6 to 773.6
     - 98
     - 123
   * - VSS
     - South
     - 1,125.6 to 1,229.6
     - 80
     - 100
   * - VDD
     - North
     - 1,137.6 to 1,241.6
     - 75
     - 94
   * - VDD
     - South
     - 1,593.6 to 1,697.6
     - 135
     - 169
   * - VSS
     - North
     - 1,605.6 to 1,709.6
     - 96
     - 120
   * - VSS
     - South
     - 2,061.6 to 2,165.6
     - 108
     - 135
   * - VDD
     - North
     - 2,073.6 to 2,177.6
     - 71
     - 89

Each south VDD tap carries about 28% of the VDD current and each north one about 15%.

Supply drop
~~~~~~~~~~~

Static drops of the chip and the block add. The block takes 2% of 1.2 V (24 mV) on each rail at
1.25 times its functional peak, measured from its taps as ideal sources, and the sign-off limit of
1.6% at the workload follows from it. The chip's grid and package must hold the taps within the rest
of the chip's budget while they carry the currents above.

.. list-table:: Static drop inside the block, run r16
   :header-rows: 1

   * - Scenario
     - Power
     - VDD
     - VSS
     - Limit
     - Source
   * - Workload (bench run workload)
     - 121.4 mW
     - 3.98 mV (0.33%)
     - 3.84 mV (0.32%)
     - 1.6% (19.2 mV)
     - sign-off ir
   * - 1.25 x functional peak
     - 734.3 mW
     - 19.5 mV (1.62%)
     - 10.9 mV (0.91%)
     - 24 mV
     - own check, scaled (see below)
   * - 1.25 x shift power
     - 154.6 mW
     - 3.7 mV
     - 3.0 mV
     - 24 mV
     - own check, scaled (see below)

The own check, ``scripts/check_ir.tcl``, reports VDD 35.04 mV and VSS 19.60 mV at 1.25 times the
functional peak on run r16, and 6.58 mV and 5.36 mV in shift. Its analysis carried more power than
it states. The power engine adds the power that the check sets on each instance to the power that it
computes itself from the same activities, so the sources delivered 1,101 mA a rail (1,322 mW) in the
functional scenario and 232 mA in shift, which is 2.25 times the peak. The same analysis run without
the set powers drew 489.5 mA from the VDD taps (587 mW) and dropped 15.6 mV on VDD. The grid is
linear, so the table gives the check's drops times 1.25 / 2.25. The VSS and shift figures rest on
that scaling alone and were not measured at 1.25 times.

The worst cells lie in the east margin at x 2,303 to 2,338 um, y 1,164 um (the DOUT flops of
``u_pin_pair1`` and the clock buffers beside them), where VDD stacks stand about 50 um apart. The
worst VSS cells lie near (1,281, 306) um.


Clocks
------

The port delays of the block count from the mean clock arrival at its registers, so a chip-level
tree must deliver ``core_clk`` to the block one insertion delay ahead of the neighbours' registers.
The table gives the registers' mean arrival from the clock pin in func mode at the slow and fast
corners, from the sign-off run of r16. The range at the slow corner and the macro clock advance
below were measured in an OpenSTA session on the final database of r16 with sign-off's extracted
parasitics and ``constraints/func.sdc``.

.. list-table:: Clock insertion delay, func mode, run r16
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Mean, slow
     - Mean, fast
     - Range, slow
   * - ``core_clk``
     - 7.0 ns
     - 7,416
     - 4.311 ns
     - 1.895 ns
     - 3.811 to 5.416 ns
   * - ``reg_clk``
     - 20.0 ns
     - 58
     - 1.167 ns
     - 0.492 ns
     - 1.152 to 1.194 ns
   * - ``scan_clk``
     - 10.0 ns, test only
     - 4 (the divider)
     - 0.390 ns
     - 0.161 ns
     - 0.370 to 0.411 ns

In capture mode the group clocks pass the test side of the group clock muxes, and the mean
``core_clk`` arrival is 5.918 ns at slow and 2.486 ns at fast. In shift mode sign-off gives the
registers' mean arrival of ``shift_clk0`` to ``shift_clk3`` as 4.980, 4.457, 4.987 and 5.104 ns at
slow, and 2.040, 1.856, 2.080 and 2.070 ns at fast.

The macros' clock pins are clocked ahead of the registers to cover the macros' input hold. The
advance is the registers' mean arrival less the rising arrival at each macro clock pin.

.. list-table:: Macro clock advance, func mode, run r16
   :header-rows: 1

   * - Corner
     - Registers' mean
     - A_CLK arrival (14 macros)
     - Advance
   * - slow
     - 4.311 ns
     - 3.074 to 3.605 ns, mean 3.203 ns
     - 0.71 to 1.24 ns, mean 1.11 ns
   * - fast
     - 1.895 ns
     - 1.353 to 1.709 ns, mean 1.433 ns
     - 0.19 to 0.54 ns, mean 0.46 ns

The two macros of ``u_hd_pair2`` are the latest (3.604 and 3.605 ns at slow). The others lie
between 3.074 and 3.186 ns.


Port timing
-----------

The constraints give every port a budget against the mean register arrival of its clock, the same
at every corner. They assume an sg13g2_buf_4 driving every input and 20 fF on every output. Clock
uncertainty is 0.21 ns for setup and 0.05 ns for hold, and every cell and net is derated by 5% each
way.

.. list-table:: Port budgets in func, capture and bist modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max
     - Min
   * - ``ch_*``
     - ``core_clk``
     - 4.55 ns (65%)
     - 0 ns
   * - ``pl_*``, ``st_*``, ``mbist_*``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.15 ns (45%)
     - 0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 8.0 ns (40%)
     - 0 ns

In shift mode every signal port has 8.0 ns (40% of 20 ns) each way against the shift clock of the
group that holds its register: ``scan_in[k]`` and ``scan_out[k]`` against the clock of group k / 4,
``ch_*`` against ``shift_clk1``, every other port against ``shift_clk3``. In func mode the resets are
bounded by 7.0 ns to their synchronizers and may switch at any time.

Seen from the clock pin, an input with the full budget arrives at the block's pin 4.55 ns plus the
insertion delay after the ``core_clk`` edge at that pin, 8.86 ns at slow. The same OpenSTA sessions,
one for each corner, gave the worst slack at the ports of run r16.

.. list-table:: Worst slack at the ports, func mode, run r16
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``ch_data``, ``ch_valid``, ``ch_last``
     - 0.143 ns
     - 0.175 ns
   * - ``ch_ready``
     - 1.293 ns
     - 0.184 ns
   * - ``pl_ready``
     - -0.076 ns
     - 0.313 ns
   * - ``pl_data``, ``pl_valid``, ``pl_last``
     - 2.528 ns
     - 0.005 ns
   * - ``st_ready``
     - 0.305 ns
     - 0.155 ns
   * - ``st_word``, ``st_valid``
     - 2.051 ns
     - 0.015 ns
   * - ``mbist_done``, ``mbist_fail``
     - 2.735 ns
     - 0.149 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 8.282 ns
     - 0.096 ns
   * - ``reg_ack``, ``reg_rdata``
     - 10.989 ns
     - 0.174 ns
   * - ``scan_in``
     - 1.425 ns
     - -0.011 ns
   * - ``scan_out``
     - 0.156 ns
     - 0.135 ns

``pl_ready`` misses setup into the payload port flops by 76 ps, and ``scan_in[11]`` misses hold by
11 ps into the scan input of its first flop.


Resets
------

Both resets are asserted low and asynchronously, and each is released through two flops of its own
clock. Hold each one low for at least 100 ns. That covers a core reset that reaches the register
handshake in ``reg_clk``, about 80 ns with one late synchronizer resolution.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 100 ns
     - the whole decoder, its registers and counters, and a running memory test
   * - ``reg_rst_n``
     - 100 ns
     - the register port and its handshake. The decoder keeps running and the registers keep
       their values

Change ``test_mode`` only while both resets are asserted. In test mode the reset synchronizers are
bypassed and the reset ports act directly, and the tester holds both released while it shifts and
captures. What each port shows during and after a reset is given in the document "Chimaera-ECC
interface", section "Resets". On run r16 recovery at the register flops met with 0.381 ns at slow
and removal with 0.318 ns at fast, and the four-state simulation of the final netlist
(``scripts/run_four_state.sh``) found no control output unknown after reset.


Test
----

The block has full scan in 16 chains. ``scan_clk`` runs at 100 MHz, and a divider in the block makes
four 50 MHz shift clocks from it, one for each scan group, so that the four groups shift 5 ns apart
and the peak shift current stays low.

Shift and capture
~~~~~~~~~~~~~~~~~

#. With both resets asserted, set ``test_mode`` high, then release both resets.
#. Stop ``core_clk`` and ``reg_clk`` low, and ``scan_clk`` at either level. Raise ``scan_en``.
#. Run ``scan_clk`` at 10 ns. Group 0 shifts on the first rising edge of ``scan_clk`` after
   ``scan_en`` rose and on every second rising edge after it, group 1 on the falling edge that
   follows it, group 2 on the next rising edge and group 3 on the next falling edge. Every group
   thus shifts once in each 20 ns shift cycle, at 0, 5, 10 and 15 ns into it.
#. Change ``scan_in[k]`` up to 8.0 ns after an edge of group k / 4, and strobe ``scan_out[k]`` in the
   8.0 ns before the next edge of that group. Both times count from the group's mean clock arrival
   (see `Clocks`_). A full load takes 467 shift cycles, 9.34 us.
#. Stop ``scan_clk`` and lower ``scan_en``, with ``core_clk`` and ``reg_clk`` still low. Every shift
   clock falls, and the divider stays reset while ``scan_en`` is low.
#. Capture with ``core_clk`` and ``reg_clk`` pulses at their functional periods. Every group then
   runs on ``core_clk`` or ``reg_clk`` through the open gate of its group clock, the clock gates keep
   their functional enables, and the macros work as in functional operation.
#. Stop ``core_clk`` and ``reg_clk`` low again and raise ``scan_en`` to unload.

Never leave ``core_clk`` or ``reg_clk`` high when ``scan_en`` changes. A functional clock stopped
high holds its group's gate output high, and the group loses shift edges. While ``scan_en`` is high
the macros' enables are held low, so shifting writes no memory. The functional outputs follow their
port flops during shift.

Chains
~~~~~~

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` in scan group k / 4 and never leaves its group.
The chains of run r16 hold 7,470 flops. ``scripts/check_scan_chains.tcl`` found every chain whole
and in its group, and ``scripts/run_scan_shift.sh`` flushed every chain through the final netlist,
with each group clocked once a cycle at 0.01, 5.01, 10.01 and 15.01 ns into the cycle.

.. list-table:: Scan chains, run r16
   :header-rows: 1

   * - Chain
     - Group
     - Flops
     - Last flop, before ``scan_out``
   * - 0
     - 0
     - 467
     - ``u_load_syndrome.syndrome[516]``
   * - 1
     - 0
     - 467
     - ``u_hd_pair0.u_mbist_pair.fail[0]``
   * - 2
     - 0
     - 467
     - ``u_bf_array.store_group[0].row_q[24]``
   * - 3
     - 0
     - 467
     - ``u_bf_array.lane_group[0].hd_q[11]``
   * - 4
     - 1
     - 467
     - ``u_hd_pair1.a_men[0]``
   * - 5
     - 1
     - 467
     - ``u_egress.status_sent``
   * - 6
     - 1
     - 467
     - ``u_bf_array.store_group[1].row_q[219]``
   * - 7
     - 1
     - 466
     - ``u_bf_array.lane_group[1].hd_q[1]``
   * - 8
     - 2
     - 467
     - ``u_bf_array.t1_row[8]``
   * - 9
     - 2
     - 467
     - ``u_egress.read_last_d2``
   * - 10
     - 2
     - 467
     - ``u_load_syndrome.syndrome[222]``
   * - 11
     - 2
     - 467
     - ``u_hd_pair2.b_men[0]``
   * - 12
     - 3
     - 467
     - ``u_mbist.bist_failed``
   * - 13
     - 3
     - 467
     - ``u_bf_array.lane_group[3].mask_q[11]``
   * - 14
     - 3
     - 467
     - ``u_egress.pl_data[2]``
   * - 15
     - 3
     - 466
     - ``u_bf_array.lane_group[3].hd_q[1]``

Each chain ends on a flop with a reset, so ``scan_out`` is known after reset. The flow writes the
full order of each chain to ``scan_chains.txt`` in the results folder of its run. The register
port's flops in group 3 sit on a ``reg_clk`` branch of ``shift_clk3`` that runs about 3 ns ahead of
the group's core branch, and chain 12 enters and leaves that branch once.


Memory test
-----------

You start the memory test through the register port. The block first drains its datapath, then
runs March C- on all 14 macros at once, first on a solid background and then on a checkerboard, and
restarts the decoder with empty banks. The drain and the handshake are given in the document
"Chimaera-ECC interface", section "Memory BIST".

#. Write 1 to CONTROL bit 0 (address 0x0C). ``mbist_done`` falls and BIST_STATUS reads busy.
#. Wait for ``mbist_done``, or read BIST_STATUS until done is set.
#. Read BIST_STATUS.fail, or ``mbist_fail``, and BIST_FAIL for the macro that failed.

.. list-table:: Memory test results
   :header-rows: 1

   * - Register or port
     - Bit
     - Meaning
   * - BIST_STATUS (0x10)
     - 0
     - busy, the drain or the march is running
   * - BIST_STATUS (0x10)
     - 1
     - done, from the end of a run until the next start
   * - BIST_STATUS (0x10)
     - 2
     - fail, the OR of BIST_FAIL
   * - BIST_FAIL (0x14)
     - 13:0
     - the fail flag of each macro of the last run, see `Memory test on the final netlist`_
   * - ``mbist_done``, ``mbist_fail``
     -
     - done and fail as ports, in ``core_clk``

The march takes 5,120 cycles and a run from an idle block about 5,140 cycles, 36 us at 7.0 ns. The
drain adds the time that the accepted codewords need to leave the block. It waits as long as
``pl_ready`` or ``st_ready`` is held low, and for the ``ch_last`` of an open frame. A core reset
during the test aborts it.

Memory test on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test passes on all 14 macros in simulation of the final netlist of run r16. The sign-off
run of r16 (``build/signoff/final``, verdict OPEN) simulated the bench run ``mbist`` on that netlist
in its gatesim check, item ``final/test=mbist``, from three random initial states and from all ones,
and all four passed. The netlist is the one that sign-off writes from the final database of r16
(``6_final.odb``) without its physical-only cells, flattened and simulated in Verilator 5.046 with
zero delays, with the kit's behavioral model of the macro. The simulation checks function only and
none of the macros' timing.

In that sign-off run the bench started six runs in ``mbist``: on an idle block, with a second start
while busy, in mid-load, in mid-decode, with ``pl_ready`` held low for 3,000 cycles and in a long
frame. The bench run ``dr5`` started a seventh between codewords. For every run the bench checks
that:

* ``mbist_done`` falls within 40 cycles of the start, BIST_STATUS reads busy (0x1) and CONTROL
  reads 0,
* after ``mbist_done`` rises, BIST_STATUS reads done with no fail (0x2), ``mbist_fail`` is low and
  BIST_FAIL reads 0, so the sticky fail flag of every macro is clear,
* no beat of a new frame is accepted from the start until the end, and a frame that was open is
  completed.

A run on an idle block must take 5,080 to 5,280 cycles. The bench also checks that the registers
keep their values across a run and that the traffic after each run decodes correctly.

On the final netlist the idle runs took 5,116 to 5,126 cycles from the CONTROL write, and the run
with ``pl_ready`` held low took 8,307 to 8,322.

.. list-table:: Macros and their fail flags
   :header-rows: 1

   * - BIST_FAIL bit
     - Macro
     - Instance
     - Compared in
     - Slot
   * - 0
     - hd0 macro 0
     - ``u_hd_pair0.u_hd0_ram.u_macro``
     - ``u_hd_pair0.u_mbist_pair``
     - west 1
   * - 1
     - hd0 macro 1
     - ``u_hd_pair1.u_hd0_ram.u_macro``
     - ``u_hd_pair1.u_mbist_pair``
     - west 3
   * - 2
     - hd0 macro 2
     - ``u_hd_pair2.u_hd0_ram.u_macro``
     - ``u_hd_pair2.u_mbist_pair``
     - east 1
   * - 3
     - hd0 macro 3
     - ``u_hd_pair3.u_hd0_ram.u_macro``
     - ``u_hd_pair3.u_mbist_pair``
     - east 3
   * - 4
     - hd1 macro 0
     - ``u_hd_pair0.u_hd1_ram.u_macro``
     - ``u_hd_pair0.u_mbist_pair``
     - west 2
   * - 5
     - hd1 macro 1
     - ``u_hd_pair1.u_hd1_ram.u_macro``
     - ``u_hd_pair1.u_mbist_pair``
     - west 4
   * - 6
     - hd1 macro 2
     - ``u_hd_pair2.u_hd1_ram.u_macro``
     - ``u_hd_pair2.u_mbist_pair``
     - east 2
   * - 7
     - hd1 macro 3
     - ``u_hd_pair3.u_hd1_ram.u_macro``
     - ``u_hd_pair3.u_mbist_pair``
     - east 4
   * - 8
     - pin macro 0
     - ``u_pin_pair0.u_pin_ram0.u_macro``
     - ``u_pin_pair0.u_mbist_pair``
     - west 5
   * - 9
     - pin macro 1
     - ``u_pin_pair0.u_pin_ram1.u_macro``
     - ``u_pin_pair0.u_mbist_pair``
     - west 6
   * - 10
     - pin macro 2
     - ``u_pin_pair1.u_pin_ram0.u_macro``
     - ``u_pin_pair1.u_mbist_pair``
     - east 5
   * - 11
     - pin macro 3
     - ``u_pin_pair1.u_pin_ram1.u_macro``
     - ``u_pin_pair1.u_mbist_pair``
     - east 6
   * - 12
     - payload macro 0
     - ``u_egress.u_payload_ram0.u_macro``
     - ``u_egress.u_mbist_pair0``
     - west 7
   * - 13
     - payload macro 1
     - ``u_egress.u_payload_ram1.u_macro``
     - ``u_egress.u_mbist_pair1``
     - east 7

Slots are counted from the south in each macro column. The top-level bench injects no fault, so it
shows that every flag stays clear on good macros but not that a faulty macro sets its flag. The unit
bench ``tb/unit/mbist_tb.sv`` covers that on the RTL of the test logic with stuck data, address and
guard faults. It was not run again for this document.


Power
-----

.. list-table:: Power, run r16
   :header-rows: 1

   * - Scenario
     - Power
     - Source
   * - Workload: the bench run workload, 24 codewords back to back, with the activities that
       sign-off simulated, typical corner
     - 121.4 mW (clock 60.1, registers 37.7, logic 12.2, macros 11.4 mW)
     - sign-off power
   * - Functional peak: every lane flipping, both Chien units, load and unload, every macro reading
       and writing every cycle, typical corner
     - 587.4 mW, 734.3 mW at 1.25 times
     - ``scripts/check_ir.tcl``
   * - Shift: every scan flop toggling at 50 MHz, macros idle, typical corner
     - 123.7 mW, 154.6 mW at 1.25 times
     - ``scripts/check_ir.tcl``

The workload decodes 24 codewords in 103.7 us with 12.6 uJ.


Open items
----------

Run r16 is not signed off. ``signoff/pending`` lists every miss of its sign-off run with its figure
and cause. In short:

* Setup and hold are not met. At slow, setup in func misses by up to 3.567 ns at 1,245 endpoints,
  and hold by 1.185 ns. At fast, hold in func misses by 0.822 ns at 321 endpoints. In shift, setup
  misses by 5.092 ns at slow and hold by 2.884 ns, the worst hold between the register port's
  ``reg_clk`` branch and group 3. No repair ran on the routed layout of r16.
* Slew and load exceed the Liberty limits on 418 and 215 pins, and one clock buffer drives 32 loads.
* Clock pin slew is up to 983.8 ps at typical against 150 ps. Port register skew is 0.880 ns at
  slow in func against 0.5 ns, and 3.133 ns at the register port in shift against 0.6 ns.
* DRC has 322 markers (TopVia1 and Metal5 at the grid's east edge), and one net breaks the antenna
  rule. LVS is clean.
* The IR drop at 1.25 times the functional peak stands in the pending list at 35.04 mV on VDD, the
  own check's figure, against 24 mV. Scaled to the power that the analysis should have carried, it
  is 19.5 mV (see `Supply drop`_).
* Twelve ``scan_in`` ports meet their first flop with no buffer.

Function, equivalence of the final netlist with the RTL, LVS, routing, the grid, power and static IR
drop at the workload pass in the same sign-off run. Beyond it, the macros' pins have no antenna data
in their LEF, so no check sees their antenna ratio, and the kit's stricter antenna deck has not been
run on the GDS.
