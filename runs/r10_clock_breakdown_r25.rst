Clock network breakdown of release 1.1, run r25
===============================================

Release 1.1's clock network takes 64.77 mW of the 126.96 mW that sign-off reports for run r25 at
the sign-off workload. This record breaks that figure down by part of the tree, gives the insertion
delay of every kind of stage at the slow and fast corners, and shows how often each clock gate is
open in the workload. Every figure comes from one ``make clock-breakdown`` on r25's final database,
with the sign-off output folder of release 1.1 as input, unless a run is named.

What ran
--------

``make clock-breakdown`` with ``BREAKDOWN_SIGNOFF`` set to release 1.1's sign-off folder and
``BREAKDOWN_DB`` to the flow's ``6_final.odb`` (byte for byte the same as sign-off's copy) runs
``scripts/clock_breakdown.py``, which starts ``scripts/clock_breakdown.tcl`` in eight OpenROAD
runs at 4 threads, one after the other, and then makes the tables:

.. list-table:: OpenROAD steps
   :header-rows: 1

   * - Step
     - Inputs
     - Output
   * - power
     - Libraries, typical SPEF, ``ports.sdc`` and ``activity.tcl`` exactly as sign-off's power
       script reads them (its own SRAM view ``macro0.lib``), no clocks
     - Power of every instance, netlist with pin activity, wire and pin capacitance of every net,
       register clock-pin power
   * - group
     - Libraries of sign-off's clock script (the kit's typical SRAM view), typical SPEF,
       ``constraints/func.sdc``
     - Instances with a clock on an output pin, registers, ``report_power`` groups
   * - delay, six runs
     - func, capture and shift at slow and fast, each with the libraries, variables and SDC files of
       sign-off's ``sta.tcl`` for that mode and corner, the corner's SPEF, propagated clocks
     - Late rising clock path of every register and macro clock pin, with the arrival at every
       cell output on it

The SDC files were read from this checkout, because the r25 checkout is no longer on the machine.
The cross-check below matches sign-off's arrivals within 3.1 ps, so the constraints were the same
for this purpose. Arrivals are taken without the constraints' 5% late derate, as sign-off's
``clock_arrival`` figures are (with the derate, the func mean at slow read 5.260 ns in a trial
run). Each arrival counts from the clock's own edge, so a shift phase starts at zero.

How the clock group was decided
-------------------------------

Sign-off's clock run (``clocks.tcl``) lists every instance with a clock on an output pin, which is
how OpenSTA's ``report_power`` forms its clock group. Its power script loads no clocks.
``clock_power_mw`` equals the sum of the power run's per-instance power over that list to the last
digit, and the sum of the parts below matches it within 0.00001 mW. The group step makes the list again with the same
libraries, constraints and SPEF, and found the same 3,407 instances, exactly. Two details decide
this:

- Sign-off's power script reads its own SRAM view, in which the kit view's two ``rising_edge`` arcs
  are combinational. In a trial run with that view and the clocks loaded, 415 more instances (14
  macros, 334 ``wire*`` and 67 ``macro_pin_buffer_*`` buffers) carried a clock, so the group must
  come from the kit's view.
- With clocks loaded, OpenSTA replaces the workload's activity with the clock's on 270 output pins,
  and ``report_power`` then shows a clock group of 64.849 mW (kit SRAM view). Only the membership is
  taken from that run.

Power by part
-------------

Every instance of the clock group falls into exactly one part. Switching power is split between wire
and pin capacitance in proportion to each output net's wire and pin capacitance at typical. The
parts add up to 64.7676 mW against sign-off's ``clock_power_mw`` of 64.7676 mW, and all instances
together to 126.9565 mW against ``power_mw`` 126.9565 mW.

