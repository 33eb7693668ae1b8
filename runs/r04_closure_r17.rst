Closure runs r17, r17eco and r18
================================

Run r16 was the first routed layout. Its sign-off was open on every timing and electrical class,
322 DRC markers at the grid's east edge and one antenna net, and its slew and load misses came from
having no repair after global route. Run r17 took the same synthesis and outline through the flow
with the fixes below, r17eco is one ECO round on r17's routed database, and r18 is r17's placement
with a second form of the clock net split. All ran at 8 threads.

Changes and their effect
------------------------

The grid lays 97 regular TopMetal1 pairs centred on the core (design review DR-12). r17's DRC had no
TopVia1 or Metal5 marker left, and the own IR check at 1.25 times the functional peak read 14.90 mV
a rail on r17eco against 19.50 mV on r16 (both with the corrected check, which analyzed 2.25 times
the peak before commit 537888d).

The clock tree stage splits clock nets after the tree, balances the register port's branch, routes
globally and repairs on those parasitics::

    [INFO FLW-0971] Clock nets split: 77, with 138 added buffers.
    [INFO FLW-0986] Insertion below the mux at slow: group 3 2.169 ns, register port 0.462 ns (56 flops).
    [INFO FLW-0987] Register port delay buffers: 5; insertion below the mux 2.136 ns against group 3's 2.169 ns.
    [INFO FLW-0977] Before repair on global-route parasitics: setup -2.540 ns, hold -1.303 ns.
    [INFO FLW-0978] After repair on global-route parasitics: setup 0.001 ns, total 0.000 ns, hold -1.150 ns.

The hold left in that step was one endpoint on a clock net that the congested first route had laid
far around; the global-route stage, with reserves 5 points lower, routed without overflow in
7.8 minutes, and detailed route ended with 0 violations and 0 antenna nets in about 37 minutes.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r16
     - r17
     - r17eco
   * - Func setup at slow (ns, endpoints)
     - -3.567 (1,245)
     - -2.887 (783)
     - -0.336 (57)
   * - Func hold at slow / fast (ns)
     - -1.185 / -0.822
     - -0.053 / -0.146
     - +0.051 / -0.005
   * - Shift setup / hold at slow (ns)
     - -5.092 / -2.884
     - -4.767 / -0.577
     - -2.478 / -0.417
   * - Slew / load misses at slow
     - 418 / 215
     - 118 / 123
     - 23 / 30
   * - Clock pin slew at typ (ps, pins)
     - 983.8 (82)
     - 1,533.5 (47)
     - 1,536.9 (46)
   * - Port skew, shift_clk3 (ns)
     - 3.133
     - 0.968
     - 0.826
   * - DRC markers / antenna nets
     - 322 / 1
     - 0 / 0
     - 0 / 0
   * - Own IR, 1.25 x functional peak, VDD (mV)
     - 19.50
     - not run
     - 14.90

The ECO (``make flow-eco`` from r17's 5_route.odb) reported::

    [INFO FLW-0968] 5_eco_in on extracted parasitics: setup -2.887 ns (total -302.064 ns) at slow, hold -0.053 ns at slow and -0.146 ns at fast, 122 slew and 130 load misses.
    [INFO FLW-0991] After hold repair: setup 0.000 ns (total 0.000 ns) at slow, hold 0.046 ns at slow and 0.020 ns at fast, 27 slew and 31 load misses.
    [INFO FLW-0968] 6_1_fill on extracted parasitics: setup -0.336 ns (total -2.303 ns) at slow, hold 0.051 ns at slow and -0.005 ns at fast, 27 slew and 30 load misses.

The misses that sign-off found on r17eco sit at the SRAM pins: 23 input pins over the 0.595 ns slew
limit, most of them enables shared by the two macros of a pair, and 30 DOUT pins over their 64 fF.
``repair_design`` on the routed layout leaves them, so the ECO now buffers those pins itself.

Worst paths of r17eco
---------------------

- Func setup, slow: u_pin_pair0.a_dout_q1[10] to u_bf_array.store_group[2].toggle_q[95], -0.336 ns.
- Func hold, fast: u_pin_pair0.a_addr[6] to the macro pin A_ADDR[6] of u_pin_pair0.u_pin_ram1,
  -0.005 ns, the only endpoint.
- Shift hold, slow: u_reg_if.request_wdata[4] to u_reg_file.iteration_limit[4], -0.417 ns. The
  launch clock reaches the register port at 18.54 ns and the capture clock u_reg_file at 19.83 ns
  (r17): group 3's merge gate, an sg13g2_or2_1, drives 219 fF to its clock mux in 1.04 ns and the
  mux adds 0.62 ns, against 0.33 and 0.27 ns on the register port's branch. Func-mode timing, which
  the group balance measures, never passes these gates. Group 3's port registers, which sign-off's
  port skew compares with the register port's flops, also sit about 0.7 ns after the group's mean
  on r17, at the far ends of its branch.
- Clock pin slew, typ: u_egress.word_bits[2] sits on clknet_5_16_0 of lane group 3's register clock,
  about 1 mm from its driver, on a net that also drives leaf buffers. The split of r17 took only nets
  whose loads were all sinks.

What failed or was not run
--------------------------

- A second ECO round from r17eco's 6_1_fill.odb stopped in ``repair_design`` with RSZ-0074 (no tree
  from the global routes for net35365). It was not tried again.
- Run r18 (clock net split taking every load and the driver into account: 195 nets and 407 buffers,
  then 126 and 260) stopped twice at the start of detailed route with DRT-0222, first on an idle
  split buffer and then on an idle tree buffer left by the macro clock advance. With the removal of
  every idle clock buffer before global route (21 on r18) it routed to 0 violations and 0 antenna
  nets. Sign-off's clocks, electrical and slack checks on it, with no ECO, gave clock pin slew
  77.5 ps at typical (met, against 1,536.9 ps on r17eco), but port skew 0.812 ns in func
  (u_bf_array.lane_group[1].hd_q[3], one split level later than the mean, its split buffer 0.51 ns
  behind a 0.35 pF wire) and 0.866 ns in capture,
  setup -4.708 ns and 268 slew and 190 load misses before any ECO. No ECO or full sign-off run was
  made on r18.
- The merge gate buffers and the register port target of commit e224098 were checked on r17's
  databases outside the flow; no full run has used them.
- ``make signoff`` was not run end to end from a clean checkout.
- The stricter copy of the kit's antenna deck (the deck of the kit with protection diodes not
  counted, run with klayout on r17eco's 6_final.gds in 24 minutes) gave 64 Ant.b markers at 7 gate
  locations, at (1120, 1384), (1726, 216), (1917, 320), (1964, 320), (1966, 1316) and (2176, 278) um,
  with the largest per-layer ratio 196.5. Sign-off's antenna check, with diodes counted, passes.
  These markers were not traced further.
