Release 1.2.1: the register spread of run r42 and one clean make signoff (run r43)
==================================================================================

Release 1.2.1's layout of run r42 passed sign-off, but it came from three commits and its
``core_clk`` registers spread over 1.573 ns at slow, against the 1.414 ns that release 1.2 listed
for that missed target (run r36). This record gives the cause of the late registers read from
r42's clock breakdown and final database, the flow's change, the register spread check's new
verdict, and run r43, one ``make signoff`` of one commit in a clean checkout.

Where r42's spread comes from
-----------------------------

Read from r42's clock breakdown (``build/clock_breakdown/paths_func_slow_1p08V_125C.tsv`` of the
release part) and its final database, by a grouping of the registers by the functional clock gate
above them:

.. list-table:: Run r42's latest core_clk registers at slow, func mode, by clock gate
   :header-rows: 1

   * - Gate
     - Registers
     - Arrival (ns)
     - Gate output (ns)
   * - ``u_bf_array.lane_group[1].u_data_gate``
     - 32
     - 3.412 to 4.192
     - 3.159
   * - ``u_hd_pair0.u_mbist_pair.u_gate``
     - 29
     - 3.593 to 3.831
     - 3.067
   * - ``u_bf_array.lane_group[0].u_data_gate``
     - 32
     - 3.220 to 3.610
     - 2.583
   * - the four ungated group trees
     - 4,169
     - 2.643 to 3.491
     -

All 7,416 registers arrive from 2.619 to 4.192 ns (mean 3.032 ns); without the first gate's 32 the
latest is 3.831 ns. Five ``delaybuf_*`` cells of the tree builder's latency balance
(``delaybuf_4``, ``delaybuf_3``, then ``delaybuf_0`` to ``delaybuf_2``) and two split buffers stand
between group 1's tree and that gate, 1.781 to 3.159 ns. The gate sits at (1870, 586) um in the
channel between ``u_hd_pair3``'s two macros. Its 32 registers sit in two other channels of the east
macro column: ``hd_q`` near y = 190 um and ``mask_q`` near y = 995 um, 800 um apart. The tree
builder kept the gate's eight second-level buffers near the gate, and the net split then put
``sg13g2_buf_8`` buffers beside the far registers at the end of 400 to 640 um wires
(``clock_split_256``: 3.663 to 4.163 ns).

The latency balance counts the gate's subtree as the tree builder built it, before the split. On
r42's clock tree stage database (placement estimate, slow, the stage repeated by a probe), the
gate's registers already lay 0.55 ns above the registers' mean (3.484 against 2.931 ns, the latest
of the design, spread 1.027 ns), and the routed layout took them to 0.87 ns above it. Release 1.2's
layout (r32, record "Release 1.2: one make signoff from a clean checkout (run r36), and a fourth
shift balance attempt (run r37)") had its latest registers behind ``u_bf_array.lane_group[3]``'s
data gate, on the same kind of far split. Run r36's own database no longer exists, so how many delay
buffers stood ahead of that gate there is not known, and the growth from 1.414 to 1.573 ns is not
traced further than this: both layouts end their spread on a gate whose far registers hang on long
split stages.

The change
----------

``flow/gate_latency.tcl`` (commit 9c6ca58) runs in the clock tree stage after the first net split.
It removes the delay buffers that drive the path to one clock gate alone, nearest the gate first,
while that gate's registers' mean at slow lies more than 0.3 ns above the mean of all ``core_clk``
registers (document "Physical design", section "Clock gate latency after the split"). The clock
tree stage of r42's placement again with the change (trial t43, 4 threads, the working tree of
9c6ca58):

- FLW-1020: 38 gates, 7,416 registers, mean 2.835 ns, 2.416 to 3.553 ns after the split.
- FLW-1021: ``u_bf_array.lane_group[1]``'s data gate at 3.459 ns, three delay buffers removed
  (``delaybuf_0`` to ``delaybuf_2``), 3.210 ns after; ``u_bch_chien0.u_store_gate`` at 3.149 ns has
  none of its own, and stays.