.. list-table:: Clock network power by part, typical corner, sign-off workload (mW)
   :header-rows: 1

   * - Part
     - Count
     - Cells
     - Internal
     - Switching (wire, pin)
     - Total
   * - Root and trunks, ``core_clk``
     - 31
     - buf_16
     - 0.657
     - 0.685 (0.532, 0.153)
     - 1.342
   * - Root and trunks, ``reg_clk``
     - 3
     - buf_16
     - 0.022
     - 0.008 (0.003, 0.004)
     - 0.029
   * - Root and trunks, ``scan_clk``
     - 5
     - buf_16 3, inv_1 2
     - 0.000
     - 0.000
     - 0.000
   * - Tree delay buffers above the muxes
     - 36
     - buf_16
     - 0.746
     - 0.222 (0.088, 0.135)
     - 0.968
   * - Macro clock chains (after the advance)
     - 129
     - buf_16
     - 2.668
     - 0.575 (0.115, 0.460)
     - 3.243
   * - Capture balance stages
     - 36
     - buf_16
     - 0.677
     - 0.139 (0.035, 0.104)
     - 0.816
   * - Group and register port clock muxes
     - 5
     - mux2_1
     - 0.011
     - 0.029 (0.011, 0.018)
     - 0.040
   * - Clock gates in the scan clock unit
     - 5
     - slgcp_1
     - 0.018
     - 0.004 (0.002, 0.002)
     - 0.022
   * - Merge gates
     - 5
     - or2_1
     - 0.009
     - 0.019 (0.003, 0.016)
     - 0.027
   * - Merge buffers
     - 5
     - buf_16
     - 0.092
     - 0.152 (0.149, 0.003)
     - 0.244
   * - Group balance stages
     - 13
     - buf_16
     - 0.269
     - 0.087 (0.030, 0.057)
     - 0.356
   * - Register port branch stages
     - 7
     - buf_16 3, dlygate4sd3_1 2, dlygate4sd1_1 2
     - 0.028
     - 0.008 (0.002, 0.005)
     - 0.036
   * - Tree delay buffers below the muxes
     - 69
     - buf_16
     - 1.434
     - 0.634 (0.395, 0.239)
     - 2.068
   * - Group tree buffers (below a mux, not leaf)
     - 329
     - buf_16
     - 6.874
     - 8.477 (5.540, 2.936)
     - 15.351
   * - Clock gates
     - 36
     - slgcp_1
     - 0.101
     - 0.041 (0.004, 0.037)
     - 0.141
   * - Gated tree buffers (below a gate, not leaf)
     - 188
     - buf_16
     - 1.547
     - 2.221 (1.145, 1.076)
     - 3.768
   * - Split buffers
     - 655
     - buf_8 652, buf_16 3
     - 5.906
     - 2.518 (0.626, 1.892)
     - 8.425
   * - Leaf buffers (driving only sinks)
     - 1,198
     - buf_16 1,197, buf_8 1
     - 18.342
     - 6.637 (2.548, 4.089)
     - 24.981
   * - Dummy loads
     - 652
     - inv_1 205, inv_4 144, inv_2 105, buf_16 100, buf_8 79, inv_8 12, inv_16 4, buf_1 3
     - 2.909
     - 0.000
     - 2.909
   * - Sum
     - 3,407
     -
     - 42.310
     - 22.454 (11.230, 11.224)
     - 64.768

The parts are named from the flow. A delay buffer of the tree builder (``delaybuf_*``) above the muxes
counts as a macro clock chain when every sink below it is a macro clock pin. The root and trunks are
the tree buffers between a clock port and the first mux or clock gate. Below the muxes, a buffer is
a leaf when its output net holds only register or macro clock pins and dummy loads. Split buffers
(``clock_split_*``) are counted as such wherever they sit, and 24 of them are leaves as well. Leakage
is 0.004 mW in all.

