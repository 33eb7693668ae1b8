Chimaera-ECC integration notes
==============================

Chimaera-ECC is a hard macro of the eMMC controller in IHP SG13G2. It is one flat block of about
51,000 logic cells and 14 RM_IHPSG13_2P_256x32_c2_bm_bist macros, clocked at 7.0 ns, with its
channel input on the west edge, its payload output on the east edge and every other signal on the
north edge. This document tells you what the chip needs to know to place it, feed it, clock it,
test it and start its memory test. The ports, registers and handshakes themselves are specified in
the document "Chimaera-ECC interface".

Sign-off passed releases 1.0, 1.1 and 1.2, each built by one clean ``make signoff``. Release 1.2.1
is not signed off, and the GDS of every release breaks rules of the kit that sign-off does not
check (see `Releases`_, `Sign-off`_ and `What sign-off does not cover`_). Every
figure here names the run that made it. The figures come from run r24, the layout of release 1.1,
from release 1.1's sign-off run of it and from the project's own checks on it. Where a figure comes
from a measurement of its own rather than from a report of the flow or of sign-off, the text says how
it was measured. The script ``scripts/integration_figures.sh`` prints every one of them from a build
folder. Run r24's figures were collected at the time with the flow variant ``clear`` and
``SIGNOFF_NAME=chimaera_ecc_clear``, the names of release 1.1's results and sign-off in that build.
For the current layout, run ``scripts/integration_figures.sh build``, which reads the timing ECO's
variant ``eco`` and the default sign-off name ``chimaera_ecc``.


Releases
--------

Release 1.1 changes only the two statistics counters. A register write of any value to CODEWORDS
(0x18) or FAILURES (0x1C) clears that counter and leaves the other one counting. A status word that
is sent in the cycle of the write is counted after the clear, so the counter written then reads 1,
and FAILURES does so only if that word has success = 0. Release 1.0 ignores writes to both counters,
which then keep counting. Both are specified in the document "Chimaera-ECC interface", section
"Registers". Release 1.1's sign-off simulated the bench run ``registers``, which includes the counter
clears, on the final netlist of run r24 from four initial states, and all four passed.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Layout
     - Write to CODEWORDS or FAILURES
     - Views from ``make handoff``
   * - 1.0
     - run r23, rebuilt by run r25 at commit db66d0f
     - ignored
     - at db66d0f, with ``HANDOFF_RELEASE=1.0``
   * - 1.1
     - run r24, a functional ECO on the final database of r23, rebuilt by run r25 at commit db66d0f
     - clears the counter
     - at db66d0f, by default
   * - 1.2
     - run r36, one ``make signoff`` at commit 3bce1a4
     - clears the counter
     - at 3bce1a4, from the timing ECO's final database
   * - 1.2.1
     - run r42, release 1.2's flow on the repaired register port (flow 0a01c7a, ECO fe298fc, one
       more later round 51445c1); not signed off (see `Sign-off`_)
     - clears the counter
     - from run r42's final database (``make handoff`` at 51445c1 or later with that layout in
       ``build/``); a clean ``make signoff`` of main builds another layout, not yet signed off

Release 1.1 was made on the routed layout of release 1.0 (see the document "Physical design",
section "Functional ECO"). The ECO adds 310 gates of the counters' new next-state logic and removes
196 old ones. Its repairs add a few more cells and size up one flop. Ports, pins,
outline, clock tree and every other placed cell of r23 stay where they were. The figures in these
notes are those of r24 and apply to release 1.1. Release 1.0's figures are those of run r23, given
in these notes as they stood at commit cff2cf2, and they remain valid for release 1.0's views.
Release 1.2 keeps release 1.1's die, macros and pins with a new layout and clock tree, signed off
in run r36. The figures here are release 1.1's unless release 1.2 is named.

Release 1.2.1 changes the register port at a core reset alone: ``reg_ack`` falls as ``core_rst_n``
asserts, so an acknowledge that was on its way when the core reset began no longer rises inside the
reset, where a host could take it for its next access. It is laid out anew by release 1.2's flow,
with the same die, macros, pins and clock structure. The tables named release 1.2.1 here hold run
r42's figures, collected by ``scripts/integration_figures.sh`` from that layout's release run and
own checks; those named release 1.2 hold run r36's. Run r42's sign-off gave setup +0.152 ns, hold
+0.029 ns, port skew 0.452 ns against 0.6 ns in shift mode (0.380 ns against 0.5 ns in func), clock
power 30.52 mW and power 92.01 mW; its runs are in the record "Release 1.2.1: run r41 and the timing
ECO's repairs of run r40's misses". Balance the chip's clock tree to release 1.2.1's means below
when you take release 1.2.1's views.


