Review of release 1.2, shift-mode hold at the register port and the stricter antenna deck on run r36
====================================================================================================

Two findings of the review of release 1.2 were looked into on run r36's final layout
(``/var/cache/chimaera/c21build``, read only): why shift-mode hold is only +0.009 ns at the fast
corner (finding 5), and why the stricter antenna deck's largest per-layer ratio rose from 168.9 to
194.5 (finding 6). Nothing in the flow or the constraints was changed. The only new runs are
read-only OpenROAD runs (26Q2) and KLayout (0.30.12, Python module) runs on r36's and release
1.1's databases and GDS. Their scripts and outputs are in ``/var/cache/chimaera/findings/``
(``f5/`` and ``f6/``).

Finding 5: shift-mode hold from u_reg_file.ack_toggle to u_reg_if.u_ack_sync.meta
-------------------------------------------------------------------------------------

What was run
~~~~~~~~~~~~

One OpenROAD process for each corner, both at the same time at 2 threads each (4 in all), with
sign-off's own timing script of r36's shift mode
(``signoff/chimaera_ecc/timing/shift/<corner>/sta.tcl``) up to its constraint loading, and its
paths changed: r36's ``6_final.odb`` (the same digest as sign-off's ``layout/final.odb``), the
corner's Liberty files, ``6_1_fill_fast.spef`` or ``6_1_fill_slow.spef`` (equal to sign-off's
extraction but for the date line) and ``constraints/shift.sdc`` of main, which has the digest of
sign-off's report and is unchanged since 3bce1a4. Like sign-off, the script propagates every
clock, times on chip variation with ``constraints/environment.sdc``'s derates (0.95 early, 1.05
late) and reads the SPEF again after the constraints. One corner is loaded in each process. The
timer gave sign-off's slacks on this path: +0.0091 ns at fast and +0.0209 ns at slow.

The register port's flops were found by walking the netlist below its OR gate
(``u_scan_clock.u_reg_merge.u_cell``) through buffers and delay cells: 58 flops, all clocked by
``shift_clk3``. Every path into or out of them was timed by kind. A what-if then scaled the delay of
the register port's chain below the OR gate (``clk_reg_port_delay_0`` to ``_6``) by an instance
derate, so that the chain's nominal delay grew or shrank by a set amount d, with sign-off's derates
kept on top.

The path
~~~~~~~~

Both flops are clocked by ``shift_clk3``. ``u_reg_file.ack_toggle`` (``sg13g2_sdfrbpq_1``) hangs on
group 3's core branch, ``u_reg_if.u_ack_sync.meta`` (``sg13g2_dfrbpq_1``, the first stage of the
acknowledge synchronizer and not a scan flop) on the register port's branch. The two branches part
at the output of the divider flop ``u_scan_clock.shift_clk[3]$_DFF_NN0_``::

     fast, launch (early)
     2   19.4800    0.0560    0.1342   15.3585 ^ u_scan_clock.shift_clk[3]$_DFF_NN0_/Q (sg13g2_dfrbpq_1)
     1   22.0048    0.0649    0.1006   15.4592 ^ u_scan_clock.gen_group[3].u_shift_gate.u_cell/GCLK (sg13g2_slgcp_1)
     5   26.6198    0.0302    0.1130   16.7249 ^ clkbuf_leaf_30_u_bf_array.lane_group[3].u_data_gate.clk_regs/X (sg13g2_buf_4)
                    0.0302    0.0011   16.7260 ^ u_reg_file.ack_toggle$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     3   26.8712    0.0649    0.1681   16.8941 v u_reg_file.ack_toggle$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                    0.0650    0.0009   16.8950 v u_reg_if.u_ack_sync.meta$_DFF_PN0_/D (sg13g2_dfrbpq_1)
     fast, capture (late)
     2   19.4800    0.0560    0.1483   15.3963 ^ u_scan_clock.shift_clk[3]$_DFF_NN0_/Q (sg13g2_dfrbpq_1)
     1    9.2490    0.0329    0.0852   15.4815 ^ u_scan_clock.u_reg_shift_gate.u_cell/GCLK (sg13g2_slgcp_1)
     3  213.9206    0.0414    0.0614   15.8436 ^ clk_shiftreg_delay_5/X (sg13g2_buf_8)
     1    2.0978    0.0331    0.1997   16.0432 ^ u_scan_clock.u_reg_merge.u_cell/X (sg13g2_or2_2)
     2  102.9778    0.0208    0.0480   16.7434 ^ clk_reg_port_delay_6/X (sg13g2_buf_16)
     4   39.1905    0.0174    0.0732   16.9001 ^ clkbuf_4_0__f_group_reg_clk/X (sg13g2_buf_16)
                    0.0194    0.0061   16.9062 ^ u_reg_if.u_ack_sync.meta$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                              0.0500   16.9562   clock uncertainty
                             -0.0377   16.9184   clock reconvergence pessimism
                             -0.0326   16.8859   library hold time
                                        0.0091   slack (MET)