Internal power is 65% of the network's power. The leaf buffers and the group trees take 40.3 mW
together, 62% of it. Of the 3,407 cells, 1,829 toggle at the full ``core_clk`` rate (285.7 million
transitions per second) and take 51.05 mW. A leaf ``sg13g2_buf_16`` at that rate takes 28.1 uW
(20.7 uW internal). The leaves drive on average 5.95 sinks (6.41 loads with dummy loads) through
15.3 fF of wire and 21.4 fF of pins. Counting tree buffers only, 677 of the 689 leaves below a group
mux sit at depth 11 or 12, and depth 10 holds 128 non-leaf buffers (7.79 mW). Below a clock gate
the leaves sit at depth 1 to 4. The split buffers carry 1.55 loads each on average, 0.48 of them
sinks.

In functional mode the four core gates and the register port gate in ``u_scan_clock`` are open
(``scan_en`` low), so they, their merge gates and their merge buffers toggle at the rate of their
clock into the unused A1 inputs of the muxes: 0.29 mW for no register.

Register clock pins
~~~~~~~~~~~~~~~~~~~

Sign-off counts the registers' own clock-pin power in its sequential group (37.27 mW), not in the
clock group. The power step measured it by holding every other pin of the 7,478 registers still
at its duty and taking their internal power again: 31.415 mW of the registers' 35.743 mW of
internal power is due to the clock pin alone. Of that, 8.241 mW sits behind the 36 functional clock
gates and 23.174 mW in registers without a gate.

``sg13g2_buf_16`` and ``sg13g2_buf_8``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Where the 2,168 sg13g2_buf_16 (55.129 mW) and 1,262 sg13g2_buf_8 (9.760 mW) sit
   :header-rows: 1

   * - Cell
     - Part or name prefix
     - Count
     - mW
   * - buf_16
     - Leaf buffers
     - 1,197
     - 24.970
   * - buf_16
     - Group tree buffers
     - 329
     - 15.351
   * - buf_16
     - Gated tree buffers
     - 188
     - 3.768
   * - buf_16
     - Macro clock chains
     - 129
     - 3.243
   * - buf_16
     - Tree delay buffers below the muxes
     - 69
     - 2.068
   * - buf_16
     - Dummy loads
     - 100
     - 1.827
   * - buf_16
     - Root and trunks (``core_clk`` 31, ``reg_clk`` 3, ``scan_clk`` 3)
     - 37
     - 1.371
   * - buf_16
     - Tree delay buffers above the muxes
     - 36
     - 0.968
   * - buf_16
     - Capture balance stages
     - 36
     - 0.816
   * - buf_16
     - Group balance, merge, register port and split buffers
     - 24
     - 0.626
   * - buf_16
     - Outside the clock group (``place*`` 14, ``rebuffer*`` 9)
     - 23
     - 0.120
   * - buf_8
     - Split buffers
     - 652
     - 8.425
   * - buf_8
     - Dummy loads
     - 79
     - 0.750
   * - buf_8
     - Leaf buffer
     - 1
     - 0.011
   * - buf_8
     - Outside the clock group (``wire*`` 232, ``place*`` 199, ``rebuffer*`` 70, ``load_slew*`` 16,
       ``max_cap*`` 10, ``input*`` 2, ``fanout*`` 1)
     - 530
     - 0.575

Every buffer of the tree builder, its delay buffers and every stage that the flow adds after the
tree is an ``sg13g2_buf_16``. The ``sg13g2_buf_8`` of the clock network are the split buffers that
the clock net split adds as a new level, and the dummy loads. The other 530 ``sg13g2_buf_8`` are
the resizer's data-path buffers.

Insertion delay
---------------

Each cell on a sink's clock path is given a kind from its part, and the kind's delay is the arrival
at the cell's output minus the arrival at the output of the cell before it, so the interconnect into
a cell counts with the cell. The source row is the arrival at the clock's source pin, which for a
shift clock is its generated-clock source latency through the divider flop and the shift gate. The
rows add up to the mean arrival. Cells are the mean number of that kind on a path, and "after" is
the mean arrival at the output of the last cell of that kind.