Outline and pins
----------------

.. list-table:: Outline, run r24
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,361.60 x 1,523.34 um, origin at the south-west corner
   * - Core
     - 2,342.40 x 1,500.66 um at (9.60, 11.34) um
   * - Layers used
     - Metal1 in the cells, Metal2 to Metal5 for signal and clock wires, Metal1, Metal5, TopMetal1
       and TopMetal2 for the grid
   * - Supply pins
     - ten TopMetal2 taps, five a rail, on the north and south edges

Route nothing over the block. Its cells and signal wires take Metal1 to Metal5, and its grid covers
the whole core on TopMetal1 and TopMetal2.

Every signal pin is a rectangle at the die edge, 0.72 um deep into the die and 0.20 um wide. The
table gives the span of each group along its edge, as x for the north edge and y for the west and
east edges, read from the final DEF of run r24. The pin placer orders the pins within each
span, so the order can change from run to run.

.. list-table:: Signal pins by edge, run r24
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
must keep 5 um from a tap where the two run side by side for more than 50 um (rule TM2.bR). In
layouts from main's current flow each tap carries eight slits (TopMetal2 slit, 134/24) in the GDS,
which the LEF does not show; the taps of release 1.2.1's GDS (run r42) have none. A chip strap that
joins a tap and is wider than 30 um needs slits of its own (rule Slt.c).

The tap currents come from the grid analysis of ``scripts/check_ir.tcl`` on the final database of
run r24. Its functional scenario has every lane flipping, both Chien units running, the next
codeword loading and the previous one unloading, at the typical corner. Its shift scenario toggles
every scan flop at 50 MHz with the macros idle. Each current is the sum of the currents in the grid
resistors at the tap's sources. The functional peak is 600.3 mW, and the grid is specified at 1.25
times that, 750.4 mW or 625.3 mA a rail.

.. list-table:: Taps from west to east, run r24
   :header-rows: 1

   * - Net
     - Edge
     - x (um)
     - 1.25 x functional peak (mA)
     - 1.25 x shift (mA)
   * - VDD
     - North
     - 186.8 to 290.8
     - 93.3
     - 20.3
   * - VSS
     - South
     - 198.8 to 302.8
     - 137.6
     - 27.8
   * - VSS
     - North
     - 654.8 to 758.8
     - 125.6
     - 27.2
   * - VDD
     - South
     - 666.8 to 770.8
     - 172.2
     - 35.5
   * - VDD
     - North
     - 1,122.8 to 1,226.8
     - 95.6
     - 20.8
   * - VSS
     - South
     - 1,134.8 to 1,238.8
     - 101.3
     - 22.4
   * - VSS
     - North
     - 1,590.8 to 1,694.8
     - 123.1
     - 26.1
   * - VDD
     - South
     - 1,602.8 to 1,706.8
     - 172.8
     - 36.2
   * - VDD
     - North
     - 2,058.8 to 2,162.8
     - 91.4
     - 19.0
   * - VSS
     - South
     - 2,070.8 to 2,174.8
     - 137.6
     - 28.3

Each south VDD tap carries about 28% of the VDD current and each north one about 15%. On VSS the
two outer south taps carry 22% each, the middle south tap 16% and each north tap 20%. The currents
at the functional peak itself are the table's figures divided by 1.25, because the grid is linear.

Supply drop
~~~~~~~~~~~

Static drops of the chip and the block add. The block takes 2% of 1.2 V (24 mV) on each rail at
1.25 times its functional peak, measured from its taps as ideal sources, and the sign-off limit of
1.6% at the workload follows from it. The chip's grid and package must hold the taps within the rest
of the chip's budget while they carry the currents above.