.. list-table:: Clock paths by stage from the shift_clk3 edge (ns; launch early, capture late)
   :header-rows: 1

   * - Stage
     - Fast
     - Slow
   * - Shared: ``scan_clk`` port, ``clkbuf_0_scan_clk``, ``clkbuf_1_0__f_scan_clk``, inverter
       ``_196196__44480``, divider flop clock to Q
     - 0.359 / 0.396
     - 0.886 / 0.979
   * - Launch: group 3's shift gate
     - 0.101
     - 0.246
   * - Launch: six copies of group 3's functional delay buffers (``clk_shift3_copy_0`` to ``_5``,
       ``sg13g2_buf_16``)
     - 0.264
     - 0.604
   * - Launch: five shift stages (``clk_shift3_delay_0`` to ``_4``, ``sg13g2_buf_4``)
     - 0.258
     - 0.619
   * - Launch: group 3's OR gate
     - 0.050
     - 0.125
   * - Launch: ``clk_group3_delay_0``, ``_1``, ``clkbuf_regs_0_core_clk``
     - 0.194
     - 0.489
   * - Launch: ``u_bf_array.lane_group[3].u_data_gate`` tree, five levels to ``clkbuf_leaf_30``
     - 0.501
     - 1.045
   * - **ack_toggle/CLK**
     - **1.726**
     - **4.013**
   * - Capture: the register port's shift gate
     - 0.085
     - 0.220
   * - Capture: the shift balance's six stages (``clk_shiftreg_delay_0`` to ``_5``, five
       ``sg13g2_buf_4`` and an ``sg13g2_buf_8``)
     - 0.362
     - 0.936
   * - Capture: the wire of about 1 mm to the register port's OR gate, and the gate
     - 0.200
     - 0.375
   * - Capture: ``clk_reg_port_delay_0`` to ``_2`` (``sg13g2_dlygate4sd3_1``, two
       ``sg13g2_dlygate4sd1_1``; ``flow/reg_branch.tcl`` at the clock tree stage)
     - 0.492
     - 1.201
   * - Capture: ``clk_reg_port_delay_3``, ``_4`` (``sg13g2_buf_16``; ``flow/reg_branch.tcl``)
     - 0.114
     - 0.276
   * - Capture: ``clk_reg_port_delay_5``, ``_6`` (``sg13g2_buf_16``; the ECO's
       ``ECO_REG_SHIFT_OFFSET`` of 0.18 ns, FLW-0969: 2 stages of 0.078 ns on its estimate)
     - 0.094
     - 0.221
   * - Capture: ``clkbuf_0_group_reg_clk``, ``clkbuf_4_0__f_group_reg_clk``
     - 0.163
     - 0.352
   * - **meta/CLK**
     - **1.906**
     - **4.560**