.. list-table:: core_clk registers (7,416), func and capture mode (ns)
   :header-rows: 1

   * - Kind
     - func slow, cells
     - func slow, delay
     - func slow, after
     - func fast, delay
     - capture slow, cells
     - capture slow, delay
     - capture fast, delay
   * - Root tree
     - 6.00
     - 1.263
     - 1.263
     - 0.529
     - 6.00
     - 1.213
     - 0.498
   * - Tree delay buffers
     - 5.63
     - 0.666
     - 3.024
     - 0.292
     - 5.63
     - 0.715
     - 0.316
   * - Balancing chains
     - 10.99
     - 1.154
     - 2.977
     - 0.513
     - 3.24
     - 0.378
     - 0.162
   * - Clock gates
     - 0.44
     - 0.099
     - 4.710
     - 0.044
     - 1.44
     - 0.240
     - 0.104
   * - Merge gate and buffer
     - 0
     - 0
     -
     - 0
     - 2.00
     - 0.367
     - 0.145
   * - Mux
     - 1.00
     - 0.281
     - 2.716
     - 0.115
     - 1.00
     - 0.416
     - 0.200
   * - Group tree
     - 6.86
     - 0.948
     - 4.352
     - 0.408
     - 6.86
     - 0.948
     - 0.408
   * - Gated tree
     - 0.84
     - 0.155
     - 5.069
     - 0.064
     - 0.84
     - 0.155
     - 0.064
   * - Split buffers
     - 1.96
     - 0.310
     - 4.414
     - 0.152
     - 4.47
     - 0.604
     - 0.287
   * - Leaf
     - 0.96
     - 0.131
     - 4.998
     - 0.060
     - 0.96
     - 0.131
     - 0.060
   * - Wire into the sink
     - 0
     - 0.002
     - 5.010
     - 0.002
     - 0
     - 0.002
     - 0.002
   * - Mean arrival
     - 34.69
     - 5.010
     -
     - 2.179
     - 32.45
     - 5.169
     - 2.247

In func mode 6,151 of the 7,416 paths have tree delay buffers, 3,247 pass a clock gate and 3,146 a
gated tree. The balancing chains in func mode are the capture balance stages ahead of A0 and the group
balance stages after the mux. The capture stages account for 7.75 cells and 0.776 ns at slow on
average (the func row less the capture row). In capture mode the path
leaves the root at a core gate in ``u_scan_clock`` and reaches the mux through the merge gate and
its buffer, and the split buffers on the way to the core gate add 2.5 cells to the path.

.. list-table:: Other sinks in func mode (ns)
   :header-rows: 1

   * - Sinks
     - Kinds at slow (cells)
     - Mean slow
     - Min, max slow
     - Mean fast
   * - ``reg_clk`` registers (58)
     - root 0.336 (2), balancing chains 2.620 (12: capture 5, register port 7), mux 0.140, group
       tree 0.322 (2.26), split 0.025, leaf 0.091
     - 3.535
     - 3.497, 3.751
     - 1.485
   * - Macro clock pins (56)
     - root 1.227 (6), macro clock chains 2.510 (25.57), split 0.295 (1.55)
     - 4.036
     - 3.857, 4.365
     - 1.780
   * - ``scan_clk`` divider flops (4)
     - root 0.405 (2.5)
     - 0.405
     - 0.378, 0.433
     - 0.163

The macros are clocked 0.974 ns ahead of the registers' mean at slow in func mode, and 1.133 ns in
capture mode. The macro clock chains put 25.6 buffers and 2.51 ns on a macro clock path on average,
62% of the macros' insertion delay.