- End of the stage: setup +0.005 ns and hold +0.050 ns on the global route (r42: +0.016 and +0.050).
- On the stage's database with the placement estimate: registers 2.553 to 3.430 ns, spread
  0.877 ns (r42's: 2.553 to 3.580 ns, 1.027 ns); that gate's registers 3.156 to 3.333 ns
  (r42's: 3.403 to 3.580 ns). Every other gate's figures are the same.

The register spread check
-------------------------

``scripts/check_clock_spread.py`` now prints ``CLOCK_SPREAD WORSE`` and exits with status 2 above
1.414 ns, which ``make signoff`` counts as FAIL whatever the pending rows say. On r42's clock
breakdown it gave ``CLOCK_SPREAD WORSE registers spread over 1.573 ns at slow, more than release
1.2's listed 1.414 ns`` with exit 2, and on r40's 2.119 ns, exit 2. ``tests/clock_spread/run.sh``
(in ``make ci``) runs it on six small path tables that it writes; with the listed figure moved to
9.9 ns in a copy of the check, its case ``worse_than_listed`` goes wrong. Case 16 of
``tests/signoff_outcome`` gives FAIL for that line with the row standing.

Run r43: make signoff of 9c6ca58
--------------------------------

``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of 9c6ca58 with ``build/`` an empty folder
under /var/cache, the specification's folder beside it, on cores 0 to 7, from 02:09 to 05:36
(3 h 27 min): flow and placed-design checks 75 min, timing ECO 93 min, release part 39 min. Its
clock tree stage repeated trial t43 line for line (FLW-1020 to FLW-1022, setup +0.005 ns and hold
+0.050 ns on the global route). The placed-design checks passed.

The last line was ``make signoff: FAIL (failed: release clock_spread; open: own:shift_spacing)``.

.. list-table:: Run r43's verdicts
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run --release``
     - SIGNOFF FAIL, 30 passed, failed: slack (output hold in shift mode at fast, ``reg_rdata[23]``
       -0.018 ns, 10 of 147 endpoints, 0.121 ns in all); lock, goals (11 of 11) and record (20 of
       20) passed
   * - Own checks
     - 6 of 6 (IR with the kit's resistances: func 13.60 / 14.81 mV, shift 3.79 / 5.07 mV on VDD /
       VSS, limit 24 mV)
   * - Shift spacing
     - missed (row stands): means 0.017 ns apart at slow, 0.067 ns at fast; smallest spacing
       4.941 ns
   * - Clock breakdown
     - PASS
   * - Register spread
     - WORSE: 1.590 ns at slow (2.606 to 4.196 ns)
   * - Clock reach
     - 2,009 nets, 115 with loads over 500 um, 9 crossing macro columns

Sign-off's figures: setup +0.152 ns (func, capture and bist at slow), hold +0.021 ns at fast in
func, port skew 0.399 ns, clock power 30.52 mW, power 91.96 mW, cell area 1,109,997 um2, core_clk
mean 3.010 ns at slow and 1.300 ns at fast.

Three findings, each read from r43's logs and reports:

- Register spread. The three delay buffers came off, but that gate's input arrived at 3.088 ns
  against r42's 3.159 ns: the wire that they had repeated from ``clock_split_250`` to the gate took
  0.35 ns alone. Its second-level buffer ``clkbuf_3_6__f_u_bf_array.lane_group[1].data_clk`` drove
  ``clock_split_97`` to ``clock_split_99`` in 0.606 ns, and ``u_hd_pair0.u_mbist_pair``'s
  ``clkbuf_3_0__f`` buffer drove ``clock_split_62`` to ``clock_split_64`` in 0.61 ns; those registers
  ended at 4.196 and 3.998 ns. So the delay buffers were not the cause of the tail; the long last
  stages of trees whose registers lie on both sides of a macro are. The clock tree stage's step stays
  in the flow, since it removed only buffers whose delay the split had made late, but it does not
  mend the spread.
- Output hold in shift mode. ``reg_ack`` and ``reg_rdata`` are timed in shift mode against group
  3's mean. On the later rounds' extraction the register port's flops came 0.177 ns ahead of the
  rest of group 3 at fast (r42: 0.121 ns, whose output hold was +0.029 ns), while the first round's
  balance had modelled them 0.068 ns behind.
- Setup on the ECO's extraction. The second and third later rounds held setup at 0.068 ns on the
  ``ch_valid`` input path into ``u_ingress.ch_ready``, whose last gate, an ``sg13g2_nor2_2`` (the
  library's largest nor2), drove 0.076 pF at 0.498 ns of slew; the setup buffer step passed it over
  at its 0.6 ns bound, and the third round changed no net. Sign-off measured +0.152 ns on the same
  layout, so this did not fail the goal.

Changes after r43, each in the later rounds of the timing ECO (``flow/eco_size.tcl``):

- bbc8eb3: the setup buffers take drivers at their largest size from 0.4 ns of slew
  (``ECO_SETUP_BUFFER_SLEW``).
- 8871c4a: a round that another follows adds ``sg13g2_buf_16`` stages to the register port branch
  when its flops come out more than 0.1 ns ahead of group 3 at fast (``ECO_REG_SHIFT_EARLY``, 0.039
  ns a stage at fast, at most four).
- 1c5eed8: a round that another follows repeats the longest clock stage (over 0.45 ns) of each
  register more than 1.3 ns after the earliest one at slow (``ECO_CLOCK_TAIL``), with an
  ``sg13g2_buf_16`` halfway between the driver and its loads' centre.

Trial t44: main's later rounds on r43's layout
----------------------------------------------

``make flow-eco`` of bbc8eb3 ran in a clone (``/work/t44``) on a copy of r43's base results, at 8
threads on cores 7 to 14, from 04:40. Its first round repeated r43's line for line (the first round's
scripts are the same at bbc8eb3, 8871c4a and 1c5eed8). It was stopped in its second later round
twice, to take 8871c4a and then 1c5eed8, and ``make flow-eco-finish`` of 1c5eed8 ran the later rounds
from its ``5_eco_1`` (05:38 to 06:15). ``scripts/signoff_release.sh`` of e25ba13 (the same flow files as
1c5eed8) then signed the layout off (06:16 to 06:52). The layout is therefore what a ``make signoff``
of 1c5eed8 would build if the flow and the first round repeat r43's as r41's and r42's repeated
each other; that clean run has not been made.

- Second later round: the register port came 0.176 ns ahead of group 3 at fast, two stages added
  (FLW-1023, FLW-1025); 14 registers more than 1.3 ns after the earliest, two nets repeated
  (``clknet_3_6__leaf_u_bf_array.lane_group[1].data_clk``, 0.513 ns, and
  ``clknet_leaf_4_u_bch_chien0.clk``, 0.712 ns, FLW-1028); setup buffers beside ``_177363_`` (the
  ``sg13g2_nor2_2`` at 0.498 ns), ``_138691_`` and ``_141718_``; setup 0.151 ns on its estimate,
  56 nets changed.
- Third: the register port 0.092 ns ahead at fast, 10 registers past 1.3 ns but no stage over
  0.45 ns, setup 0.145 ns before and 0.154 ns after sizing, 2 nets changed. Fourth: met, its input
  written unchanged.

.. list-table:: Trial t44's sign-off and own targets, against run r42 (release 1.2.1) and run r43
   :header-rows: 1

   * - Figure
     - t44
     - r42
     - r43
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF FAIL (slack)
   * - Setup, every mode and corner
     - +0.154 ns
     - +0.152 ns
     - +0.152 ns
   * - Hold, worst
     - +0.021 ns (func, fast)
     - +0.029 ns (shift output, fast)
     - -0.018 ns (shift output, fast)
   * - Output hold in shift mode at fast
     - +0.063 ns
     - +0.029 ns
     - -0.018 ns
   * - Port skew, worst
     - 0.401 ns
     - 0.452 ns
     - 0.399 ns
   * - Register spread at slow
     - 1.371 ns (2.606 to 3.977 ns)
     - 1.573 ns
     - 1.590 ns
   * - Shift means apart, slow / fast
     - 0.035 / 0.070 ns
     - 0.066 / 0.065 ns
     - 0.017 / 0.067 ns
   * - Smallest shift edge spacing
     - 4.935 ns (3 to 0, fast)
     - 4.959 ns
     - 4.941 ns
   * - IR with the kit's resistances, func / shift, worst rail
     - 14.81 / 5.07 mV
     - 14.72 / 5.05 mV
     - 14.81 / 5.07 mV
   * - Clock power / power
     - 30.53 / 91.96 mW
     - 30.52 / 92.01 mW
     - 30.52 / 91.96 mW
   * - Cell area
     - 1,110,202 um2
     - 1,109,970 um2
     - 1,109,997 um2

The outcome line was ``make signoff: OPEN (pending: own:shift_spacing own:clock_spread)``; own
checks 6 of 6. The spread is under release 1.2's listed 1.414 ns: ``u_bf_array.lane_group[1]``'s
registers now end at 3.977 ns (r43: 4.196 ns). The smallest shift edge spacing, 4.935 ns, is 6 ps
under the 4.941 ns listed for release 1.2, so t44 does not meet every figure that the release asks
to keep; the register port stages do not enter that spacing (it is between groups 3 and 0), which
moved with the later rounds' other changes. Not looked into further.

``scripts/integration_figures.sh`` failed on r42's build folder because a layout without spare cells
has no ``spare_pool.log``; it now reads the own checks' log for the line that says the check did not
run. With that line taken out of a copy of the log, ``scripts/integration_figures.py`` failed
(``FIGURES FAIL missing: .../spare_pool.log, and .../own_checks.log does not say that it did not
run``); with it, the figures of r42 passed (66 s).

Not done in this record: a clean ``make signoff`` of 1c5eed8 or later, which would take about
3 h 30 min at 8 threads; ``make signoff-record`` and ``make handoff`` on t44's layout; and the
shift edge spacing of 4.935 ns.