.. list-table:: Hold check of the path (ns)
   :header-rows: 1

   * - 
     - Fast
     - Slow
   * - Capture (late) less launch (early)
     - 0.180
     - 0.547
   * - Clock reconvergence pessimism removed (the shared part only)
     - -0.038
     - -0.093
   * - Hold uncertainty
     - 0.050
     - 0.050
   * - Library hold time of ``meta``'s D pin
     - -0.033
     - -0.103
   * - Hold requirement
     - 0.160
     - 0.401
   * - Data path: ``ack_toggle`` clock to Q (3 loads, 26.9 fF at fast) and a wire of 0.001 ns, no
       logic
     - 0.169
     - 0.422
   * - Slack
     - +0.009
     - +0.021

Cause
~~~~~

The two flops share only the first 0.36 to 0.40 ns of their clock (the port, two root buffers, an
inverter and the divider flop), and 1.37 ns (launch) and 1.51 ns (capture) at fast are their own.
Sign-off's derates put 5% early on the one and 5% late on the other, and the pessimism removal
credits only the shared part. Midway between early and late, the two flops are clocked within
4 ps of each other at fast (``ack_toggle`` 1.817 ns, ``meta`` 1.813 ns), yet the derating makes
``meta`` 0.180 ns later than ``ack_toggle`` for the check, 0.142 ns after the credit. The data path
is a bare clock to Q of 0.169 ns, which the requirement of 0.160 ns nearly uses up. At slow the
register port is also later by itself: ``meta`` 4.330 ns against ``ack_toggle`` 4.224 ns midway,
0.105 ns. Its branch carries 1.2 ns of delay cells and a 1 mm wire at slow, and these scale from
slow to fast otherwise than group 3's buffer tree (the same effect that run r36's record describes
for the shift groups' means), so the slow check has the larger skew and the larger clock to Q
(0.422 ns) and ends at +0.021 ns.

The reverse crossing, ``u_reg_if.request_toggle`` (register port, launch) to
``u_reg_file.u_request_sync.meta`` (group 3, ``clkbuf_leaf_29``, capture), is the same structure
with the branches swapped: +0.015 ns at fast, +0.280 ns at slow. Each of the two paths loses what
the other gains when the register port's branch changes, so their slacks add up to a window that
no balance can widen: 0.024 ns at fast and 0.300 ns at slow. At fast that window is what is left of
the two clock-to-Q delays and the flops' negative hold times (0.429 ns) after the uncertainties
(0.100 ns) and the two checks' late-less-early clock differences after the credit (0.305 ns, of which
the flops' nominal skews are 0.011 ns and the rest is derating).

The first ECO round saw the path miss: after its hold repair, FLW-0946 reported "Shift mode hold at
u_reg_if.u_ack_sync.meta$_DFF_PN0_/D (slow -0.1228 fast -0.1357 ns) is below 0.06 ns and is not a
scan input; not mended". That was on its estimate. Once routed and extracted, the register port's
flops came earlier against the rest of group 3 than the balance had modelled (FLW-0938: +0.014 ns
at slow and +0.077 ns at fast as chosen; the later rounds' FLW-0934 on extraction: 4.335 against
4.371 ns at slow, 1.815 against 1.889 ns at fast), and the path ended at +0.009 ns. Its sign-off
slack is therefore not held by any step of the flow: the estimate's error (0.145 ns at fast on this
path) is six times the window.

Margin of the register port's branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slacks of the paths that the register port's branch delay moves, on r36 as signed off (ns):