.. list-table:: Shift mode by shift group at slow, register port with group 3 (ns, cells in parentheses)
   :header-rows: 1

   * - Kind
     - shift_clk0 (1,868)
     - shift_clk1 (1,867)
     - shift_clk2 (1,868)
     - shift_clk3 (1,871)
   * - Source latency
     - 0.835
     - 0.871
     - 0.859
     - 1.005
   * - Merge gate and buffer
     - 0.368 (2)
     - 0.350 (2)
     - 0.380 (2)
     - 0.349 (2)
   * - Mux
     - 0.627
     - 0.340
     - 0.362
     - 0.328
   * - Balancing chains
     - 0 (0)
     - 0.382 (3)
     - 0.669 (6)
     - 0.514 (4.09)
   * - Tree delay buffers
     - 0.416 (3.43)
     - 0.266 (2.27)
     - 0.364 (3.00)
     - 0.293 (2.74)
   * - Group tree
     - 0.902 (5.66)
     - 0.892 (6.78)
     - 1.004 (7.44)
     - 0.975 (7.43)
   * - Clock gates
     - 0.129 (1.62)
     - 0.131 (1.46)
     - 0.067 (1.32)
     - 0.067 (1.34)
   * - Gated tree
     - 0.195 (1.01)
     - 0.167 (0.91)
     - 0.132 (0.78)
     - 0.123 (0.65)
   * - Split buffers
     - 0.237 (1.47)
     - 0.258 (1.47)
     - 0.231 (1.52)
     - 0.241 (1.35)
   * - Leaf
     - 0.133 (0.94)
     - 0.132 (0.95)
     - 0.131 (0.98)
     - 0.126 (0.96)
   * - Mean, slow
     - 3.843
     - 3.791
     - 4.201
     - 4.022
   * - Min, max, slow
     - 3.363, 4.872
     - 3.246, 4.790
     - 3.702, 4.860
     - 3.514, 5.023
   * - Mean, fast
     - 1.643
     - 1.637
     - 1.832
     - 1.748

The shift gate counts as one clock gate of zero delay on every shift path, because its output is the
generated clock's source. The four group means lie 0.410 ns apart at slow. Group 0 has no balance
stage and the slowest mux (0.627 ns against 0.33 to 0.36 ns for the other three).

Cross-check with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Register means against sign-off's figures (ns)
   :header-rows: 1

   * - Figure
     - This breakdown
     - Sign-off
     - Difference
   * - ``clock_arrival_core_clk_func_slow_1p08V_125C_ns``
     - 5.0096
     - 5.0087
     - +0.0009
   * - ``clock_arrival_core_clk_func_fast_1p32V_m40C_ns``
     - 2.1789
     - 2.1785
     - +0.0005
   * - ``clock_arrival_core_clk_capture_slow_1p08V_125C_ns``
     - 5.1690
     - 5.1680
     - +0.0010
   * - ``clock_arrival_reg_clk_func_slow_1p08V_125C_ns``
     - 3.5349
     - 3.5318
     - +0.0031
   * - ``clock_arrival_shift_clk0_shift_slow_1p08V_125C_ns``
     - 3.8433
     - 3.8432
     - +0.0002
   * - ``clock_arrival_shift_clk2_shift_slow_1p08V_125C_ns``
     - 4.2015
     - 4.2000
     - +0.0015
   * - ``clock_arrival_shift_clk3_shift_slow_1p08V_125C_ns``
     - 4.0220
     - 4.0205
     - +0.0015

All 22 figures of func, capture and shift at both corners were compared, and the largest difference
is +3.1 ps (``reg_clk`` at slow). ``scan_clk`` matches to 0.1 ps. The register sets have the same
sizes as sign-off's (7,416 ``core_clk``, 58 ``reg_clk``). The cause of the remaining picoseconds
was not looked into.

Clock gates in the workload
---------------------------

The enable rate is the gate's GCLK toggle rate over its CLK toggle rate in the workload's activity.
It equals the GATE pin's duty to within 0.001 for every gate that toggles. The registers are those
below the gate down to the next gate or mux, and the tree power is that of the clock group cells
in the same range.