.. list-table:: Static drop inside the block, run r24
   :header-rows: 1

   * - Scenario
     - Power
     - VDD
     - VSS
     - Limit
     - Source
   * - Workload (bench run workload)
     - 127.0 mW
     - 3.74 mV (0.31%)
     - 4.12 mV (0.34%)
     - 1.6% (19.2 mV)
     - sign-off ir
   * - 1.25 x functional peak
     - 750.4 mW
     - 18.74 mV (1.56%)
     - 15.30 mV (1.27%)
     - 24 mV
     - own check
   * - 1.25 x shift power
     - 158.2 mW
     - 4.11 mV (0.34%)
     - 5.22 mV (0.43%)
     - 24 mV
     - own check

The own check sets 1.25 times the computed power on every instance. On run r24 the taps delivered
the expected current to within 0.1 mA, 625.3 mA a rail in the functional scenario and 131.8 mA in
shift, so the drops in the table were measured at 1.25 times the power and not scaled.

The worst VDD cells are five cells at the east edge, at x 2,333 to 2,349 um, y 181 to 182 um, within
0.1 mV of the worst (``place36962``, an sg13g2_buf_1). The next worst VDD cells drop 13.0 mV near
x 844 um, y 439 um. The worst VSS cells lie at the west edge near x 15 to 30 um, y 1,410 um, all
within 0.1 mV of the worst.


Clocks
------

The port delays of the block count from the mean clock arrival at its registers, so a chip-level
tree must deliver ``core_clk`` to the block one insertion delay ahead of the neighbours' registers.
The table gives the registers' mean arrival from the clock pin at the slow and fast corners and their
range at slow, in func mode. All come from the registers' clock arrivals that release 1.1's sign-off
run of r24 reports. The macro clock advance below was measured with OpenROAD's timer on the final
database of r24 with that sign-off's extracted parasitics and ``constraints/func.sdc``, one run for
each corner.

.. list-table:: Clock insertion delay, func mode, run r24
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
     - 5.009 ns
     - 2.178 ns
     - 4.451 to 6.057 ns
   * - ``reg_clk``
     - 20.0 ns
     - 58
     - 3.532 ns
     - 1.485 ns
     - 3.494 to 3.748 ns
   * - ``scan_clk``
     - 10.0 ns, test only
     - 4 (the divider)
     - 0.405 ns
     - 0.163 ns
     - 0.378 to 0.433 ns

In capture mode the group clocks pass the test side of the group clock muxes, and the mean
``core_clk`` arrival is 5.168 ns at slow and 2.247 ns at fast. In shift mode sign-off gives the
registers' mean arrival of ``shift_clk0`` to ``shift_clk3`` as 3.843, 3.790, 4.200 and 4.021 ns at
slow, and 1.643, 1.637, 1.831 and 1.747 ns at fast.

Release 1.2 is a drop-in for release 1.1 in geometry only. Its clock tree reaches the registers much
sooner, so a chip balanced to release 1.1's insertion delay would clock release 1.2's registers
about 1.8 ns early at slow and cut the budget of the inputs. You must redo the chip's clock balance
for release 1.2 at both corners. Release 1.2's sign-off (run r36) gives these means in func mode:

.. list-table:: Clock insertion delay of release 1.2, func mode, run r36
   :header-rows: 1

   * - Clock
     - Mean, slow
     - Mean, fast
     - Release 1.1, slow / fast
   * - ``core_clk``
     - 3.278 ns
     - 1.410 ns
     - 5.009 / 2.178 ns
   * - ``reg_clk``
     - 4.168 ns
     - 1.586 ns
     - 3.532 / 1.485 ns
   * - ``scan_clk``
     - 0.574 ns
     - 0.229 ns
     - 0.405 / 0.163 ns

Release 1.2.1's layout (run r42) reaches its registers 0.25 ns sooner at slow than release 1.2's:

.. list-table:: Clock insertion delay of release 1.2.1, func mode, run r42
   :header-rows: 1

   * - Clock
     - Mean, slow
     - Mean, fast
     - Range, slow
   * - ``core_clk``
     - 3.032 ns
     - 1.301 ns
     - 2.619 to 4.192 ns
   * - ``reg_clk``
     - 4.003 ns
     - 1.529 ns
     - 3.964 to 4.245 ns
   * - ``scan_clk``
     - 0.559 ns
     - 0.225 ns
     - 0.550 to 0.568 ns