.. list-table::
   :header-rows: 1

   * - Paths
     - Fast
     - Slow
     - With more branch delay
   * - Hold, other registers to the register port (worst: ack_toggle to u_ack_sync.meta; next:
       ``u_reg_file.ack_rdata[5]`` to ``u_reg_if.request_we``/SCD)
     - +0.009 (next +0.214)
     - +0.021 (next +0.538)
     - worse
   * - Hold, input ports to the register port (``reg_addr[1]``)
     - +0.346
     - +0.783
     - worse
   * - Hold, the register port to other registers (worst: request_toggle to u_request_sync.meta;
       next: ``request_wdata[1]`` to ``u_reg_file.flip_threshold[1]``/D)
     - +0.015 (next +0.165)
     - +0.280 (next +0.624)
     - better
   * - Hold, the register port to output ports (``reg_rdata[28]``)
     - +0.079
     - +0.402
     - better
   * - Setup, any path into or out of the register port
     - +11.54 or more
     - +10.97 or more
     - 

The what-if moved the nominal delay of the chain below the OR gate by d (the capture side then
sees 1.05 d, the launch side 0.95 d), one corner a process:

.. list-table:: What-if on the register port's branch delay (hold slack, ns)
   :header-rows: 1

   * - d (nominal)
     - Fast: ack path
     - Fast: request path
     - d (nominal)
     - Slow: ack path
     - Slow: request path
   * - -0.046
     - +0.057
     - -0.028
     - -0.300
     - +0.336
     - -0.001
   * - -0.016
     - +0.026
     - +0.000
     - -0.280
     - +0.315
     - +0.018
   * - 0
     - +0.009
     - +0.015
     - 0
     - +0.021
     - +0.280
   * - +0.009
     - -0.000
     - +0.024
     - +0.020
     - -0.000
     - +0.298
   * - +0.046
     - -0.039
     - +0.059
     - +0.104
     - -0.088
     - +0.377

The slacks move linearly (1.05 and 0.95 per ns), and no other path becomes the worst in either
direction within these ranges; the worst setup slack does not move. The branch tolerates:

* at fast, 0.0087 ns more delay before the ack path fails, or 0.016 ns less before the request
  path fails;
* at slow, 0.020 ns more before the ack path fails, or 0.30 ns less before the request path fails.