.. list-table:: Clock gates by unit
   :header-rows: 1

   * - Gates
     - Enabled
     - Registers each
     - Register clock pins, mW each
     - Tree below, mW each
   * - ``u_bf_array.store_group[0..3].u_store_gate``
     - 0.935
     - 257
     - 1.472 to 1.474
     - 1.458 to 1.708
   * - ``u_bf_array.lane_group[0..3].u_data_gate``
     - 0.936
     - 32
     - 0.163
     - 0.263 to 0.983
   * - ``u_bch_syndrome.u_partial_gate``
     - 0.933
     - 44
     - 0.192
     - 0.254
   * - ``u_bch_syndrome.u_accumulator_gate``
     - 0.829
     - 44
     - 0.171
     - 0.227
   * - ``u_load_syndrome.syndrome_group[0..3].u_accumulate_gate``
     - 0.235
     - 256
     - 0.331
     - 0.374 to 0.449
   * - ``u_bch_syndrome.g_word[0..7].u_word_gate``
     - 0.0065
     - 45
     - 0.0014
     - 0.002
   * - MBIST pattern gates (``u_egress`` 2, ``u_hd_pair*`` 4, ``u_pin_pair*`` 2)
     - 0.0020
     - 27 to 29
     - 0.0003 to 0.0004
     - 0.001 to 0.002
   * - ``u_bch_bm.u_datapath_gate`` and its clone
     - 0
     - 135 and 44
     - 0
     - 0.0001
   * - ``u_bch_chien0/1`` store and term gates
     - 0
     - 62 and 44
     - 0
     - 0
   * - ``u_scan_clock`` core gates (4) and register port gate
     - 1.000
     - 0, they feed the muxes' A1 inputs
     - 0
     - 0
   * - ``u_scan_clock`` shift gates (4) and register port shift gate
     - CLK does not toggle
     - 0
     - 0
     - 0

The 36 functional gates clock 3,247 of the 7,416 ``core_clk`` registers. Their registers' clock
pins take 8.241 mW and the trees below them 10.852 mW. The other 4,169 ``core_clk`` registers have
no gate, and the gates that are open most (``u_bf_array`` at 0.935) clock the largest groups. The
BCH decoder's Berlekamp-Massey and Chien gates stay closed through the workload.

Checks on bad inputs
--------------------

Each check was seen to fail once. The failing inputs were copies of the sign-off folder made of
links, with one file taken out or changed:

.. list-table:: Failure checks
   :header-rows: 1

   * - Input
     - Result
   * - Typical SPEF missing
     - power step stopped: ``missing or empty input .../parasitics/typ_1p20V_25C.spef``, status 1
   * - ``activity.tcl`` cut after 133,662 of its entries, its closing loop kept
     - power step stopped: ``103871 of 237243 pins without workload activity``, status 1
   * - ``report.json`` with ``clock_power_mw`` raised by 0.2 mW
     - ``FAIL parts do not add up to sign-off's power within 0.1 mW`` (difference -0.2000 mW), status 1

The script also stops when a net with loads has no parasitics, when the clock group differs from
sign-off's list, when a cell on a clock path has no kind, or when a step's output or a table is missing.

Run time
--------

``make clock-breakdown`` took 17 min 5 s wall at 4 threads: power 98 s, group 92 s, func and
capture 79 to 84 s per corner, shift 259 s at slow and 237 s at fast, tables 10 s. In a trial
shift run at slow, writing the paths took 170 s against 8 s for func, which was not looked
into.

Not measured
------------

- The bist mode, which the constraints time as func, and the typical corner for delay.
- Early (hold) arrivals, slews and the derated arrivals beyond the one trial run.
- The switching power of the clock ports' own nets, which no instance drives and which sign-off's
  groups do not count either.
- Register clock-pin power per register type, and the power of the dummy loads' inputs apart from
  the nets they load.