In capture mode release 1.2.1's ``core_clk`` takes the same path as in func mode. Its shift clocks'
means are 4.066, 4.110, 4.071 and 4.044 ns at slow and 1.703, 1.766, 1.768 and 1.744 ns at fast, and
its macro clock pins come 0.59 to 0.96 ns ahead of the registers' mean at slow (0.21 to 0.47 ns at
fast).

In capture mode release 1.2's ``core_clk`` takes the same path as in func mode (3.278 ns at slow).
Its shift clocks' means are 4.398, 4.339, 4.314 and 4.369 ns at slow and 1.839, 1.837, 1.872 and
1.886 ns at fast, so the smallest spacing between two shift edges at the registers is 4.941 ns
(group 0 to group 1 at slow). The shift branches of release 1.2 carry a delay cell on groups 0 to
2, which puts the shift clocks about 0.6 ns later than in run r29 (3.865 to 3.885 ns at slow).

The macros' clock pins are clocked ahead of the registers to cover the macros' input hold. The
advance is the registers' mean arrival less the rising arrival at each macro clock pin.

.. list-table:: Macro clock advance, func mode, run r24
   :header-rows: 1

   * - Corner
     - Registers' mean
     - A_CLK and B_CLK arrival (28 pins)
     - Advance
   * - slow
     - 5.009 ns
     - 3.857 to 4.318 ns, mean 4.038 ns
     - 0.69 to 1.15 ns, mean 0.97 ns
   * - fast
     - 2.178 ns
     - 1.690 to 1.925 ns, mean 1.780 ns
     - 0.25 to 0.49 ns, mean 0.40 ns

The latest macros are the two of ``u_hd_pair0`` (4.318 and 4.316 ns on A_CLK at slow). The A_CLK
pins of the other macros lie between 3.857 and 4.199 ns, the latest of them on the two macros of
``u_hd_pair2``. B_CLK follows A_CLK within 10 ps on 11 of the 14 macros. It is 84 ps early on
``u_hd_pair0.u_hd1_ram`` and 34 to 36 ps off on the two macros of ``u_hd_pair2``.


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
insertion delay after the ``core_clk`` edge at that pin, 9.56 ns at slow. The same timing runs,
one for each corner, gave the worst slack at the ports of run r24.

.. list-table:: Worst slack at the ports, func mode, run r24
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``ch_data``, ``ch_valid``, ``ch_last``
     - 0.176 ns
     - 0.090 ns
   * - ``ch_ready``
     - 1.484 ns
     - 0.122 ns
   * - ``pl_ready``
     - 0.341 ns
     - 0.253 ns
   * - ``pl_data``, ``pl_valid``, ``pl_last``
     - 2.514 ns
     - 0.125 ns
   * - ``st_ready``
     - 0.268 ns
     - 0.207 ns
   * - ``st_word``, ``st_valid``
     - 2.199 ns
     - 0.264 ns
   * - ``mbist_done``, ``mbist_fail``
     - 2.542 ns
     - 0.217 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 7.331 ns
     - 0.168 ns
   * - ``reg_ack``, ``reg_rdata``
     - 10.125 ns
     - 0.167 ns
   * - ``scan_in``
     - 1.139 ns
     - 0.143 ns
   * - ``scan_out``
     - 0.730 ns
     - 0.164 ns

Every port meets setup and hold. ``reg_wdata[31:6]`` and ``st_word[11:8]`` have no timing path in
run r24, so they have no slack.


Resets
------

Both resets are asserted low and asynchronously, and each is released through two flops of its own
clock. Hold each one low for at least 100 ns, which keeps a wide margin over what the register
handshake needs between the two clocks. After power-up, hold
``reg_req`` low, with ``reg_clk`` running, until both resets have been released.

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
interface", section "Resets". On run r24 recovery at the register flops met with 0.292 ns at
slow and removal with 0.168 ns at fast in release 1.1's sign-off run. The four-state simulation of
the final netlist of r24 (``scripts/run_four_state.sh``) found no control output unknown in the 67 samples
after reset.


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
The chains of run r24 hold 7,470 flops. On that run ``scripts/check_scan_chains.tcl`` found
every chain whole and in its group, and ``scripts/run_scan_shift.sh`` flushed every chain through
the final netlist with no mismatch, with each group clocked once a cycle at 0.01, 5.01, 10.01 and
15.01 ns into the cycle.