The ECO's two ``sg13g2_buf_16`` stages delay the branch by 0.0415 and 0.0449 ns at fast and 0.094
and 0.114 ns at slow (nominal). The ECO turns ``ECO_REG_SHIFT_OFFSET`` into whole stages of its
measured step (0.078 ns on its estimate): any setting from 0.117 to 0.194 ns gives r36's two
stages. One stage fewer would leave the request path at about -0.028 ns at fast, one more the ack
path at about -0.039 ns at fast and -0.088 ns at slow. Two stages are therefore the only count that
passes, and the window at fast is about half a stage. Both limits on more delay fall at about
0.020 ns of slow delay for these stages (their fast delay is 0.42 times their slow delay), and the
limit on less delay at about 0.038 ns: in the knob's own terms the window is about 0.06 ns of slow
delay, where one stage is about 0.1 ns. The comment in ``flow/Makefile`` ("Two stages sit in the
middle of that window", from release 1.0's tree of run r22eco3) no longer holds for release 1.2's
tree. The same margins apply to the shift balance's stages above the OR gate
(``clk_shiftreg_delay_*``), which move the same 58 flops.

Suggested fix
~~~~~~~~~~~~~

No balance of the branch can give both crossings more than 0.012 ns at fast. A delay cell on each of
the two synchronizer inputs would: an ``sg13g2_dlygate4sd1_1`` ahead of
``u_reg_if.u_ack_sync.meta``/D and ahead of ``u_reg_file.u_request_sync.meta``/D (0.11 ns at fast
and 0.25 ns at slow at least, by the ECO's own table of ``flow/eco_shift_endpoints.tcl``) puts both
paths above +0.1 ns at both corners. The branch could then move from about -0.08 to +0.20 ns at fast
before the next paths bind (``reg_rdata[28]``'s output hold on less delay, ``ack_rdata[5]`` to
``request_we``/SCD on more). In the functional modes these are asynchronous crossings, bounded at
7.0 ns without clock latency by ``constraints/functional.sdc``, which such a cell leaves far from
its bound. The ECO's shift hold step (``shift_hold_delays``) mends only scan inputs (SCD) today and
warns for other pins (FLW-0946 for ``u_ack_sync.meta`` in r36); letting it mend the first stages of
the two synchronizers is the smallest change. Until then, a later ECO round on extraction should at
least check these two paths, since the first round decides the branch on an estimate that missed
them by 0.145 ns.

Not checked
~~~~~~~~~~~

- The what-if scales the delay of the existing chain. It does not model the slew and load of a real
  stage added or taken out, nor the legalization and routing that would follow.
- The chain below the OR gate also delays ``reg_clk`` in the func, capture and bist modes. The
  effect of a change on those modes (port skew, 0.420 ns in sign-off) was not timed, nor the typical
  corner.
- The suggested delay cells were not tried. Whether the hold race at a non-scan synchronizer during
  shift matters to the test program (the flop is in no chain) was not assessed; a hold exception in
  ``constraints/shift.sdc`` would need that argument and is not proposed.

Finding 6: the stricter antenna deck on r36's GDS
-------------------------------------------------

How the deck was run
~~~~~~~~~~~~~~~~~~~~

No script of the project runs the deck; the README and the run records only report its results.
The command is the one in ``signoff help closing`` (kit ihp-sg13g2), with the PDK at ``/opt/pdk``::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=/var/cache/chimaera/c21build/flow/results/ihp-sg13g2/chimaera_ecc/eco/6_final.gds \
      -rd topcell=chimaera_ecc -rd report=/var/cache/chimaera/ant36/antenna.lyrdb -rd threads=4

``/var/cache/chimaera/ant36/strict.drc`` is byte for byte the output of that ``sed`` (as are
``ant23``'s and ``ant24``'s), and its ``run.log`` names the input, the report and 4 threads. The copy
changes two things in the kit's deck: at each layer a gate's ratio counts only the metal that is
joined to it up to that layer, and is 0 once that metal reaches more than 0.16 um2 of diffusion (a
driver's output or a diode); and no gate is ever taken as protected (Ant.e's limit of 20,000 is never
used). A gate is marked Ant.b on a layer when the sum of its ratios from Metal1 up to that layer
reaches 200, and again on each layer above. The deck was not run again for this review.

What was run
~~~~~~~~~~~~

The 64 markers were grouped by gate shape from ``antenna.lyrdb`` (``ant24``'s and ``ant23``'s
likewise). For each gate, a Python script with KLayout's module clipped the GDS around it
(800 um square, 2,000 by 600 um for the long net), rebuilt the deck's connections one layer at a
time and measured the gate, diffusion and metal areas of the gate's net at each layer. It gave every
per-layer ratio of the 13 places of the three reports to 0.01. OpenROAD at 1 thread named the
instance, pin and net at each gate in r36's ``6_final.odb`` and release 1.1's, gave
``check_antennas -net ... -verbose`` for the seven nets, and looked the cells up in r36's ECO input
(``5_eco_in.odb``); the routed lengths come from the ``6_final.def`` files. Release 1.1's layout
exists: run r25's ``/var/cache/chimaera/cleanbuild/flow/results/ihp-sg13g2/chimaera_ecc/clear/``,
whose GDS equals r24's but for dates (run record r09); ``ant24``'s per-layer ratios come out the
same on it. ``c16build`` is run r32's release 1.2 layout (cell area 1,116,154 um2), and its
``release_1v1`` folder holds only a source tree.

The markers of r36
~~~~~~~~~~~~~~~~~~

The 14 gate shapes are seven gates, each an n and a p shape with 4 or 5 markers on each. The largest
per-layer ratio is not the deck's figure: every marker is a cumulative ratio of 200 or more. In
r36 the cumulative ratios are 200.1 to 232.8; in release 1.1 they were 200.5 to 237.4.

.. list-table:: r36's seven marked gates, largest per-layer ratio first
   :header-rows: 1
   :widths: 14 10 22 20 16 18

   * - Gate (um)
     - Ratio: largest layer / cumulative
     - Net, driver, loads
     - Routed length (um): M2, M3, M4, M5
     - check_antennas (OpenROAD) largest cumulative ratio, diodes
     - Release 1.1, same gate or net
   * - A (43.9, 384.5), ``hold46395``/A, ``sg13g2_dlygate4sd3_1``
     - 194.5 (Metal4) / 202.0
     - ``u_ingress.in_data[28]``: ``u_ingress.in_data[28]$_DFF_P_``/Q at (53.3, 534.8); loads
       ``hold46395``/A and ``u_ingress.in_data[29]$_DFF_P_``/SCD
     - 27.4, 14.4, 144.1, 2.4
     - 198.2 at Metal4; none
     - 8.4: hold buffer ``hold45434`` at (44.2, 427.1), one Metal4 run of 110 um to the driver
   * - B (663.6, 630.3), ``_176964_``/B, ``sg13g2_nand4_1``
     - 194.3 (Metal3) / 200.1
     - ``net36998``: ``place36999``/X (``sg13g2_buf_4``) at (403.2, 623.7); 7 loads from x = 359 to
       1,411 um
     - 41.0, 746.9, 18.1, 310.6
     - 199.4 at Metal4; none
     - not traced: the releases' synthesis names differ (in release 1.1 ``_176964_`` is an
       ``o21ai_1``)
   * - C (2246.9, 1360.1), ``u_egress.u_payload_ram1`` B_DIN[29]
     - 181.0 (Metal3) / 205.9
     - ``net45757``: ``hold45758``/X (``sg13g2_dlygate4sd3_1``) at (2062.1, 1413.7); the pin only
     - 9.1, 181.9, 35.7, 0
     - 190.1 at Metal3; none
     - 120.4: driver ``place38179`` (``sg13g2_buf_1``) at (2135.5, 1428.8), Metal3 109.9 um
   * - D (2121.1, 284.1), ``u_hd_pair2.u_hd1_ram`` A_DIN[22]
     - 173.8 (Metal3) / 201.1
     - ``net539``: tie cell ``u_hd_pair2.u_hd1_ram.u_macro_540``/L_LO (``sg13g2_tielo``) at
       (2305.0, 313.7); the pin only
     - 18.4, 185.3, 40.7, 0
     - 180.4 at Metal3; none
     - 0.9: the tie cell at (2119.2, 234.4) under the pin, 32 um of Metal2
   * - E (1926.3, 1331.0), ``u_egress.u_payload_ram1`` B_ADDR[1]
     - 144.6 (Metal3) / 215.3
     - ``net46727``: ``wire46728``/X (``sg13g2_buf_4``) at (1738.6, 1402.4); the pin only
     - 32.0, 183.3, 1.3, 0
     - 158.9 at Metal3; none
     - 68.8: driver ``place38079`` at (1576.3, 1379.7), up to Metal5 at the pin
   * - F (1915.1, 1318.1), ``u_egress.u_payload_ram1`` B_ADDR[7]
     - 133.7 (Metal3) / 232.8
     - ``net45514``: ``hold45515``/X (``sg13g2_dlygate4sd3_1``) at (1742.9, 1394.8); the pin only
     - 25.8, 157.0, 1.7, 10.1
     - 150.0 at Metal4; none
     - 85.1: driver ``place38085`` at (1654.6, 1391.0), 258 um of Metal3 joined to it on Metal3
   * - G (1966.1, 721.6), ``u_hd_pair3.u_hd1_ram`` A_ADDR[6]
     - 108.3 (Metal3; Metal2 77.4, Metal4 20.4) / 206.9
     - ``net36893``: ``place36894``/X (``sg13g2_buf_4``) at (2340.0, 642.6); the pin only
     - 5.4, 108.4, 29.4, 264.9
     - 134.1 at Metal4; none
     - 88.3: driver ``place36466`` at (2335.9, 534.9), up to Metal5 12 um from the pin

Release 1.1's six places (r24, the same on r25's GDS), and the same gates in r36:

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - Ratio: largest layer / cumulative
     - Net and driver
     - In r36
   * - (1227.2, 772.3), ``u_bf_array.store_group[2].toggle_q[89]``/SCD
     - 168.9 (Metal4) / 201.7
     - ``u_bf_array.t1_row[1]`` from ``t1_row[1]$_DFF_PN0_`` 311 um north, Metal4 300.8 um
     - gone: the scan chains were stitched anew, its SCD now comes from ``toggle_q[57]``
   * - (250.8, 1053.8), ``hold47457``/A
     - 155.7 (Metal3) / 200.5
     - ``bist_addr[2]`` from ``u_mbist.bist_addr[2]``, Metal3 518.6 um
     - gone: ``bist_addr[2]`` has no hold buffer in r36
   * - (1966.1, 514.7), ``u_hd_pair3.u_hd0_ram`` A_ADDR[6]
     - 155.2 (Metal3) / 237.4
     - ``net36467`` from ``place36468`` (``sg13g2_buf_2``)
     - 74.0: two diodes (``ANTENNA_499``, ``ANTENNA_500``) from the ECO's antenna repair
   * - (1954.9, 300.9), ``u_hd_pair2.u_hd1_ram`` A_ADDR[0]
     - 145.9 (Metal3) / 206.0
     - ``net37287`` from ``place37288``
     - 62.8
   * - (1966.1, 1318.1), ``u_egress.u_payload_ram1`` A_ADDR[7]
     - 124.9 (Metal3) / 222.8
     - ``net38109`` from ``place38110`` (``sg13g2_buf_1``)
     - 84.5: joined to its driver on Metal3
   * - (1954.9, 109.1), ``u_hd_pair2.u_hd0_ram`` A_ADDR[1]
     - 98.2 (Metal3) / 208.7
     - ``net37086`` from ``place37087``
     - 64.7

