run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
r2,2026-12-24,7e4967e+,place,-0.55,-30.1,,,,,,RTL of 23:56 (46916 logic cells); 90 um channels; placer and router on the router's layer reserve
r2,2026-12-24,7e4967e+,global route,-1.12,-42.5,,1712,,,,no repair at global route
r3,2026-12-25,7e4967e+,place,-1.56,-30.1,,,,,50.8,RTL of 00:17; 60 um east margin added
r3,2026-12-25,7e4967e+,global route,-3.77,-458,,186,,,,no repair at global route
r5,2026-12-25,7e4967e+,place,-0.67,-31.5,-0.65,,,979950,53.3,RTL of 00:40 (50697 logic cells); placer inflated cells by 62% and packed to 0.90
r5,2026-12-25,7e4967e+,global route,-3.80,-496,,916,,,,no repair at global route; two thirds of the overflow in zero-capacity cells over the macros' inner ends
r6,2026-12-25,7e4967e+,place,-0.02,-0.02,,,,961563,52.3,same synthesis as r5; placer reserve 0.3; soft blockages over the channel mouths; channel rows capped; north pins in three spans
r6,2026-12-25,7e4967e+,global route,0.020,0.000,-0.586,902,,,,repaired at global route (unrepaired -2.44/-153); 893 after the repair's reroute
r7,2026-12-25,7e4967e+,place,-0.94,-2.93,,,,962706,52.3,pin channels 110 um
r7,2026-12-25,7e4967e+,global route,-0.585,-1.391,-0.578,100,,,,repaired (unrepaired -1.94/-37.5); 119 after the repair's reroute; left at the two southern mouths
r8,2026-12-25,7e4967e+,place,0.00,0.00,,,,967543,52.6,pin channels 120 um; footprint matching off
r8,2026-12-25,7e4967e+,global route,-0.250,-0.444,-0.605,736,,,,repaired (unrepaired -2.76/-150); 776 after the repair's reroute; north strip of 122 um crowded at its west end
r9,2026-12-25,7e4967e+,place,-0.18,-0.18,,,,962292,52.3,pin channels 120/110/110 um; footprint matching off
r9,2026-12-25,7e4967e+,global route,0.017,0.000,-0.558,0,,,,repaired (unrepaired -3.14/-138); 3 after the repair's reroute; hold with ideal clocks
r9,2026-12-25,7e4967e+,clock tree,-0.944,-179.7,-0.455,,,,,tree as built: macros 0.37 to 0.50 ns behind the registers
r9,2026-12-25,7e4967e+,clock tree,-0.025,-0.025,0.011,,,1078666,58.6,macros 0.90 to 1.01 ns ahead; no hold check across reg_clk and core_clk; 539 hold buffers (0.82% of cell area); placement parasitics
trial,2026-12-24,7b36d60,synthesis,,,,,,,,LANES 128: 54324 logic cells; LANES 64: 48099 (chosen); see r00_trial_synthesis.rst
r10,2026-12-25,e91c280,place,0.00,0.00,,,,988082,53.7,"final RTL (register copies at the pairs, BM and BIST compare registered); flow of r9; worst setup +0.22 ns"
r10,2026-12-25,e91c280,global route,0.070,0.000,-0.683,0,,,,"repaired (unrepaired +0.071); hold with ideal clocks at the macro inputs, for the tree's clock advance"
r10,2026-12-25,e91c280,clock tree,-0.004,-0.006,-0.188,,,,,tree buffered every 100 um with doubled spacing on its upper levels: registers' mean insertion 4.78 ns at slow; macros 0.95 to 1.04 ns ahead; hold repair stopped (RSZ-0064) at input ports after 38 buffers; placement parasitics
r10,2026-12-25,e91c280,global route,,,,2,,,,first route of the built tree: 2 overflows (Metal3 and Metal5) at the east column's middle channel after three rounds of 30 iterations (22 min); stopped by GRT-0116
r10b,2026-12-25,96fe4a7,clock tree,-1.333,-1.754,0.050,,,,,scan chains stitched (377 to 591 flops); scan_en free in the flow SDC; buffer every 200 um: mean insertion 3.84 ns; 556 hold buffers; worst setup from scan_in[12] to a reg_clk flop (flow SDC only); scan group means spread 0.467 ns
r12,2026-12-25,83ebc29+,clock tree,-0.039,-0.049,0.049,,,,,balanced scan groups (chains 466 to 467); buffer every 200 um without the doubled rule; macros 0.95 to 1.06 ns ahead; 243 hold buffers; scan group means 0.705 ns apart (no balancing yet)
r12,2026-12-25,83ebc29+,global route,-0.875,-23.18,-0.136,0,,1123010,,Metal3 reserve 40%: no overflow after 16 iterations; repaired; worst setup ch_data[0] to a flop 543 um from its pin through a buf_1 on 0.36 pF after a hold buffer; later found a VDD TopMetal2 strap over both north VSS taps
r12,2026-12-25,83ebc29+,detailed route,,,,,,,,converged to 1 violation in 10 min; then three antenna rounds (51 then 5 then 1 violations; 127 diodes); stopped during the next round for lack of cores
r13,2026-12-25,cfc947b,clock tree,-0.394,-0.394,0.007,,,,,new grid (8 um TopMetal1 at 24 um pitch; bar taps); port flops moved to their pins; group balance 0.625 to 0.048 ns with 7/5/12/6 buffers; 660 hold buffers; worst paths from the ports through logic left far from the moved flops
r13,2026-12-25,cfc947b,global route,,,,1587,,,,failed (GRT-0116) after 51 iterations: Metal4 891 and Metal5 375 in the west margin beside the channel input pins; wirelength 8.54 M um against 7.40 M in r12
r14,2026-12-25,cfc947b+,clock tree,0.030,0.000,0.036,,,,,as r13 but placed again around the held port flops; group means 3.493 to 4.012 ns balanced to a 0.038 ns spread (0.045 after repair); macros 0.92 to 1.05 ns ahead; 135 hold buffers; placement parasitics
r14,2026-12-25,7ea9dbc,global route,,,,0,,,,no overflow after 48 iterations (12.6 min); the incremental reroute after the repair of slew and load had not finished after 24 min and was stopped
r15,2026-12-25,7ea9dbc,clock tree,0.001,0.000,0.038,,,,,as r14 without the port flop move; 256 hold buffers
r15,2026-12-25,7ea9dbc,global route,,,,,,,,failed in the incremental reroute after the repair of slew and load (GRT-0232)
r16,2026-12-25,7ea9dbc+,global route,,,,0,,1116090,,tree of r14; SKIP_INCREMENTAL_REPAIR=1: no repair at global route; 376 antenna diodes
r16,2026-12-25,7ea9dbc+,detailed route,,,,,0,,,35 min; 0 router violations; antenna repair left 1 net
r16,2026-12-25,a5bc22f,sign-off,-3.567,-1157,-1.185,,322,1116663,70.1,signoff FAIL: structure crossings antenna drc slack clocks electrical exceptions record; lvs routing grid ir power gatesim passed; 418 slew and 215 load misses from no repair after the tree; drc at the east grid edge (TV1.a 74 TV1.b 244 M5.b 4); utilisation is sign-off's (cells and macros over the core)
r16eco,2026-12-25,a6dc81f,ECO repair,-0.864,-244.4,0.021,,,,,"repair on r16's routed database with the kit's extraction for both corners: 114 slew and 116 load misses repaired (46 buffers in 219 nets, 59 resized); setup -2.773 to -0.864 (165 upsized); hold -1.035 to +0.021 (670 hold buffers); 4059 nets rerouted"
r16eco,2026-12-25,a6dc81f,detailed route,,,,,,,,stopped twice on slanted wires at macro pins of unchanged nets (DRT-1010: 41 then 31 nets); first try crashed in repair_timing's unbuffering move (signal 11)
r16,2026-12-25,a6dc81f,sign-off,-3.567,-1157,-1.185,,322,1116663,70.1,second run on the same layout with the configuration corrected and the misses pending: SIGNOFF OPEN (24 passed; open antenna drc slack clocks electrical); runs/signoff.csv recorded
r16eco,2026-12-25,b5a7924+,detailed route,,,,,,,,third try also rerouting every net at a macro pin or port (8135 nets): incremental global route unfinished after 20 min; stopped; change not kept
r16eco_b,2026-12-25,f8c7d0c,ECO,-0.989,-41.8,-0.175,,0,,,ECO from r16's 5_route with extraction in its own session (sign-off's -3.567 reproduced): 0 router violations and 0 antenna nets; hold +0.059 slow / -0.175 fast; 59 slew and 113 load misses left; 563 hold buffers; see r16_eco_and_correlation.rst
r17,2026-12-25,62d71fb,clock tree,-0.006,,0.049,,,,,centred TopMetal1 pairs; scan_in buffers; clock net split (77 nets 138 buffers); register port branch 0.462 -> 2.136 ns against group 3's 2.169 ns; placement parasitics
r17,2026-12-25,62d71fb,clock tree global route,0.001,0.000,-1.150,315,,,,repair on global-route parasitics in the clock tree stage (before: -2.540 / -1.303); hold left at u_hd_pair3.unload_col_q[0] (RSZ-0064); the route there kept 315 overflows after 50 iterations
r17,2026-12-25,f8c7d0c,global route,-1.80,-38.50,-0.38,0,,,,reserves 0.60/0.35/0.10/0.10: no overflow in 7.8 min (0.65/0.40/0.15 kept about 100 overflowing gcells after 100 iterations); 0 antenna violations after GRT antenna repair
r17,2026-12-25,f8c7d0c,detailed route,,,,,0,,,0 router violations and 0 antenna nets after about 37 min at 8 threads
r17,2026-12-25,34cb960,sign-off,-2.887,-297,-0.146,,0,,,SIGNOFF FAIL only on pending rows that no longer fail (drc antenna) and slack; DRC clean (TV1 and M5 markers gone with the centred grid); IR passes; clocks: clock pin slew 1533.5 ps at typ on 47 pins; shift_clk3 port skew 0.968 ns (register port about 1 ns early in shift: group 3's sg13g2_or2_1 merge gate takes 1.04 ns into 219 fF); electrical 118 slew and 123 load misses at slow
r17eco,2026-12-25,34cb960,ECO,-0.336,-2.303,-0.005,,0,,,one ECO round from r17's 5_route: setup -2.887 -> -0.336 ns; hold -0.053/-0.146 -> +0.051/-0.005 ns; 27 slew and 30 load misses left (macro input pins and DOUT loads); 0 router violations; antenna round 6.7 min
r17eco2,2026-12-25,34cb960,ECO,,,,,,,,second ECO round from r17eco's 6_1_fill stopped in repair_design (RSZ-0074: no tree from the global routes for net35365)
r18,2026-12-25,f8c7d0c,clock tree,0.001,0.000,-0.262,3,,,,clock net split 195 nets with 407 buffers then 126 with 260; register port 0.478 -> 2.246 ns against 2.220; setup -4.802 before repair on global-route parasitics with the Metal5 correction
r18,2026-12-25,f8c7d0c,detailed route,,,,,,,,stopped at the start (DRT-0222: clock_split_49/X visited by no guide; a split buffer left without load by the macro clock advance)
r17eco,2026-12-25,34cb960,sign-off,-0.336,-2.738,-0.005,,0,1140791,70.8,SIGNOFF FAIL on pending rows that no longer fail (drc antenna) and record only; open: slack (shift setup -2.478 and hold -0.417; capture -1.453 / -0.129) clocks (slew 1536.9 ps typ on 46 pins; shift_clk3 port skew 0.826) electrical (23 slew 30 load at SRAM pins); DRC LVS antenna IR clean; own checks 6 of 6 (IR func 14.90 / 14.90 mV; hold buffers 2.46%)
r18,2026-12-25,e224098,detailed route,,,,,,,,"stopped again at the start (DRT-0222 on clkbuf_4_1_0_core_clk, a tree buffer left without load by the macro clock advance); the removal before global route now takes every clock buffer whose output net has no load"
r17eco,2026-12-25,d46a9f6,sign-off,-0.336,-2.738,-0.005,,0,1140791,70.8,signoff run --record with the pending rows of ca8577f: SIGNOFF OPEN (26 passed; open slack clocks electrical); runs/signoff.csv recorded; hand-over excerpts in runs/handover; make handoff built 22 views in 454 s
r18,2026-12-25,552a2a0,detailed route,,,,,0,,,third route after the widened idle clock buffer removal (21 taken out): 0 router violations and 0 antenna nets
r18,2026-12-25,a44c760,sign-off clocks electrical slack,-4.708,,-0.203,,,,,"signoff --only clocks,electrical,slack without an ECO: clock pin slew met (77.5 ps at typ, limit 150; r17eco 1536.9 ps on 46 pins); port skew worse (func 0.812 ns at lane_group[1].hd_q[3]; capture 0.866 ns on 36 of 199); shift_clk3 0.820 ns; 268 slew and 190 load misses and setup -4.708 ns before any ECO"
r19a,2026-12-25,1782c3d,clock tree,,,,,,,,first clean-clone make signoff stopped in the clock tree stage (EST-0104 in remove_buffers: the register port branch's new nets had no estimate); fixed by estimating after both branch edits
r18eco2,2026-12-25,a3cdd6a,eco,,,,,,,,ECO with port register moves on r18's routed database stopped in repair_design (EST-0104 after the odb reconnections)
r18eco3,2026-12-25,dad1d7c,sign-off slack clocks electrical,-0.128,-0.428,-0.062,,0,,,"ECO on r18 (9 port registers moved, 7 SRAM pins buffered): func setup -0.128 / hold -0.062 fast; 1 slew and 2 load misses; func port skew met; clock pin slew 356.9 ps on 3 pins; shift setup met under the D/GATE exception; shift hold -0.499 and capture setup -1.544 (r18 has no merge gate buffers)"
r19,2026-12-25,a3cdd6a+dad1d7c,sign-off,-0.023,-0.026,-0.062,0,0,1155308,71.2,"make signoff in a clean clone (flow of a3cdd6a in 61 min; ECO and sign-off after pulling dad1d7c, flow inputs unchanged): SIGNOFF OPEN 25 passed; open: capture setup -0.792 (120) and port skew 0.534; shift hold -0.062 fast; output hold capture -0.047 fast; clock pin slew 346.0 ps on 3 pins; 1 load miss (65.65 fF); own checks 6 of 6 (IR func 19.60 mV VDD; hold buffers 2.06%)"
r20,2026-12-25,05db6af,sign-off,-0.845,,-0.064,0,0,1164248,71.5,make signoff end to end in a clean clone in 1 h 54 min (flow and checks 55 min): SIGNOFF OPEN 25 passed; open: capture setup -0.846 (143); func setup -0.233 (3); shift hold -0.064 fast (9) and output hold -0.013; port skew func 0.545 and capture 0.573 (hd_q[3]); 1 slew (0.598 ns) and 2 load misses; clock pin slew met (81.2 ps); own checks 6 of 6 (IR func 19.60 mV VDD; hold buffers 2.75%)
r21,2026-12-25,4fa454e,sign-off,-0.153,,-0.080,0,0,1173641,71.7,make signoff end to end in a clean clone in 2 h 19 min next to other runs: SIGNOFF OPEN 25 passed; capture setup -0.846 -> -0.153 (35) after the capture clock balance; func setup -0.028 (3) and hold -0.020 fast (3); shift hold -0.080 fast and output hold -0.056 fast; port skew 0.585 func (hd_q[3]); 1 load miss (74.8 fF); clock pin slew 76.0 ps; mutants 96.7/95%; own checks 6 of 6 (IR func 18.70 mV VDD; hold buffers 3.12%)
r22eco3,2026-12-26,bde704c,sign-off slack clocks electrical antenna,-0.236,,-0.075,,,,,ECO of bde704c on r21's routed database: register port branch +3 stages; capture-mode setup repair; SRAM hold margin +0.1; func setup -0.188 (ch_data inputs behind a new hold buffer) and capture -0.236; shift hold -0.075 at slow on the path back; port skew met; clock pin slew 164.3 ps at hd_q[3]; 0 load misses; 3 antenna nets
r22eco4,2026-12-26,fe58722,sign-off slack clocks electrical antenna,-0.171,,0.006,,,,,ECO of fe58722 on r21's routed database (2 stages; no capture repair; far port register move with its own buffer; antenna diodes 30% below the limit): only setup open (func -0.157 on 11; capture -0.171 on 48); hold met at every corner and mode; port skew 0.430 func / 0.491 capture; clock pin slew 78.1 ps; 0 antenna nets
r22,2026-12-26,fe58722,sign-off,-0.171,,0.006,0,0,1178230,,make signoff end to end in a clean clone in 2 h 26 min: flow to route as r21 and the ECO of r22eco4; its sign-off said FAIL only on the stale pending rows; sign-off again on the same layout at 079f697 (pending rows only): SIGNOFF OPEN 27 passed; open: setup func -0.157 (11) and capture -0.171 (48); own checks 6 of 6 (IR func VDD 18.90 mV; hold buffers 3.42%)
r22eco5,2026-12-26,fe58722+,sign-off slack clocks electrical antenna,-0.138,,-0.001,,,,,r22eco4 plus hold repair with the setup margin and a last sizing pass (not committed): func setup -0.088 (6); capture -0.138 (18); hold -0.001 at fast (1 SRAM input)
r22eco6,2026-12-26,fe58722+,sign-off slack clocks electrical antenna,-0.004,-0.004,0.022,,,,,one later ECO round (scripts committed later as ce15852) on r22eco5's layout: 13 cells sized up and 3 hold buffers on the extracted parasitics; 42 nets routed again in 5.1 min; only capture setup -0.004 at slow on 1 endpoint (u_pin_pair0.a_dout_q0[0] to store_group[3].toggle_q[38]); build folder lost with the machine
r22eco7,2026-12-26,fe58722+,later ECO round before route,0.076,,0.051,,,,,a second later round on r22eco6's layout sized 2 buffers up (capture +0.076 on extraction before routing); stopped by the machine's restart before its route ended
r23,2026-12-26,0cf0d76,sign-off,0.076,0,0.022,0,0,1178150,71,make signoff end to end in a clean clone in 3 h 56 min: flow to route as r22; ECO round 1 and three later rounds (the third copied its input unchanged); its sign-off said FAIL only on the stale setup row; sign-off again on the same layout at f771b99 (row removed): SIGNOFF PASS 28 passed; own checks 6 of 6 (IR func VDD 18.74 mV; hold buffers 3.39%); make handoff 22 views in 205 s
r24f1,2026-12-26,3d2a77f,functional ECO edit routed and extracted,-2.274,-17.2,0.077,,0,,,"release 1.1's cones put into r23's final database; new gates at the mean of every pin of their nets, repaired before legalizing; status_sent into codewords[30] through gates up to 360 um from their registers; stopped at the first sizing round"
r24f2,2026-12-26,cc5c9d9,functional ECO edit routed and extracted,-4.511,-110.75,0.076,,0,,,"new gates at the mean of the registers they feed; repairs on the extraction's old networks of the nets that gained pins; 44 slew and 17 load misses; the script was edited while OpenROAD read it and stopped at its end"
r24f3,2026-12-26,23a129b,functional ECO edit routed and extracted,-1.242,-17.196,0.077,,0,,,"new gates where release 1.0 placed the old gates feeding the same registers; the address decode stood at the counters and loaded request_addr[3] with 0.464 pF (20 slew and 12 load misses)"
r24-1.0,2026-12-26,3d2a77f,sign-off,0.076,0,0.022,0,0,1178150,71,"release 1.0 (r23's layout) signed off again by scripts/signoff_releases.sh in the working copy: SIGNOFF PASS 29 passed (lock included) in 46 min at 4 threads; own checks 6 of 6; signoff run --release SIGNOFF PASS 30 passed; runs/signoff.csv unchanged"
r24-1.1,2026-12-26,90a4ab2,sign-off,0.043,0,0.020,0,0,1179135,72,"release 1.1 by make flow-clear on r23's final database (51 min): edit -3.702 ns extracted, repair round on the extraction +0.090 ns, sizing rounds copied; 331 cells added, 196 removed, 1 resized and moved, 735 nets rerouted; SIGNOFF PASS 30 passed in 32 min with the moved flop listed in frozen.except; own checks 6 of 6; signoff run --release SIGNOFF PASS 31 passed in 35 min; make handoff 22 views in 295 s"
r25-1.0,2026-12-26,db66d0f,sign-off,0.076,0,0.022,0,0,1178150,71,"one make signoff of both releases from a clean clone beside the specification's folder (6 h 2 min at 8 threads): flow and timing ECO equal r23 (GDS records equal but for dates); SIGNOFF PASS 29 passed (lock included) in 61 min at 4 threads; own checks 6 of 6; signoff run --release SIGNOFF PASS 30 passed in 70 min; runs/signoff.csv unchanged"
r25-1.1,2026-12-26,db66d0f,sign-off,0.043,0,0.020,0,0,1179135,72,"same make signoff: functional ECO in 58 min equal to r24's (edit -3.702 ns extracted, repair round +0.090 ns); SIGNOFF PASS 30 passed (lock, frozen and goals included) in 37 min; own checks 6 of 6 beside it; signoff run --release SIGNOFF PASS 31 passed in 36 min; runs/signoff.csv unchanged"
r26,2026-12-27,9dfb8d5,place,,,,,,,,"placement of the folded RTL with release 1.1's clock structure (4 threads); trial trees t0 to t4 on it: the buffer list with sg13g2_buf_4 leaves took the tree's estimated power from 36.7 to 27.1 mW, a buffer every 600 um to 23.1 mW"
r27,2026-12-27,3454464+,cts (stopped),-0.397,-308.8,-0.564,,,,,"release 1.2's clock structure (no muxes, scan clock unit at the registers' centre); attempt 1 clock tree stage stopped 38 min in, in its hold repair on the global route (1,039 endpoints); trial trees t6 to t9"
r28,2026-12-27,d7d427b+,cts,-0.592,-1.366,-0.295,,,,,"attempt 2: clock gates at the centre, sg13g2_or2_2 OR gates; groups within 25 ps as built; after the stage the flow's estimate gives the clock group 20.0 mW against r25's 40.0 mW and the registers' mean 3.503 ns against 4.794 ns at slow; stage 1 h 34 min"
r28-a3,2026-12-27,120d841,cts,-0.020,-0.046,-0.166,,,,,"attempt 3: attempt 2 with the macros' own tree; after the clock tree stage (28 min at 6 threads) the flow's estimate gives the clock group 18.0 mW against r25's 40.0 mW and the registers' mean 3.116 ns (2.684 to 3.884) against 4.794 ns at slow; shift groups 0.21 ns apart on the global route"
r28-a3,2026-12-27,120d841,route,-5.715,-189.186,-0.328,0,0,,,"attempt 3 carried on from its global route: detailed route and fill 61 min at 6 threads, no violation; extracted slack at the ECO input (flow constraints, both corners for hold). Timing ECO stopped twice (GRT-0116 in its incremental global route with commit f326383; DRT-0352 in the first antenna round with ccc3252), then its first round ran with 8a20b76 (shift balance with the register port branch: means 0.013 ns apart at slow and 0.065 ns at fast, port flops -0.040/+0.052 ns from group 3; extracted setup -0.034 ns, hold +0.083 ns at fast, no slew miss) and the later rounds were stopped to free the cores for r29's sign-off"
r29,2026-12-27,f326383/4dab7e9,sign-off,-0.666,,-0.986,0,0,1116371,70,"make signoff of release 1.2 in a fresh clone of f326383 (8 threads), moved to 4dab7e9 before the timing ECO, whose first attempt was stopped and restarted: flow 2 h 6 min, ECO 2 h 6 min (ECO rounds +0.060 ns setup, +0.034 ns hold at fast on their extraction), sign-off 31 min: SIGNOFF FAIL 26 passed (slack, clocks, electrical, goals failed: shift macro crossings and register port, port skew, two A_MEN slews); clock power 30.61 mW, power 92.31 mW, core_clk mean 3.231/1.388 ns; own checks 6 of 6; equivalence with release 1.1 PASS 6 of 6; shift spacing FAIL 0.054/0.065 ns"
r29-cts1,2026-12-27,addc85b+,cts,-0.085,-0.293,-0.314,,,,,"trial, not committed: r29's placement through the clock tree stage (4 threads, 30 min) with an sg13g2_buf_16 on the way to every clock net whose loads' centre lay over 400 um from its driver (146 added); placement estimate at slow after the stage: registers 2.810 to 4.124 ns (1.314 ns; r29 at the same point 2.684 to 3.884 ns, 1.200 ns), 1st to 99th percentile 2.953 to 3.653 ns (r29 2.841 to 3.598 ns); setup and hold after the stage -0.085/-0.314 ns against r29's -0.020/-0.166 ns; rejected"
r30,2026-12-27,69782dc,sign-off,0.164,,0.028,0,0,1117034,70,"timing ECO only, on r29's routed database (make flow-eco, 8 threads, 76 min 47 s): clock gate buffer, SRAM output register moves (6), scan hold delays, SRAM pin slew margin 20%; sign-off at 6 threads 26 min: SIGNOFF FAIL 26 passed, every check's items met but capacitance at _112104_/Y (307.6 fF against 300) and the pending rows under which nothing failed; setup +0.164 ns func, +0.232 ns shift; hold +0.028 ns (shift, fast); clock power 30.60 mW, power 92.31 mW, core_clk mean 3.254/1.400 ns; own checks 6 of 6; equivalence with release 1.1 PASS; shift spacing FAIL 0.078/0.071 ns; spread FAIL 1.367 ns"
r31,2026-12-27,07d3590,eco,,,,,,,,"timing ECO only, on r29's routed database, with the shift balance's delay cell: estimate 0.032/0.043 ns apart; the register port came 0.136 ns after group 3 on the estimate (model fixed in 8721c8b); not signed off"
r32,2026-12-27,4b80eaa,sign-off,0.151,,0.009,0,0,1116154,70,"timing ECO only, on r29's routed database (8 threads, 63 min), with the delay cell, the register port model fix, scan hold delays between registers only with the setup guard; sign-off at 8 threads 22 min: every check's items met, failing only on the four pending rows under which nothing failed (removed since); setup +0.151 ns func, +0.223 ns shift; hold +0.009 ns (shift, fast), +0.047 ns func fast; port skew 0.420 ns; clock power 30.59 mW, power 92.31 mW, core_clk mean 3.252/1.401 ns; own checks 6 of 6; equivalence with release 1.1 PASS; shift spacing FAIL 0.085 ns at slow (0.045 ns at fast); spread FAIL 1.403 ns"
r33,2026-12-27,bb3f824,eco,,,,,,,,"later ECO rounds on r32's final layout with the shift trim adding stages at the branch ends: the trim's further stage read 0.091 to 0.245 ns at slow on re-estimated wires; stopped in the first round's legalization (DPL-0033, three delay cells taken out and put back stayed locked on their neighbours); fixed in 24cbb0e and 5002a9e"
r34,2026-12-27,5002a9e,eco,0.148,,0.047,,,,,"later ECO rounds on r32's final layout with the shift trim at the branch fronts: first round trimmed the drivers of groups 0 and 3 (0.085 -> 0.049 ns modelled and measured on placement estimates), but its extraction put the means 0.148 ns apart at slow, since the trim's measurement had taken delay cells out and put them back; stopped; fixed in 7fb4121"
r35,2026-12-27,7fb4121,eco,0.149,,0.047,,,,,"later ECO rounds on r32's final layout with the exact-undo shift trim: the same driver swaps on groups 0 and 3 (0.085 -> 0.045 ns measured in place), but the next extraction put the means 0.137 ns apart at slow (group 0 0.051 ns later instead of 0.044 ns earlier once legalized and routed); stopped; the trim is off by default since df302c1"
r32s,2026-12-27,4034032,sign-off,0.151,,0.009,0,0,1116154,70,"plain sign-off of r32's layout with main's configuration (pending rows removed), 8 threads, 23 min 19 s: SIGNOFF PASS, 31 passed (record included); not a clean make signoff"
r32r,2026-12-27,4034032,sign-off,0.151,,0.009,0,0,1116154,70,"signoff run --release on r32's layout with main's configuration, 8 threads, 19 min 51 s: SIGNOFF PASS, 31 passed; not a clean make signoff, so not a release"
r36,2026-12-27,3bce1a4,sign-off,0.168,,0.009,0,0,1116201,70,"release 1.2: make signoff NUM_CORES=8 THREADS=8 in a fresh clone with build/ empty, 3 h 15 min (flow 73 min with the same routed database as r29, timing ECO 82 min, release run 25 min with the own checks beside it, proof, spacing, breakdown and spread 12 min): signoff run --release SIGNOFF PASS, 31 passed; own checks 6 of 6; proof against release 1.1's RTL passed 6 of 6 but its step reported status 141 (SIGPIPE, fixed in fc0dc85, proof rerun alone PASS); shift spacing FAIL 0.084 ns at slow (0.049 fast); register spread FAIL 1.414 ns; clock power 30.57 mW, power 92.30 mW, core_clk 3.278/1.410 ns"
r37,2026-12-27,3bce1a4+,eco,0.152,,0.040,0,0,,,"trial, not on main (runs/r37_trial.patch): timing ECO of r29's routed database at 6 threads with each shift measurement legalized first, the scan clock unit held in place and the estimate at sign-off's capacitance factor; shift means on the final extraction 4.456 4.510 4.411 4.424 ns at slow (0.100 ns apart), 1.871 1.889 1.911 1.913 ns at fast (0.042), within 0.012 ns of the balance's estimate for groups 0, 2 and 3 and 0.038 ns for group 1; not signed off; a later round with the shift trim stopped on DPL-0033"
r36-area,2026-12-28,5dc92e3,breakdown,,,,,,1116201,54.7,"make area-breakdown (scripts/area_breakdown.tcl) on r36's 14 stage databases, 61 s at 4 threads: at placement logic 40.4%, scan flops 47.2%, tie cells 4.2% (5,844 cells, one load each), placement repair buffers 8.2%; final adds clock tree 4.7%, hold 3.4%, timing ECO 1.0%, diodes 0.4%; classes sum to sign-off's cell area exactly; run record r17"
r38-p1,2026-12-28,c2079dc-,place,,,,,,995960,54.1,"trial placement of release 1.3 in the working tree (the flow's stages from 3_3_place_gp on r36's floorplan, 8 threads): tie cells shared (5,840 to 989), 73 spare modules (25,599 um2, 80 scan flops, chains 471 to 472), SRAM output registers at their pins, no transition limit; floorplan, constraints and scan chain checks pass; spare supply pins open (global_connect skips dont_touch cells), fixed before r38-p2"
r38-p2,2026-12-28,c2079dc-,place,,,,,,1004105,54.6,"trial placement as r38-p1 with the spare supplies connected and placement repair held to 1.0 ns of transition: 256 cells resized and 353 more buffers than r38-p1, +8,145 um2; placed-design checks and the spare pool check pass (farthest logic cell 189.9 um from a full module, 65 two-input gates and 4 group-3 flops within 300 um of the counters); the limit was set to 1.2 ns for the release run"
r38-p3,2026-12-28,c2079dc,place,,,,,,1000531,54.4,"trial placement of the committed flow (6 threads): 72 spare modules, 2,167 spare cells of 25,327 um2, ties 5,844 to 993, placement repair to 1.2 ns (+4,213 um2 of placement buffers against r36); the same placement as r38's"
r38,2026-12-28,c2079dc,cts,-0.577,-1.518,-0.276,0,,1000531,54.4,"release 1.3: make signoff NUM_CORES=8 THREADS=8 in a fresh clone, started 03:34; placement as r38-p3, spare pool check PASS on it; clock tree stage 68 min (r36 28): setup on the global route -6.683 ns before repair (r36 -2.942), -0.577 ns after (r36 -0.020), hold -0.276 ns, scan group means 3.508 3.684 3.496 3.481 ns; 150 delay cells on the ch_data input paths (r36 93); route stage global route 8.33 m (r36 7.64 m); its global route step printed nothing for 52 min after the first antenna round (527 diodes, r36 358) and the run was stopped at 06:22 after 2 h 48 min; no sign-off"
r38-t1,2026-12-28,c2079dc+,cts,,,,,,995091,54.1,"trial without the SRAM output register move (copy of the tree, 6 threads): 455 of 896 registers beyond 100 um, 5,440 um2 less placement buffers and 100 mm less scan wiring than r38; trees as built 3.322 3.494 3.385 3.446 ns (r38 3.228 3.382 3.214 3.380, r36 2.978 3.073 3.033 2.980), root chain 10 stages, setup -7.372 and hold -2.737 ns before repair; hold repair stopped at 06:42; so the register move is not what deepens the trees"
r38-t2,2026-12-28,c2079dc+,place,,,,,,996661,54.2,"trial of the committed flow with spare flops given to the scan groups with most registers within 150 um of their module (8 threads): 5 of 80 spare flops over 100 um from a register of their group (farthest 112 um; r38 26, farthest 477 um); spare pool check PASS (farthest logic cell 190.7 um, 65 gates and 5 group-3 flops near the counters); trees as built 3.318 3.559 3.498 3.578 ns, registers' mean 3.581 ns, deeper than r38, so the spare flops' distance is not what deepens the trees; the clock tree stage's global route took all 100 extra iterations (r36 18, r38 19), 8.03 m, setup -4.746 and hold -3.203 ns before repair; stopped at 07:38"
r39,2026-12-28,3346966,cts,0.002,,-0.144,0,,,54.5,"release 1.2.1's first register port repair (reg_ack cleared through a reset synchronizer of its own), make flow-final flow-check NUM_CORES=8 in a fresh clone: flow 62 min, registers' mean 2.997 ns as built; the scan chain check failed (group 3 at 1,869 flops, chains 466 to 468), stopped; its base final database served the IR check trial (kit's resistances func 13.91/15.04 mV, database's 10.70/13.90 mV)"
r40,2026-12-28,753a539,signoff,-0.232,,-0.007,0,0,1116700,54.7,"release 1.2.1: layout of 62876e6 (make flow-final flow-check flow-eco, 8 threads on 8 cores pinned) and scripts/signoff_release.sh at 753a539; flow 90 min (clock tree stage 37, setup -0.041 and hold -0.686 ns left on the global route), ECO 74 min; SIGNOFF FAIL (shift setup -0.232 ns at slow on u_hd_pair3 SRAM outputs, shift hold -0.007 ns at fast, slew 2.58 ns at clock_split_255/A, setup goal, record); own checks 5 of 6 (scan shift: chain 12 does not flush, reg_ack cleared by the scan flop core_alive); IR with the kit's resistances func 14.10/15.00 mV, shift 4.01/4.09 mV; clock power 32.33 mW, power 93.98 mW, spread 2.119 ns, shift means 0.087/0.053 ns apart; not signed off"
t41,2026-12-29,31d9e4a,signoff,0.159,,0.066,0,,,,"trial: make flow-eco of 31d9e4a on r40's 5_route with r40's input extraction (ECO_SPEF_DIR, 4 threads, 03:10 to 05:05; the first start stopped with FLW-0933, fixed in the same commit); a repeater on r40's 2.66 ns leaf net, 14 SRAM output registers of u_hd_pair3 moved beside their pins, u_request_sync.meta mended in the first later round; signoff run --only timing: electrical 37/37, slack 84/84, clocks 38/38 (SIGNOFF PARTIAL); r40's RTL, no release"
r41,2026-12-29,e38e75a+0a01c7a,signoff,0.160,,0.0005,0,0,1109899,,"release 1.2.1: make flow-final flow-check in a fresh clone of e38e75a (8 threads on cores 0-7; flow 88 min, clock tree stage 10 min with setup +0.016 and hold +0.050 ns on the global route), first ECO round at 31d9e4a (83 min), later rounds again at 0a01c7a (69 min); make signoff-record at 0a01c7a: SIGNOFF FAIL on clocks alone (port skew of u_bf_array.lane_group[1].hd_q[9] 0.715 ns against 0.5 in func, capture and bist, 0.785 against 0.6 in shift; its clock pin slew 183.5 ps at typical against 150), 29 passed; cause: its clock wire from a buffer at its data gate went round an SRAM column (1,008 um for 421 um apart) and each later round left one more unloaded sg13g2_buf_16 on the gate; own checks 6 of 6, make handoff PASS; not signed off"
r42,2026-12-29,0a01c7a+fe298fc+51445c1,signoff,0.152,,0.029,0,0,1109970,,"release 1.2.1: make flow-final flow-check in a fresh clone of 0a01c7a (8 threads on cores 0-7, 111 min; 5_route byte for byte r41's), make flow-eco at fe298fc (101 min; hd_q[9] moved out of the SRAM column onto a buffer at its data gate; setup ended at 0.033 ns on the last extraction), make flow-eco-more at 51445c1 (27 min; sg13g2_buf_8 beside _106787_ and _141760_); make signoff-record: SIGNOFF PASS, 30 passed (port skew 0.452 ns, clock power 30.52 mW, power 92.01 mW); make handoff PASS; scripts/signoff_release.sh at bd83734: signoff run --release SIGNOFF PASS 31 passed, own checks 6 of 6 (IR with the kit's resistances func 13.64/14.72 mV, shift 3.76/5.05 mV), shift spacing 0.066/0.065 ns (missed), register spread 1.573 ns; not one clean make signoff"
t43,2026-12-30,9c6ca58-,cts,0.005,,0.050,0,,,,"trial: the clock tree stage of r42's placement again with flow/gate_latency.tcl (4 threads, /var/cache copy of r42's results): u_bf_array.lane_group[1]'s data gate at 3.459 ns against a mean of 2.835 ns after the split, its three own delay buffers removed (3.210 ns after); on the stage's database with the placement estimate the registers spread over 0.877 ns (r42's: 1.027 ns)"
r43,2026-12-30,9c6ca58,signoff,0.152,,-0.018,0,0,1109997,,"make signoff NUM_CORES=8 THREADS=8 in a fresh clone of 9c6ca58 with build/ empty, cores 0-7, 3 h 27 min (flow 75, ECO 93, release part 39 min): make signoff: FAIL; signoff run --release SIGNOFF FAIL, 30 passed, failed: slack (output hold in shift mode at fast, reg_rdata[23] -0.018 ns, 10 of 147 endpoints); goals and record passed; own checks 6 of 6 (IR func 13.60/14.81 mV, shift 3.79/5.07 mV); shift means 0.017/0.067 ns apart (missed), smallest spacing 4.941 ns; register spread WORSE 1.590 ns (2.606 to 4.196 ns); port skew 0.399 ns, clock power 30.52 mW, power 91.96 mW"
t44,2026-12-30,bbc8eb3+1c5eed8,signoff,0.154,,0.021,0,0,1110202,,"trial: make flow-eco on a copy of r43's base results (first round as r43's, at bbc8eb3), later rounds by make flow-eco-finish of 1c5eed8 (register port 2 stages, 2 clock tail repeaters, 3 setup buffers), scripts/signoff_release.sh of e25ba13, 8 threads on cores 7-14: signoff run --release SIGNOFF PASS, 31 passed; own checks 6 of 6; make signoff: OPEN (shift spacing 0.035/0.070 ns, smallest spacing 4.935 ns; register spread 1.371 ns); shift output hold +0.063 ns at fast, port skew 0.401 ns, clock power 30.53 mW, power 91.96 mW; not one clean make signoff, no record or handoff"
t45,2026-12-30,b6875bd+8c2c193,route,,,,0,0,,,"trial: flow of b6875bd to the clock tree (4 threads, cores 8-11), route stage and finish of 8c2c193 on that database: 4729 macro pin diodes (farthest 25.0 um from an input, 27.7 um from a driven gate), global route 0 overflow after 14 extra iterations, detailed route 0 violations, tap slits 10 plates 80 slits; on the base GDS: drc_windows PASS (13 windows), antenna_strict PASS (10 markers on 2 gate shapes, cumulative 202.5), signoff --only drc,lvs passed (3 of 3, 10 of 10)"
r45,2026-12-30,901b1c2,eco,,,,0,0,,,"make signoff NUM_CORES=8 THREADS=8 in a fresh clone of 901b1c2 with build/ empty, cores 0-7, from 15:13: flow and placed-design checks passed at 17:05 (route stage as t45's); timing ECO's first round stopped at 17:41 on FLW-1035 (no room for a diode in the strip of u_hd_pair1.u_hd0_ram: the ECO's legalizations had moved cells into the strip); no sign-off"
t46,2026-12-30,b3e8c53,eco,,,,,,,,"trial: make flow-eco of b3e8c53 on a copy of r45's base results with fences added to 5_route by a script of the fence step (3838 diodes in 14 groups), cores 0-7: first round stopped at its legalization (41 min) on DPL-0033, 87 new diodes off the site grid (they took removed diodes' names and were locked)"
t47,2026-12-30,bd4f603,eco,,,,,,,,"trial: make flow-eco of bd4f603 as t46, cores 0-7, from 18:43: first round's legalization passed (652 diodes added, 472 removed, farthest 25.0 um from an input, 28.1 um from a driven gate, none missing), detailed route 0 violations; stopped at 20:04 in the route after the antenna repair (session time), no GDS"
t48,2026-12-30,408545e,eco,0.173,,0.073,,0,1146570,,"trial: make flow-eco NUM_CORES=7 of 408545e on a copy of r45's base results with the diode fences (as t46), cores 8-14, 21:34 to 00:48: first round 652 diodes added, 472 removed (28.1 um farthest from a driven gate), later rounds to setup and hold met, 80 slits in 10 plates; on its GDS: drc_windows PASS (0 markers in 13 windows), antenna_strict PASS (10 markers on 2 gate shapes, cumulative 202.5), signoff plain run SIGNOFF FAIL 30 passed, failed only record (cell area 1146570 against 1109970 recorded); shift means 0.070/0.072 ns, smallest edge spacing 4.939 ns (missed); register spread 1.296 ns at slow"
r48,2026-12-30,408545e,eco,,,,0,0,,,"make signoff NUM_CORES=8 THREADS=8 in a fresh clone of 408545e with build/ empty, cores 0-7, from 21:32: flow and placed-design checks passed at 23:36 (4729 diodes, 0 overflow, 0 violations, 80 slits); ECO first round 23:38 to 01:10 (738 diodes added, 562 removed, three antenna rounds); second round stopped at 01:27 on FLW-1033 (u_pin_pair0.a_dout_q1[14] sized up and legalized 49.8 um from its diode); no sign-off"
t49,2026-12-31,47071a5,eco,,,,,,,,"trial: make flow-eco-finish NUM_CORES=8 of 47071a5 (second diode pass after the ECO legalization) on a copy of r48's results from its first round, cores 0-7, from 01:59: second round's legalization passed (22 added and 19 removed before it, 1 added and 1 removed after it, none missing, 29.9 um farthest from a driven gate), detailed route and one antenna round ended; third round passed its legalization; stopped at 03:09 (session time), no GDS"
r49,2026-12-31,2869e05,eco,,,,0,0,,,"make signoff NUM_CORES=8 THREADS=8 in a fresh clone of 2869e05 (flow of 47071a5) with build/ empty, cores 0-7, from 06:29: flow and placed-design checks passed at 08:28 (4729 diodes, 0 overflow, 0 violations, 80 slits); ECO first round 08:28 to 10:30 (738 diodes added, 562 removed, four antenna rounds), second round 4 clock tail repeaters, legalizations of rounds 2 to 4 passed with no pin out of reach; shift means on round 3 extraction 3.480/3.551/3.522/3.523 ns slow, 1.457/1.525/1.537/1.526 ns fast; group 0 fell 20.7 ps at slow in round 2, 16.4 ps of it from 80 registers below the tail repeaters; ECO ended 12:17 (flow and ECO 5 h 48 min), setup -0.004 ns at one endpoint; release run SIGNOFF FAIL 28 passed (slack, goals, record); make signoff-record SIGNOFF FAIL (not committed); own checks 8 of 8 (drc_windows 0 markers, antenna_strict 0 markers); shift spacing 4.931 ns, means 0.071/0.080 ns; spread not measured (stopped 13:38)"