.. list-table:: Scan chains, run r24
   :header-rows: 1

   * - Chain
     - Group
     - Flops
     - Last flop, before ``scan_out``
   * - 0
     - 0
     - 467
     - ``u_load_syndrome.syndrome[10]``
   * - 1
     - 0
     - 467
     - ``u_pin_pair0.u_mbist_pair.fail[0]``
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
     - ``u_hd_pair1.u_mbist_pair.b_men_q``
   * - 5
     - 1
     - 467
     - ``u_egress.status_sent``
   * - 6
     - 1
     - 467
     - ``u_load_syndrome.syndrome[290]``
   * - 7
     - 1
     - 466
     - ``u_bf_array.lane_group[1].hd_q[3]``
   * - 8
     - 2
     - 467
     - ``u_bf_array.t1_row[6]``
   * - 9
     - 2
     - 467
     - ``u_egress.payload_head[2]``
   * - 10
     - 2
     - 467
     - ``u_bf_array.store_group[2].row_q[54]``
   * - 11
     - 2
     - 467
     - ``u_hd_pair2.b_men[0]``
   * - 12
     - 3
     - 467
     - ``u_bf_array.store_group[3].row_q[76]``
   * - 13
     - 3
     - 467
     - ``u_bf_array.lane_group[3].mask_q[12]``
   * - 14
     - 3
     - 467
     - ``u_egress.pl_data[17]``
   * - 15
     - 3
     - 466
     - ``u_bf_array.lane_group[3].hd_q[3]``

Each chain ends on a flop with a reset, so ``scan_out`` is known after reset. The flow writes the
full order of each chain to ``scan_chains.txt`` in the results folder of its run. The register
port's flops in group 3 sit on a ``reg_clk`` branch of ``shift_clk3``, which the ECO on the routed
layout delays by two buffer stages for shift-mode hold (see the document "Physical design", section
"ECO on the routed layout"). On run r24 that branch reaches its flops at 3.91 to 4.16 ns at slow in
shift mode, from 0.14 ns after to 0.12 ns before the group's mean of 4.021 ns. Chain 12 enters and
leaves that branch once, at its flops 203 to 258 counted from ``scan_in[12]``.


Spare cells
-----------

Release 1.3 is to carry 72 modules of spare cells for a later change in the metal layers alone.
Releases up to 1.2.1 have none. Release 1.3 is not yet signed off, and main's flow adds the spares
only with ``RELEASE_1V3=1``. The figures here are those of its placement in run r38. Every place a logic cell can take lies within 200 um (``|dx| + |dy|``) of a module, so
the modules stand across the central region, in the channels between the macro pairs and in the
strips along the west, east and north edges. ``flow/spare_modules.txt`` lists their centres, and
every spare instance's name begins with ``spare_m`` and the module's number.

.. list-table:: Contents of a module
   :header-rows: 1

   * - Cells
     - Count
   * - One gate of each function: ``a21o``, ``a21oi``, ``a221oi``, ``and2``, ``and3``, ``and4``,
       ``inv``, ``nand2``, ``nand2b``, ``nand3``, ``nand3b``, ``nand4``, ``nor2``, ``nor2b``,
       ``nor3``, ``nor4``, ``o21ai``, ``xnor2`` (size 1)
     - 18
   * - ``sg13g2_buf_8``
     - 1
   * - ``sg13g2_antennanp``
     - 1
   * - Scan flops ``sg13g2_sdfrbpq_1``
     - 1 or 2
   * - Tie cells (8 loads at most)
     - 8

Module 0 stands at (33.1, 1386.5) um beside the CODEWORDS and FAILURES counters and adds 36
``nand2``, 18 ``nor2``, 2 ``and2`` and four scan flops. The pool holds 2,167 cells of 25,327 um2,
ties included. Gate inputs are tied low and outputs are open. The 80 spare flops have D tied low
and RESET_B tied high, are clocked from their scan group's ungated tree and are stitched into the
chains, five in each, so each chain is five flops longer than in release 1.2 (471 or 472 flops).
A later change must keep every spare's position, and it must leave no spare input open.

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