Cause
~~~~~

The two releases' markers are different nets: none of release 1.1's six places is marked in r36, and
the six of r36's seven that could be traced had 0.9 to 120.4 in release 1.1. Release 1.2 was placed,
given its clock tree and hold repair, and routed anew (runs r29 and r36), so other nets fell into
the same pattern. By the deck's own measure, the cumulative ratio, the worst place improved from
237.4 to 232.8, and the places above 220 (the level that ``signoff help closing`` says "may stand")
went from two to one (F). The per-layer figure rose because one net now puts its whole ratio on one
layer.

The pattern is the same in all seven places: the route leaves the gate on Metal3 (or Metal4) for 100
to 465 um and reaches its driver only through a higher layer, so at that layer the gate's metal has
no diffusion. Five of the seven are SRAM input pins, whose 0.20085 um2 gate already has 14.6 to 81.5
of ratio inside the macro (the LEF's ``ANTENNAPARTIALMETALAREA`` on Metal2, 2.9 to 16.4 um2), so a
Metal3 ratio of 108 to 181 (108 to 182 um of wire) is enough. A route of the same length that joins
its driver on the same layer scores nothing: F's pin had 258 um of Metal3 in release 1.1, joined to
its driver on Metal3.

What changed at each place, with the evidence:

* A (194.5): a hold buffer from the clock tree stage's hold repair (``hold46395`` is in r36's ECO
  input at (45.6, 381.8)) stands 151 um from its driver; in release 1.1 ``hold45434`` stood 106 um
  away. Its input route runs up Metal4 from y = 383.5 to 488.9 um, hops to Metal5 there and comes
  back through Metal4, Metal3, Metal2 and Metal4 to the driver at y = 535.9 um (``6_final.def``), so
  105.7 um of Metal4 (21.24 um2 on a 0.1092 um2 gate) is not joined to the driver at Metal4. In
  release 1.1 the route was one Metal4 run to the driver.
