ECO steps for r21's misses, and run r22
========================================

Run r21 left five classes open: setup (func -0.028 ns, capture -0.153 ns), hold (shift -0.080 ns
and func -0.020 ns at fast), output hold on ``reg_rdata`` in shift (-0.056 ns), one SRAM output load
(74.8 fF) and port skew at ``u_bf_array.lane_group[1].hd_q[3]`` (0.585 ns). Every fix went into the
ECO on the routed layout, so each was tried on r21's own ``5_route.odb`` and extraction
(``make -f flow/Makefile flow-eco ECO_SOURCE=<r21>/base ECO_SPEF_DIR=<r21 extraction>``), then
``signoff run --only slack,clocks,electrical,antenna`` on the result. The flow up to routing was not
changed, so run r22, ``make signoff`` in a clean clone, repeats r21's routed database and adds the
ECO of commit fe58722.

Causes
------

- Shift hold and ``reg_rdata`` output hold: the clock tree stage balances the register port's branch
  against group 3 below their clock muxes in func mode. In shift mode group 3's path above its mux
  is longer, and sign-off put the register port's flops 0.377 ns ahead of the shift_clk3 port
  registers' mean at slow. The paths from them into group 3 missed hold at fast, while the path back
  (``u_reg_file.ack_toggle`` into ``u_reg_if.u_ack_sync.meta``) kept 0.157 ns at fast and 0.310 ns
  at slow, so the branch can move later only within that window. At fast the flops were 0.226 ns
  ahead, and the paths that missed hold by up to 0.080 ns were ``u_reg_if.request_wdata`` into
  ``u_reg_file``, ``u_reg_if.request_toggle`` into its synchronizer and ``u_reg_if.reg_rdata`` to
  its ports. A delay of about 0.25 ns at slow (about 0.1 ns at fast) sits inside both windows. Full
  balance, about 0.6 ns at slow, would break the paths back.
- Func hold at the SRAMs: the ECO repaired hold to 0.120 ns at fast on its estimate, and
  ``u_hd_pair0.u_hd0_ram`` B_DIN[24] came out at -0.020 ns once routed and extracted.
- SRAM load: B_DOUT[14] of ``u_egress.u_payload_ram0`` drives a port register 290 um away. Its
  estimate lay outside the 10% band that got a buffer.
- Port skew: every register below ``u_bf_array.lane_group[1].u_data_gate`` sits three or four levels
  below the gate; the nets within 300 um of ``hd_q[3]`` were as late or had soft edges, and the
  gate's second level lies 591 um away.

Trials on r21's routed database
-------------------------------

.. list-table:: Sign-off checks on each trial (ns unless noted)
   :header-rows: 1

   * - Figure
     - r21
     - r22eco3
     - r22eco4
   * - ECO steps
     - as r21
     - branch +3 stages, capture-mode setup repair, SRAM hold +0.1, DOUT band 25%, far move direct
     - branch +2 stages, no capture repair, SRAM hold +0.1, DOUT band 25%, far move with a buffer,
       antenna diodes at 30% below the limit
   * - Setup func slow
     - -0.028 (3)
     - -0.188 (31, ``ch_data`` inputs)
     - -0.157 (11)
   * - Setup capture slow
     - -0.153 (35)
     - -0.236 (44)
     - -0.171 (48)
   * - Hold func fast
     - -0.020 (3)
     - +0.010
     - +0.006
   * - Hold shift slow / typ / fast
     - +0.056 / -0.035 / -0.080
     - -0.075 / -0.018 / -0.000 (the path back)
     - +0.014 / +0.042 / +0.024
   * - Output hold shift fast
     - -0.056
     - +0.083
     - +0.050
   * - Port skew func / capture
     - 0.585 / 0.563
     - 0.414 / 0.472
     - 0.430 / 0.491
   * - Clock pin slew, typ (ps)
     - 76.0
     - 164.3 at ``hd_q[3]``
     - 78.1
   * - Load misses
     - 1
     - 0
     - 0
   * - Antenna nets
     - 0
     - 3 (ratios 217 to 305)
     - 0