The march takes 5,120 cycles. ``mbist_done`` rises 5,125 to 5,140 ``core_clk`` cycles (36 us at
7.0 ns) after the latest of three port events: the rise of ``reg_ack`` of the CONTROL write, the last
beat that the channel port accepts before the drain ends, and the last payload or status transfer of
the drain. The cycles count from the first ``core_clk`` edge after ``reg_ack`` rises, or from the
``core_clk`` edge of the transfer, and the bound holds with one synchronizer resolving late. The drain
waits as long as ``pl_ready`` or ``st_ready`` is held low, and for the ``ch_last`` of an open frame. A
core reset during the test aborts it.

Memory test on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r24 shows the memory test passing on all 14 macros in simulation of its final netlist. Release
1.1's sign-off run of r24 (verdict PASS, see `Sign-off`_) simulated the bench run ``mbist`` on that
netlist in its gatesim check, item ``final/test=mbist``, from three random initial states
(``seed1``, ``seed2`` and ``seed3``) and from all ones (``ones``), and all four passed. The netlist
is the one that sign-off writes from the final database of r24
(``build/flow/results/ihp-sg13g2/chimaera_ecc/clear/6_final.odb``) without its physical-only cells,
flattened and simulated in Verilator 5.046 with zero delays, with the kit's behavioral model of the
macro. The simulation checks function only and none of the macros' timing.

In that sign-off run the bench started six memory tests in ``mbist``, on an idle block, with a
second start while busy, in mid-load, in mid-decode, with ``pl_ready`` held low for 3,000 cycles and
in a long frame. The bench run ``dr5``, which passed on the same netlist from the same four initial
states, started a seventh between codewords. For every run the bench checks that:

* ``mbist_done`` falls within 40 cycles of the start, BIST_STATUS reads busy (0x1) and CONTROL
  reads 0,
* after ``mbist_done`` rises, BIST_STATUS reads done with no fail (0x2), ``mbist_fail`` is low and
  BIST_FAIL reads 0, so the sticky fail flag of every macro is clear,
* no beat of a new frame is accepted from the start until the end, and a frame that was open is
  completed.

The bench counts a run's cycles from the end of the CONTROL write's handshake, the first ``reg_clk``
falling edge at which its host sees ``reg_ack`` low again, so its count is a few cycles under the bound
above, and it requires 5,080 to 5,280 cycles of a run on an idle block. It also checks that the
registers keep their values across a run and that the traffic after each run decodes correctly.

.. list-table:: Memory test runs on the final netlist, run r24
   :header-rows: 1

   * - Bench run
     - Memory test started
     - Cycles counted by the bench, four simulations
   * - ``mbist``
     - on an idle block
     - 5,116 to 5,125
   * - ``mbist``
     - with a second start while busy
     - 5,119 to 5,126
   * - ``mbist``
     - in mid-load
     - 6,458 to 6,464
   * - ``mbist``
     - in mid-decode
     - 5,939 to 5,940
   * - ``mbist``
     - with ``pl_ready`` held low
     - 8,307 to 8,322
   * - ``mbist``
     - in a long frame
     - 5,429 to 5,432
   * - ``dr5``
     - between codewords
     - 5,123 to 5,126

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

.. list-table:: Power, run r24
   :header-rows: 1

   * - Scenario
     - Power
     - Source
   * - Workload: the bench run workload, 24 codewords back to back, with the activities that
       sign-off simulated, typical corner
     - 127.0 mW (clock 64.8, registers 37.3, logic 13.5, macros 11.4 mW)
     - sign-off power
   * - Functional peak: every lane flipping, both Chien units, load and unload, every macro reading
       and writing every cycle, typical corner
     - 600.3 mW, 750.4 mW at 1.25 times
     - ``scripts/check_ir.tcl``
   * - Shift: every scan flop toggling at 50 MHz, macros idle, typical corner
     - 126.5 mW, 158.2 mW at 1.25 times
     - ``scripts/check_ir.tcl``

The workload decodes 24 codewords in 103.7 us with 13.2 uJ.

Release 1.2 (run r36) takes less, with the same function and workload:

.. list-table:: Power of release 1.2, run r36
   :header-rows: 1

   * - Scenario
     - Power
     - Source
   * - Workload, typical corner
     - 92.3 mW (clock 30.6, registers 37.1, logic 13.3, macros 11.4 mW)
     - sign-off power
   * - Functional peak, typical corner
     - 563.9 mW, 704.9 mW at 1.25 times
     - ``scripts/check_ir.tcl``
   * - Shift, typical corner
     - 126.6 mW, 158.2 mW at 1.25 times
     - ``scripts/check_ir.tcl``

Release 1.2.1 (run r42) takes 92.0 mW at the workload (clock 30.5, registers 37.0, logic 13.1, macros
11.4 mW), 555.9 mW at the functional peak (694.9 mW at 1.25 times) and 125.8 mW in shift (157.2 mW at
1.25 times); sign-off's drop at the workload is 2.96 mV on VDD and 3.40 mV on VSS.

Release 1.2's own drop check at 1.25 times gave 13.50 mV on VDD and 11.94 mV on VSS for the functional peak
and 3.97 and 3.51 mV for shift (limit 24.0 mV), and sign-off's drop at the workload 3.36 mV. That
check took the flow's layer resistances from the database. With the kit's, which it now sets,
release 1.2.1's layout of run r42 gives 13.64 and 14.72 mV for the functional peak and 3.76 and
5.05 mV for shift (own checks of its release run).


Sign-off
--------