* B (194.3): ``place36999`` drives seven loads over 1,050 um. The route reaches x = 662.5 um on
  Metal5 and continues on Metal3 for 464 um to x = 1,126 um, feeding ``_176964_``/B and
  ``_176972_``/B (0.484 um2 of gate) with 94 um2 of Metal3.
* C (181.0): the pin's driver is now a hold buffer from the clock tree stage (``hold45758``, in the
  ECO input) 185 um west of the pin, against an ``sg13g2_buf_1`` 112 um west in release 1.1.
* D (173.8): the placer put the tie cell of A_DIN[22] in the east margin, 185 um from the pin (it
  is there in the ECO input); in release 1.1 it stood under the pin and joined it on Metal2.
* E (144.6): the driver is a new buffer of the ECO's ``repair_design`` (``wire46728`` is not in the
  ECO input), 185 um west, joined through Metal3 and Metal4.
* F (133.7): a hold buffer from the clock tree stage (``hold45515``) 170 um west; the Metal3 run
  reaches it only through Metal4 and Metal5.
* G (108.3): A_ADDR[6] has the largest internal ratio (77.4 on Metal2); 108 um of Metal3 and 20 of
  Metal4 before Metal5 take it over 200.

No diode was removed: none of the seven nets had one in release 1.1 either, and none has one in
r36. The flow's antenna repair (``flow/eco_route.tcl``: ``check_antennas``, then
``repair_antennas -ratio_margin 30`` on the nets it reports; in r36 250 diodes in three rounds)
and sign-off's antenna check both use OpenROAD's ``check_antennas``, which passes all seven. It
computes the same per-layer ratios on the routed layers (194.51, 194.34, 180.98, 173.81, 144.59,
133.66 and 108.26), but its cumulative ratio leaves out the metal inside the cell below the pin:
the difference to the deck's is the macro's ``ANTENNAPARTIALMETALAREA`` ratio plus the pin's own
Metal1 (C 14.9 against 14.6 in the LEF, D 19.8 against 19.5, E 55.5 against 55.2, F 81.9 against
81.5, G 71.9 against 71.6; A 3.9 and B 0.8 of Metal1 in the standard cells). Its cumulative ratios
are therefore 134.1 to 199.4 for these nets, under 200, and the repair's margin of 30% only sizes
diodes for nets that it already counts as over.