r22eco1 (not in the table) repaired hold to 0.2 ns everywhere instead of adding margin at the SRAMs
only. It found 5,323 endpoints, added 3.1% of area and changed 27,689 nets; it was stopped before
routing. r22eco2 set only the hold uncertainty on the SRAM clock pins. A pin's uncertainty then
replaces its clock's for setup as well, so the setup uncertainty at those pins fell to zero, and the
hold repair spent 0.21 ns of setup there (ECO estimate -0.209 ns after hold repair). It was stopped,
and the ECO now sets both and stops if the setup slack moves.

In r22eco3 the register port branch got three stages: 0.28 ns on the ECO's estimate and 0.385 ns at
slow in sign-off, too much for the path back. Two stages (r22eco4) met every shift-mode path, with
0.014 ns to spare at slow. The capture-mode setup repair of r22eco3 saw capture at +0.055 ns before
it started, against sign-off's -0.15 ns, and did not help; the ``ch_data`` input paths then came out
0.19 ns short in func mode behind a new hold buffer, so r22eco4 leaves it out. Hung directly on the
far net, ``hd_q[3]`` met port skew but its clock pin's slew was 164 ps at typical; with a buffer of
its own (r22eco4) both are met.

Run r22
-------

Run r22 is ``make signoff`` in a fresh clone at commit fe58722 with an empty build folder, at 8
threads, in 2 h 26 min next to the r22eco5 trial and a CI run (flow and checks 77 min, ECO 36 min,
sign-off 20 min, own checks 13 min).
The flow up to routing repeats r21, and the ECO repeats r22eco4 to the last figure: its sign-off
figures equal r22eco4's. That sign-off ended FAIL, because the pending rows for hold, output hold,
electrical and clocks had nothing left failing under them. With those rows removed (commit 079f697,
nothing else changed), ``signoff run --record`` on the same layout gave::

    PASS  electrical   37 of 37 items passed
    OPEN  slack        69 of 72 items passed
    PASS  clocks       38 of 38 items passed
    SIGNOFF OPEN chimaera_ecc (not signed off): 27 passed; open: slack

The own checks pass: scan chains (16 chains, 7,470 flops), scan shift (1,868 cycles), four-state
reset, hold buffers 3.42% of cell area (2,464 buffers), TopMetal2 spacing, and IR at 1.25 times the
functional peak VDD 18.90 mV and VSS 15.02 mV, at 1.25 times shift power VDD 4.15 mV and VSS 5.21 mV.
The stricter antenna deck on r22's GDS gave 44 Ant.b markers at 10 gates, the largest per-layer
ratio 168.9 (r21: 46 markers, 168.9); the markers were not traced.

What stays open
---------------

Setup. The worst func path in r22eco4 runs from ``u_bf_array.lane_group[2].hd_q[7]`` through a hold
buffer (``sg13g2_dlygate4sd3_1``, 0.84 ns at slow) and two ``sg13g2_buf_1`` fanout buffers driving
155 fF and 224 fF (0.84 ns and 1.35 ns) into ``u_bch_syndrome.partial[35]``. The ECO's estimate
after its hold repair gave setup +0.035 ns for the whole design, so the setup steps saw nothing to
do there. Capture misses on the SRAM data inputs of ``u_hd_pair1`` and on lane group 3's toggle
registers, as in r21.

r22eco5: setup repair after hold
--------------------------------

r22eco5 is r22eco4's ECO with two changes, tried after r22 had started and not in r22: the hold
repair keeps the setup margin (``repair_timing -hold -setup_margin 0.3``), and a last setup repair by
sizing and pin swaps follows it. The ECO's estimate went from setup +0.035 ns to +0.168 ns, with
hold at fast down from 0.120 ns to 0.079 ns. Sign-off on its layout:

.. list-table:: r22eco4 against r22eco5 (ns)
   :header-rows: 1

   * - Figure
     - r22eco4
     - r22eco5
   * - Setup func slow
     - -0.157 (11)
     - -0.088 (6)
   * - Setup capture slow
     - -0.171 (48)
     - -0.138 (18)
   * - Hold func fast
     - +0.006
     - -0.001 (1, ``u_hd_pair0.u_hd0_ram`` B_DIN[25])
   * - Hold shift slow / fast
     - +0.014 / +0.024
     - +0.032 / +0.022
   * - Port skew capture
     - 0.491
     - 0.491
   * - Antenna nets, load misses, clock pin slew
     - 0, 0, met
     - 0, 0, met (76.9 ps)

The last sizing pass gains setup and gives back hold at the SRAM inputs, so it needs the SRAM hold
margin to grow with it. It is not committed.