Run r24 is signed off, and its layout is release 1.1. The run is the functional ECO on the final
database of run r23 at commit 90a4ab2, followed by release 1.1's sign-off of the result
(``signoff run --record`` on release 1.1's sign-off configuration of that commit, since removed),
which took 32 min at 8 threads on 2026-12-26. Both ran in the working copy with r23's results in the
build folder, and not as one ``make signoff`` in a clean clone. The verdict is SIGNOFF PASS, with 30
checks passed, four not applicable (rebuilt, levels, faults and record) and nothing pending. The
figures here come from that run. The project's six own checks passed on the same layout, and the
release run that followed (``signoff run --release``) gave SIGNOFF PASS with 31 checks passed.
Release 1.0 keeps the layout of run r23, which r24 signed off again (SIGNOFF PASS with 29 checks
passed, and 30 in its release run). Run r25 then rebuilt both layouts by one ``make signoff`` in a
clean clone of commit db66d0f and signed them off again with the same verdicts and the same recorded
figures, so db66d0f is the commit of both releases. The current layout is signed off by
``make signoff`` with the configuration ``signoff/chimaera_ecc.toml`` on the timing ECO's variant
``eco``.

Release 1.2 is signed off by run r36, one ``make signoff`` in a clean clone of commit 3bce1a4:
``signoff run --release`` gave SIGNOFF PASS with 31 checks passed (lock, goals and record
included) and the six own checks passed. Its worst slack is below, beside release 1.1's table.

Release 1.2.1 is not signed off. Sign-off passed run r42's layout (``make signoff-record`` SIGNOFF
PASS with 30 checks passed, ``signoff run --release`` SIGNOFF PASS with 31 passed, lock, goals and
record included) and the six own checks of that time passed on it, but the layout came from three
commits (flow 0a01c7a, timing ECO fe298fc, one more later round 51445c1), not from one clean ``make
signoff``, its GDS breaks two of the kit's rules that sign-off does not check (see `What sign-off
does not cover`_), and its ``core_clk`` registers spread over 1.573 ns at slow, above release 1.2's
listed 1.414 ns. The last layout that one clean ``make signoff`` finished is run r43's (commit
9c6ca58), which failed on output hold in shift mode at fast (-0.018 ns at ``reg_rdata[23]``) and a
register spread of 1.590 ns. Release 1.2.1's figures below are run r42's, and hold only for that
layout. Take its views knowing these faults, or wait for a signed-off release.

.. list-table:: Worst slack in sign-off of release 1.2.1, run r42
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func, capture and bist
     - 0.152 ns
     - 0.223 ns
     - 0.135 ns
     - 0.076 ns
   * - shift
     - 0.324 ns
     - 0.223 ns
     - 0.094 ns
     - 0.029 ns

.. list-table:: Worst slack in sign-off of release 1.2, run r36
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func, capture and bist
     - 0.168 ns
     - 0.203 ns
     - 0.154 ns
     - 0.047 ns
   * - shift
     - 0.223 ns
     - 0.021 ns
     - 0.021 ns
     - 0.009 ns

.. list-table:: Worst slack in sign-off, run r24
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - 0.090 ns
     - 0.274 ns
     - 0.146 ns
     - 0.088 ns
   * - shift
     - 0.320 ns
     - 0.079 ns
     - 0.079 ns
     - 0.020 ns
   * - capture
     - 0.043 ns
     - 0.274 ns
     - 0.146 ns
     - 0.064 ns
   * - bist
     - 0.090 ns
     - 0.274 ns
     - 0.146 ns
     - 0.088 ns

.. list-table:: Clock checks in sign-off, run r24
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Port register skew, ``core_clk`` in func, slow
     - 0.441 ns
     - 0.5 ns
   * - Port register skew, ``core_clk`` in capture, slow
     - 0.491 ns
     - 0.5 ns
   * - Port register skew, worst shift clock, slow
     - 0.421 ns
     - 0.6 ns
   * - Port register skew, ``reg_clk``, slow
     - 0.216 ns
     - 0.6 ns
   * - Clock pin slew, typical
     - 76.9 ps
     - 150 ps

Slew, load and fanout are met as well. Function, equivalence of the final netlist with release
1.1's RTL, LVS, DRC, antennas, routing, the grid, power and static IR drop at the workload pass in
the same sign-off run. Its frozen check compared the layout with the final database of r23 and found
ports, pins, pin order, outline and clock tree unchanged. No placed cell changed except the 197
that its configuration lists, the 196 removed gates and the flop that the repair sized up. Sign-off
counts 331 cells added, 196 removed, one resized and 735 nets rerouted. The project's own checks on
r24 pass as well. They cover the scan chains, scan shift, the four-state reset, the hold buffer area,
TopMetal2 spacing and the IR drop at 1.25 times the functional and shift power.

Thin margins
~~~~~~~~~~~~

The thinnest margins of run r24 are in shift and capture mode. Keep them in mind when you time the
block at chip level or set up the tester.

* The worst hold path in shift mode at fast runs from ``u_reg_if.request_wdata[4]`` into
  ``u_reg_file.iteration_limit[4]``. At slow it is the path from ``u_reg_file.ack_toggle`` back into
  the register port at ``u_reg_if.u_ack_sync.meta``, through the two ECO stages on the register port
  branch.
* In shift mode the output hold of ``reg_rdata[23]`` has 0.048 ns at fast.
* Capture mode has the smallest setup slack of all modes, and its port register skew comes closest
  to its limit.

What sign-off does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A few points rest on other evidence or were not checked, and two of them are faults of every
release's GDS.

* A false path from the shift clocks removes the shift-mode setup checks into the scan flops' D pins
  and the data clock gates' GATE pins. Sign-off does not prove that exception. It rests on the
  project's scan chain check (``scripts/check_scan_chains.tcl``), which walks every such scan enable
  back to ``scan_en`` and fails otherwise.
* Sign-off's antenna check counts no metal or gate inside a macro. The kit's antenna deck made
  stricter, which does, gave a cumulative ratio of 260 on Metal4 at
  ``u_hd_pair3.u_hd0_ram.u_macro/A_ADDR[5]`` in release 1.2.1's GDS (the GDS of commit b6875bd),
  against the limit of 200, where a ratio up to 220 may stand; on release 1.2's GDS (run r36) it
  gave 232.8 at ``u_egress.u_payload_ram1``'s B_ADDR[7], and on release 1.1's 237.4. Main's flow
  puts a diode beside every macro input and every gate that a macro drives, and the project's own
  check ``antenna_strict`` fails above 220. On the one ECO'd layout with the diodes, trial t48 (not
  a release), the largest cumulative ratio is 202.5.
* The supply taps of every release are TopMetal2 plates of 104 x 41.34 um without slits, which the
  kit's extra rules mark (Slt.c.TM2). Sign-off does not run those rules on a block of this size.
  Main's flow draws eight slits into each tap (see "Supply"), and the own check ``drc_windows`` found
  no marker around them on trial t48's GDS.
* The testbench cannot see pin flags or squashed steps inside the design. The rows DR-5 and DR-6 of
  the document "Chimaera-ECC design review" therefore rest on the bench's results at the ports and
  on the unit bench of the array.