Suggested fix
~~~~~~~~~~~~~

Make the flow's antenna check see what the deck sees. The simplest way within OpenROAD is a
run-time copy of the technology LEF for the ECO's antenna rounds with ``ANTENNACUMAREARATIO`` on the
routing layers lowered by the largest internal ratio (82 for the SRAM pins), that is to about 115:
every net above would get a diode in the existing rounds. It would add diodes and possibly a round
(each about 7 minutes in r36). A narrower way is a diode beside each SRAM input pin whose route
leaves it on Metal3 for more than about 100 um. Either needs a full ECO run and the deck run again on
its GDS. The release record should give the deck's cumulative figure (r36: 232.8, one place over
220) rather than the per-layer one, and the deck could become a step of ``make signoff`` with the
command above.

Not checked
~~~~~~~~~~~

- The deck was not run again; the areas come from clipped copies of the GDS with the deck's
  connections rebuilt in Python. They reproduce the report's per-layer ratios of all 13 places.
- Whether r36's ECO rerouted these seven nets, or they kept r29's routes, was not traced; the cells
  were looked up in the ECO's input and output only.
- B was not compared with release 1.1, whose synthesis names differ.
- The suggested fixes were not tried.

The scripts (``f5/analysis.tcl``, ``f5/analysis2.tcl``, ``f6/trace_gds.py``, ``f6/nets.tcl``,
``f6/arc.tcl``, ``f6/def_nets.py``) and their outputs are in ``/var/cache/chimaera/findings/``.
