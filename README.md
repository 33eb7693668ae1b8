# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

The layout picture is of run r42's final layout (release 1.2.1), and the clock tree picture
(`runs/clock_tree_r42.png`, made by `make clock-picture`) is of the same layout.

**Status: release 1.2.1 is not signed off, and no layout on main is.** Release 1.2.1's layout (run
r42) passed sign-off (`make signoff-record` SIGNOFF PASS, 30 passed; `signoff run --release`
SIGNOFF PASS, 31 passed; the own checks as they then stood, 6 of 6), but it misses three of the
requirements:

- It is not the layout of one clean `make signoff` of one commit: its flow ran at 0a01c7a, its
  timing ECO (`make flow-eco`) at fe298fc and one more later round (`make flow-eco-more`) at
  51445c1.
- Its GDS, which is also the GDS of b6875bd, breaks two of the kit's rules that sign-off does not
  check: the ten supply taps are TopMetal2 plates of 104 x 41.34 um without slits (Slt.c.TM2 of the
  kit's extra rules, at (229.4, 1502.67), (709.4, 20.67) and (1633.4, 1502.67) um among others), and
  `u_hd_pair3.u_hd0_ram.u_macro/A_ADDR[5]` reaches a cumulative antenna ratio of 260 on Metal4
  against the limit of 200, where a ratio up to 220 may stand (the kit's antenna deck made
  stricter, with the SRAM's own metal). Sign-off leaves the extra rules out of a design of this
  size and counts no metal or gate inside a macro.
- Its `core_clk` registers spread over 1.573 ns at slow, worse than release 1.2's listed 1.414 ns
  (target 1.0 ns); `make signoff` now fails above 1.414 ns.

The last layout that one clean `make signoff` finished is run r43's, of commit 9c6ca58: it ended
`make signoff: FAIL` on output hold in shift mode at fast (`reg_rdata[23]`, -0.018 ns) and a
register spread of 1.590 ns, and its taps are the same unslit plates. The last release that sign-off
passed in one clean `make signoff` is 1.2 (commit 3bce1a4, run r36). Its GDS has the same unslit taps, and
the stricter antenna deck gave it a cumulative ratio of 232.8 at `u_egress.u_payload_ram1`'s
B_ADDR[7] (release 1.1's: 237.4), over the bar of 220 (record "Review of release 1.2, shift-mode
hold at the register port and the stricter antenna deck on run r36"). So every release so far
breaks Slt.c.TM2, and releases 1.1 and 1.2 break the antenna bar; sign-off's verdicts below stand
as sign-off gave them.

**The mend on main.** Main's flow draws slits into every TopMetal2 plate over 30 um of every GDS
that it writes (`flow/tap_slits.py`), and puts a diode beside every macro input and every gate that
a macro drives at the route stage and at each legalization of the timing ECO (`flow/macro_diodes.tcl`).
The own checks `drc_windows` and `antenna_strict` judge the final GDS in `make signoff`, and the
later ECO rounds repeat the longest clock stage of the latest registers. Its best layout so far,
trial t48 (not a clean run), has no marker in the 13 windows and a largest cumulative antenna ratio
of 202.5, with the registers spread over 1.296 ns at slow, but its smallest shift edge spacing is
4.939 ns, under the listed 4.941 ns. In the clean `make signoff` of 2869e05 (run r49) the later
rounds' clock tail repeaters were seen to speed up 80 late registers of shift group 0 as well,
lowering that group's mean by 20.7 ps at slow and shrinking the spacing from group 3 to group 0,
and nothing holds the group's mean where it was; no mend of that has run. r49's GDS has no marker in the 13 windows and no gate over the strict antenna bar, but sign-off failed it on setup (-0.004 ns at one SRAM output register) and its shift spacing is 4.931 ns (record "Clean make
signoff with the tap slits and macro pin diodes (run r49)"). The runs are told in the records "Tap slits and macro pin
diodes (trial t45, run r45, trial t46)" and "Macro pin diodes through the timing ECO (trial t48, run
r48, trial t49)".

Release 1.2.1 is release 1.2's function with the register port repaired at a core reset: `reg_ack`
falls as `core_rst_n` asserts, so an acknowledge that was on its way when the core reset began no
longer rises inside the reset, where a host could take it for its next access (design review RP-1).
It is laid out anew by release 1.2's flow, with release 1.1's die, macros and pins. The own IR check
now sets the kit's resistance of every routing and cut layer before its grid analysis. Record:
"Release 1.2.1: the register port repair and the IR check's layer resistances (runs r39 and r40)".

Release 1.2 (commit 3bce1a4, run r36, 3 h 15 min) is release 1.1's function laid out anew from the
RTL with a new clock tree: clock network power 30.57 mW against release 1.1's 64.8 mW, power 92.30
mW against 127.0 mW, and `core_clk` at the registers 3.278 ns after the clock pin at slow against
5.009 ns. Releases 1.0 and 1.1 were made together by one `make signoff` at commit db66d0f in run r25
(6 h 2 min at 8 threads), and stay signed off there.

Release 1.3 adds 72 modules of spare cells for later metal-only changes and recovers their area by
sharing tie cells (document "Physical design", section "Spare cells"). It is not signed off: its run
r38's clock tree stage ended at -0.577 ns of setup on the global route against release 1.2's
-0.020 ns, for a cause not yet found, and its route stage did not finish. Main builds it only with
`RELEASE_1V3=1` (record "Release 1.3: spare cells and recovered area, trial placements r38-p1 to
r38-p3 and run r38").

The plan, with the cause of each part of release 1.1's clock power and delay, is in the document
"Physical design", section "Clock tree of release 1.2", and the earlier runs are in the record "Clock
tree of release 1.2, trials and first attempts".

## Releases

| release | commit | layout | run | verdict |
|---|---|---|---|---|
| 1.0 | db66d0f | flow from RTL to GDS and the timing ECO (variant `eco`), equal to run r23's layout but for the GDS dates | r25 | SIGNOFF PASS (29 passed, lock included), own checks 6 of 6, `--release` SIGNOFF PASS (30 passed) |
| 1.1 | db66d0f | functional ECO on release 1.0's final database, equal to run r24's layout but for the GDS dates | r25 | SIGNOFF PASS (30 passed, frozen and goals included), own checks 6 of 6, `--release` SIGNOFF PASS (31 passed, record included) |
| 1.2 | 3bce1a4 | release 1.1's function laid out anew from the RTL, with a new clock tree and release 1.1's die, macros and pins | r36 | `--release` SIGNOFF PASS (31 passed, lock, goals and record included); own checks 6 of 6; proof against release 1.1's RTL passed (its step's status fixed in fc0dc85); own targets missed: shift spacing 0.084 ns at slow, register spread 1.414 ns ; its GDS breaks Slt.c.TM2 (unslit taps) and the antenna bar (cumulative 232.8 against 220), which sign-off does not check |
| 1.2.1 | flow 0a01c7a, `make flow-eco` fe298fc, `make flow-eco-more` 51445c1 (not one clean `make signoff`) | release 1.2's flow on the repaired register port (`RELEASE_1V3=0`), with release 1.1's die, macros and pins | r42 | not signed off: not one clean `make signoff`; its GDS breaks Slt.c.TM2 (unslit taps) and the antenna limit (cumulative 260 against 200); register spread 1.573 ns, above the listed 1.414 ns. Sign-off itself: `make signoff-record` SIGNOFF PASS (30 passed), `--release` SIGNOFF PASS (31 passed); own checks 6 of 6 as they then stood; shift spacing 0.066 ns at slow |
| 1.3 | not yet | release 1.2's function with 72 spare modules, shared tie cells, SRAM output registers at their pins and a 1.2 ns transition limit at placement (`RELEASE_1V3=1`) | r38 (stopped in the route stage) | not signed off |

A release is named by the commit whose clean `make signoff` gave its verdict. The repository carries
no tag. To rebuild release 1.2, clone the repository, run `git checkout 3bce1a4`, and
run `make signoff NUM_CORES=8 THREADS=8` with `build/` empty; at that commit the proof's step
reports status 141 although the proof passes, and the own targets' two checks fail as listed.
Release 1.2's RTL is not on main any more, since the register port repair changed it. Releases 1.0 and 1.1 come from the same commit and the same run. To
rebuild them, clone the repository, run `git checkout db66d0f`, and run `make signoff NUM_CORES=8
THREADS=8` with `build/` empty. That target rebuilds release 1.0 from RTL to GDS, makes release 1.1 from it by the
functional ECO of that commit's patches in `eco/`, and signs off both. The results repeat exactly
only at 8 threads.

Note that the lock check runs only from a checkout beside the specification's folder, and that the
specification's lock has since moved to release 1.1's testbench as folded into main. In such a
checkout, the lock check of db66d0f therefore fails against that commit's bench, while everything
else rebuilds and signs off as in r25.

Release 1.1 changes only the function of CODEWORDS and FAILURES (the document "Chimaera-ECC
interface", section "Registers"). A write of any value clears the counter, and a status word sent in
the same cycle is counted after the clear. At db66d0f that change was kept as patches applied to a
copy of the tree, so that the commit still built release 1.0 first. From release 1.2 on, the change
is part of the RTL and the bench, and `make signoff` builds one layout.

### Functional ECO of release 1.1, bounds against results

These bounds are those of commit db66d0f. They were derived from the cones of release 1.1's netlist
before run r24 (the document "Physical design", section "Functional ECO"), and they stood as goals
in that commit's sign-off configuration of release 1.1. Figures are sign-off's frozen check on run
r24 against r23's final database, and r25 rebuilt the same layout.

| figure | bound | measured (r24) |
|---|---|---|
| cells_added | at most 351 | 331 (310 cone gates, 21 buffers) |
| cells_removed | the listed gates of the old cones | 196 (194 gates of the old cones, 2 buffers) |
| cells_resized | at most 31 | 1 (the `u_egress.status_sent` flop, sized up) |
| cells_moved | none but the listed | 1 (that flop, one site, listed) |
| nets_rerouted | at most 1,400 | 735 |
| setup at slow, func / capture / shift / bist (ns) | met | +0.090 / +0.076 / +0.320 / +0.090 before, +0.090 / +0.043 / +0.320 / +0.090 after |
| hold at fast, func / capture / shift (ns) | met | +0.087 / +0.051 / +0.022 before, +0.088 / +0.064 / +0.020 after |
| hold at slow, func / shift (ns) | met | +0.303 / +0.032 before, +0.274 / +0.079 after |
| port skew, func / capture / shift (ns) | 0.5 / 0.5 / 0.6 | 0.414 / 0.490 / 0.405 before, 0.441 / 0.491 / 0.421 after |

"Before" is release 1.0 as signed off again in r24, and "after" is release 1.1 in r24. The ECO took
51 minutes at 8 threads: the edit 17 minutes (detailed route 8, one antenna round 7), a repair round
on the extracted parasitics 15 minutes, three sizing rounds that found timing met and copied their
input 9 minutes, and the final report and GDS 7 minutes. The run record "Functional ECO of release
1.1, run r24" gives the attempts that failed on the way.

## Targets and signed-off results

These are the figures of releases 1.0, 1.1 and 1.2, and of release 1.2.1's layout, which is not
signed off. Figures name the run that made
them (records in `runs/`, table in `runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Release
1.2.1's figures come from run r42, and `runs/signoff.csv` holds them (written by `make
signoff-record` on r42's layout). Release 1.2's figures come from run r36. Release 1.1's figures come from run r24, and release 1.0's from r23 and from its second
sign-off in r24, which gave the same figures. Run r25 at db66d0f recorded the same sign-off figures
for both.

Release 1.2.1's targets are release 1.2's, with the register spread held to release 1.2's listed
figure. Its layout, run r42's, is not signed off (see Status); run r43, the last clean `make signoff`
that finished (9c6ca58), trial t44 and trial t48, the one ECO'd layout with the macro pin diodes and
tap slits, are beside it:

| release 1.2.1 target | required | release 1.2.1 (r42) | clean make signoff (r43, FAIL) | main's later rounds on r43's layout (t44) | source | trial t48: diodes and slits, r45's flow with 408545e's ECO (not clean, not a release) |
|---|---|---|---|---|---|---|
| Sign-off | `--release` SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF FAIL, 30 passed: output hold in shift mode at fast -0.018 ns | SIGNOFF PASS, 31 passed | sign-off | plain run SIGNOFF FAIL, 30 passed: record only (cell area 1,146,570 um2 against 1,109,970 recorded, 2% allowed) |
| Own checks on the final layout | pass | 6 of 6 | 6 of 6 | 6 of 6 | `scripts/own_checks.sh` | `drc_windows` and `antenna_strict` pass; the other own checks not run |
| One `make signoff` of one commit, clean checkout, 8 threads | within 5 hours | no: three commits (0a01c7a, fe298fc, 51445c1) | 3 h 27 min, ended FAIL | no: r43 to the first ECO round, later rounds at 1c5eed8 | run table | no: r48 of 408545e stopped in the ECO's second round (FLW-1033) |
| `setup_slack_ns`, every mode and corner | at least +0.100 ns | +0.152 ns | +0.152 ns | +0.154 ns | sign-off goals | +0.173 ns |
| Hold, both corners | met | met, +0.029 ns (shift output hold, fast) | missed in shift at fast, -0.018 ns; func +0.021 ns | met, +0.021 ns (func, fast); shift output +0.063 ns | sign-off slack | met, +0.073 ns |
| Port skew | 0.5 ns func and capture, 0.6 ns shift | 0.380 ns func, 0.452 ns shift | 0.399 ns at the worst | 0.401 ns at the worst | sign-off clocks | 0.284 ns at the worst |
| `core_clk` registers' spread, slow | at most 1.0 ns; never above 1.414 ns | 1.573 ns (above 1.414: fails the check now) | 1.590 ns (WORSE) | 1.371 ns | `scripts/check_clock_spread.py` | 1.296 ns |
| Shift groups' means at slow / fast | within 50 ps; never above 0.084 ns | 0.066 / 0.065 ns | 0.017 / 0.067 ns | 0.035 / 0.070 ns | `scripts/check_shift_spacing.py` | 0.070 / 0.072 ns |
| Smallest shift edge spacing | at least 4.941 ns | 4.959 ns | 4.941 ns | 4.935 ns, missed | `scripts/check_shift_spacing.py` | 4.939 ns, missed |
| Static IR drop with the kit's layer resistances, 1.25 x func peak / shift, worst rail | at most 24 mV | 14.72 / 5.05 mV | 14.81 / 5.07 mV | 14.81 / 5.07 mV | `scripts/check_ir.tcl` | not run |
| Clock network power / power at the workload | at most 45 / 110 mW | 30.52 / 92.01 mW | 30.52 / 91.96 mW | 30.53 / 91.96 mW | sign-off goals | 30.73 / 92.24 mW |
| `core_clk` registers' mean, slow (fast) | at most 3.5 ns | 3.032 ns (1.301 ns) | 3.010 ns (1.300 ns) | 3.007 ns (1.298 ns) | sign-off goals | 3.010 ns (1.295 ns) |
| Cell area | not above release 1.1's | 1,109,970 um2 | 1,109,997 um2 | 1,110,202 um2 | sign-off goals | 1,146,570 um2 |
| The kit's extra rules on the taps (Slt.c.TM2) | no marker | broken: the taps of all three layouts are unslit plates of 104 x 41.34 um (markers read on b6875bd's GDS) | broken | broken | `scripts/drc_windows.py` | no marker in 13 windows |
| The kit's antenna deck made stricter, cumulative ratio | at most 220 (limit 200) | 260 on Metal4 (read on b6875bd's GDS, which is r42's) | not run | not run | `scripts/antenna_strict.sh` | 202.5 on two gates (not traced) |

Release 1.3's targets against what run r38 measured before it was stopped, and release 1.2:

| release 1.3 target | required | release 1.3 (r38) | release 1.2 (r36) | source |
|---|---|---|---|---|
| Spare pool on the final layout: inputs tied, flops on their group's leaves and chains, unused spares, cover, counters' gates and flops | pass, 1.0%, 200 um, 32 and 4 | not reached; on the placed database PASS: 2.10%, 190.7 um, 65 and 4 | no spares | `scripts/check_spares.tcl` |
| Utilization at placement, spares included | at most 54.7% | 54.38% | 54.68% | `scripts/check_floorplan.tcl` |
| Cell area at sign-off, spares included | at most 1,116,201 um2 | not reached (1,000,531 um2 at placement against 1,006,023) | 1,116,201 um2 | sign-off goals |
| Scan chains, spare flops included | 16 within one flop | 471 to 472 flops, five spare flops in each (placement) | 466 to 467 | `scripts/check_scan_chains.tcl` |
| Release 1.2's other targets, sign-off, proof, own checks, `make signoff` within 5 hours | as release 1.2 | not reached | see below | |

| release 1.2 target | required | release 1.2 (r36) | release 1.1 (r24/r25) | source |
|---|---|---|---|---|
| Clock network power at the sign-off workload | at most 45.0 mW | 30.57 mW | 64.77 mW | sign-off goals |
| Power at the sign-off workload | at most 110 mW | 92.30 mW | 126.96 mW | sign-off goals |
| `core_clk` registers' mean insertion delay, slow (fast beside it) | at most 3.5 ns | 3.278 ns (1.410 ns) | 5.009 ns (2.178 ns) | sign-off goals |
| `core_clk` registers' spread, slow | at most 1.0 ns | 1.414 ns, missed | 1.605 ns | `scripts/check_clock_spread.py` |
| Capture mode's mean against func mode's | within 0.2 ns | 0.000 ns | +0.159 ns | sign-off goals |
| Shift groups' means, register port with group 3 | within 50 ps at slow and fast | 0.084 ns at slow, missed; 0.049 ns at fast | 0.410 ns at slow | `scripts/check_shift_spacing.py` |
| Smallest shift edge spacing at the registers | (reported) | 4.941 ns | 4.821 ns | `scripts/check_shift_spacing.py` |
| `setup_slack_ns`, every mode and corner | at least +0.100 ns | +0.168 ns | +0.043 ns (capture) | sign-off goals |
| Hold, both corners | met | met, +0.009 ns at the thinnest (shift, fast) | met, +0.020 ns | sign-off slack |
| Cell area | not above release 1.1's | 1,116,201 um2 | 1,179,135 um2 | sign-off goals |
| Utilization of the area free of macros and halos, at placement | reported | 54.7% (r29's placement, which r36 repeats) | 54.4% (release 1.0, r23) | `scripts/check_floorplan.tcl` |
| Geometry of release 1.1 (die, core, rows, ports, pins, pin order) | kept | kept | | sign-off frozen |
| Sign-off | SIGNOFF PASS | `--release` SIGNOFF PASS, 31 passed (r36 at 3bce1a4) | SIGNOFF PASS | sign-off |
| Own checks on the final layout | pass | 6 of 6 | 6 of 6 | `scripts/own_checks.sh` |
| `make signoff` from a clean checkout, 8 threads | within 5 hours | 3 h 15 min (r36) | 6 h 2 min (both releases) | run table |

| target | required | release 1.1 (r24) | release 1.0 (r23) | source |
|---|---|---|---|---|
| Throughput, cycles a codeword scaled to 128 lanes | at most 300 | 291.5 (583 at LANES = 64) | 291.5 | bench workload run |
| Bench runs on the RTL | all pass | 12 of 12 pass, counter clears included | 12 of 12 pass | sign-off bench |
| Bench runs on the synthesized and final netlists, memory BIST included | all pass | all pass (24 of 24) | all pass | sign-off gatesim |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% | 96.7% / 95% | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.9% / 97.1% | 97.9% / 97.1% | sign-off coverage |
| Logic cells (limit 1.5 x 62,000) | at most 93,000 | 50,890 (107,092 cells with buffers and ties) | 51,061 | sign-off size |
| Setup, func, slow corner | WNS >= 0 | +0.090 ns | +0.090 ns | sign-off slack |
| Hold, func | WNS >= 0 | +0.274 ns at slow, +0.088 ns at fast | +0.303 / +0.087 ns | sign-off slack |
| Setup and hold in shift, capture and bist | met | shift +0.320 / +0.020 ns (hold at fast), capture +0.043 / +0.064 ns, bist as func | shift +0.320 / +0.022, capture +0.076 / +0.051 ns | sign-off slack |
| Slew, load, fanout | Liberty's limits | met (37 of 37) | met | sign-off electrical |
| Clock pin slew at typical | 150 ps | 76.9 ps | 76.9 ps | sign-off clocks |
| Port skew | 0.5 ns func and capture, 0.6 ns shift | 0.441 ns func, 0.491 ns capture, 0.421 ns shift | 0.414 / 0.490 / 0.405 ns | sign-off clocks |
| Global-route overflow | 0 | 0 (release 1.0's routes, changed nets routed incrementally) | 0 | run r23 |
| DRC / LVS / antennas | clean | clean / clean / clean | clean | sign-off |
| Utilization of the area free of macros and halos | 52% | as release 1.0 (placement frozen) | 54.4% after placement | `scripts/check_floorplan.tcl`, run r23 |
| Die area / core aspect ratio | 3,590,000 to 3,600,000 um2 / at most 1.6 | 3,597,520 um2 / 1.56 | the same | sign-off goals |
| Hold buffers | under 10% of cell area | 3.38% (2,466 buffers) | 3.39% | `scripts/check_hold_buffers.tcl` |
| Static IR drop, 1.25 x functional peak (database's layer resistances; release 1.2.1's layout r42 with the kit's: VDD 13.64, VSS 14.72 mV) | at most 2% a rail | VDD 18.74 mV, VSS 15.30 mV | VDD 18.74, VSS 15.02 mV | `scripts/check_ir.tcl` |
| Static IR drop, 1.25 x shift power (database's; r42 with the kit's: VDD 3.76, VSS 5.05 mV) | at most 2% a rail | VDD 4.11 mV, VSS 5.22 mV | VDD 4.11, VSS 5.21 mV | `scripts/check_ir.tcl` |
| Static IR drop at the workload's power | 1.6% | 0.34% (4.12 mV at 127.0 mW) | 0.34% at 126.9 mW | sign-off ir |
| Scan chains | 16, within one flop | 16 chains, 7,470 flops, every chain flushes | the same | `scripts/check_scan_chains.tcl`, `scripts/run_scan_shift.sh` |
| Control outputs after reset | never unknown | none unknown | none unknown | `scripts/run_four_state.sh` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation | no violation | `scripts/check_tm2_spacing.py` |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | the same | CI |

## Open items and weaknesses

These points are open, not covered by sign-off, or thin:

- Release 1.2.1's layout (run r42) comes from three commits, not one clean `make signoff`: flow at
  0a01c7a, `make flow-eco` at fe298fc, and `make flow-eco-more` at 51445c1, the one later round
  that put `sg13g2_buf_8` setup buffers beside `_106787_` (an `sg13g2_nand3_1` that drove a 480 um
  wire at 1.47 ns of slew) and `_141760_`. `make flow-eco-more` stays in the tree, outside `make
  signoff` and CI; it runs as at 51445c1. The clean `make signoff` of 9c6ca58 (run r43) failed and
  that of 408545e (run r48) stopped in the timing ECO (see Status). The later rounds' changes made
  after r43 (bbc8eb3, 8871c4a, 1c5eed8) have been run only on r43's layout (trial t44, SIGNOFF
  PASS) and in trial t48, not through a clean `make signoff`; `make signoff-record` and `make
  handoff` have not been run on t44's or t48's layout.
- Port skew on r42 is 0.452 ns against 0.6 ns in shift mode and 0.380 ns against 0.5 ns in func, the
  thinnest clock item: the late register,
  `u_bf_array.lane_group[1].hd_q[9]`, sits below two SRAM macros from its data gate. The ECO moves
  it out of the macro column onto a buffer beside the gate (document "Physical design", "ECO on
  the routed layout"); its gate's output already comes after the port registers' mean, so no
  further gain is found there. Hold on r42 is +0.029 ns (fast).
- The ECO's own timing reports within a later round were not consistent on r42: the third round
  reported +0.152 ns after sizing and +0.070 ns after its hold repair with no cell changed, and its
  routed result began the next round at +0.033 ns. The cause is not looked into.
- The IR figures of releases 1.0 to 1.2 were measured with the layer resistances that the flow's
  `setRC.tcl` leaves in the database (vias at a tenth of the kit's, Metal1 to Metal3 up to ten
  times). The check now sets the kit's; on r39's database the old values read 23% low on VDD.

- The shift groups' means miss 50 ps: 0.066 ns at slow and 0.065 ns at fast in release 1.2.1 (r42),
  0.084 ns at slow in release 1.2 (r36; 0.049 ns at fast),
  0.085 ns in r32, 0.078 ns in r30. Four attempts missed it: the first ECO's balance on its estimate
  (r30), delay cells and a corrected register port model (r32), a trim of the later rounds on the
  extraction (r34, r35; off by default, `ECO_SHIFT_TRIM=0`), and a trial that legalizes before
  each measurement and holds the scan clock unit in place (r37, `runs/r37_trial.patch`, not in the
  flow). r37 found why the estimate missed (the hold repair's legalization moved the scan clock
  unit's gates by up to 22 um after the balance had measured) and brought the estimate within
  0.012 ns of the routed means for three groups, but its balance chose 0.052 ns at slow and the
  route gave 0.100 ns. What limits the balance is its knobs: every stage, driver and delay cell
  scales by 0.34 to 0.43 from slow to fast while the groups' trees do not, so both corners meet
  50 ps only in a window of about 14 ps at slow, which steps of 0.04 to 0.12 ns cannot aim at. A
  knob whose delay scales otherwise (an RC-dominated wire on groups 0 and 1) would be needed. The
  row `own:shift_spacing` stands in `signoff/pending`, and `make signoff` fails on this check.
- The `core_clk` registers spread over 1.573 ns at slow in release 1.2.1 (r42), 1.590 ns in run r43
  and 1.414 ns in release 1.2 (r36; 1.403 in r32, 1.411 in r29) against 1.0 ns. Above 1.414 ns
  `scripts/check_clock_spread.py` prints WORSE and `make signoff` fails whatever the pending rows
  say; up to it the miss counts as OPEN while the row `own:clock_spread` stands. The latest
  registers (r42, r43) are those of `u_bf_array.lane_group[1]`'s data gate and
  `u_hd_pair0.u_mbist_pair`'s gate, whose registers lie on both sides of a macro: a tree buffer
  beside the gate drives split buffers 400 to 640 um away in 0.6 ns at slow. The clock tree stage's
  removal of that gate's own delay buffers (9c6ca58) gained 0.07 ns in r43, because the wire they had
  repeated then took 0.35 ns. The later rounds now repeat the longest stage of the late registers
  (1c5eed8); on r43's layout (t44) that took the spread to 1.371 ns, under 1.414 ns and still over
  the 1.0 ns target. No clean run has tried it.
- At commit 3bce1a4, release 1.2's, `make signoff`'s proof step reports status 141 on a proof that
  passes (see Status); fixed from commit fc0dc85 on. From commit b1969d9 on, a run whose only
  failing steps are the two targets above ends `make signoff: OPEN`.
- Hold in release 1.2 is thin in shift mode: +0.009 ns at fast (r36), on `u_reg_file.ack_toggle`
  into `u_reg_if.u_ack_sync.meta`. The run record "Review of release 1.2, shift-mode hold at the
  register port and the stricter antenna deck on run r36" gives the cause (sign-off's derate on the
  1.4 to 1.5 ns of clock path that each flop has to itself) and the margin of the branch balance
  (+0.009 ns at fast before this path fails, 0.016 ns before the reverse one does). The timing
  ECO's shift hold delays may now mend a synchronizer's first-stage D pin as well as scan inputs,
  which no layout has tried yet.
- Release 1.2's placement put 438 of the 893 SRAM output registers more than 100 um from their pin
  (r36's final layout, `make sram-registers`), against the architecture's plan of a register beside
  each pin. From c2079dc on, `flow/sram_registers.tcl` places all 896 beside their pins (none beyond
  100 um in r38's placement). Whether this costs the setup that r38's clock tree stage lost is being
  tried (record of r38).
- Release 1.3's clock tree stage (r38) ended at -0.577 ns of setup on the global route (release
  1.2: -0.020 ns), its hold repair took 68 minutes and put 150 delay cells on the 64 `ch_data`
  input paths (93 in r36), and the groups' trees came out 0.25 to 0.3 ns deeper as built. Trials
  r38-t1 (without the SRAM register move) and r38-t2 (spare flops among registers of their own
  group, which the flow now does) came out deeper still, so neither is the cause, which is not
  found. The register move costs 5,440 um2 of placement buffers and crowds the channels,
  which may be why r38's route stage did not finish its antenna rounds (not tested).
- The record check of a release run compares with `runs/signoff.csv` within 2%. It holds release
  1.2.1's figures (r42; r43's release run passed it, 20 of 20), and release 1.3's layout moves at least its wire length, so release 1.3 needs `make
  signoff-record` on its layout and then a clean `make signoff` that repeats that layout.
- `make clock-breakdown` and the spread check ran in r30, r32 and r36 (parts add up to sign-off's
  clock power within 0.1 mW: 30.573 mW in r36).
- The shift groups of releases 1.0 and 1.1 are clocked unevenly. In r25's sign-off figures their
  mean clock arrivals at slow are 3.843, 3.790, 4.200 and 4.021 ns, 0.410 ns apart, so the smallest
  spacing between two shift edges at the registers is 4.821 ns (group 2 to group 3) instead of
  5 ns. Sign-off's shift timing is met, but `scripts/check_shift_spacing.py`, which allows 50 ps at
  slow and at fast, fails on r25. `make signoff` now runs that check, so on main it fails until
  release 1.2's clock tree meets it.
- Margins of release 1.1 are thin: capture setup is +0.043 ns (release 1.0: +0.076 ns), shift hold
  +0.020 ns at fast (from `u_reg_if.request_wdata[4]` into `u_reg_file.iteration_limit[4]` in r23),
  and capture port skew 0.491 ns against 0.5 ns.
- The worst func paths of release 1.1 keep `sg13g2_buf_1` drivers (run record "Review of release
  1.1, run time and weak drivers on run r25"). `repair_design` builds them at placement as the
  smallest buffer that meets the electrical limits, and no later step sizes a path whose slack is
  above its margin. On release 1.1's final database with its extracted parasitics, sizing the 64
  such buffers of the 100 worst func endpoints up to `sg13g2_buf_4` took the worst func setup at
  slow from +0.090 to +0.141 ns. That was a timing what-if only: the cells were not legalized or
  routed, and hold and capture mode were not compared. The later ECO rounds of release 1.2 now size
  up whenever setup is under 0.15 ns (`ECO_SIZE_SETUP_MARGIN`). In r29 they stopped at +0.060 ns,
  and the last round's sizing gained nothing. In r32 setup came out at +0.151 ns, once the SRAM
  output register moves had taken away r29's worst path, and in release 1.2 (r36) at +0.168 ns.
- `make signoff` of both releases at db66d0f took 6 h 2 min in r25 (the document "Physical design",
  section "Run time"), over the goal of about 5 hours. Release 1.0's sign-off ran at 4 threads
  beside release 1.1's functional ECO at 8, and each stage there took 14 to 37% longer than in r24.
  On main, `make signoff` builds one layout, and it took 3 h 15 min in r36 (flow 73 minutes, timing
  ECO 82 with three antenna rounds of 19, release run 25 with the own checks beside it, and 12 for
  the proof, the spacing, the breakdown and the spread), within the 5 hours asked. In r29 the flow
  alone had taken 126 minutes on the same stages and made the same routed database; the machine's
  load then is not recorded, and the difference was not looked into. A later ECO round that changes
  anything costs about 11 minutes, because the detailed router runs over the whole die.
- `make signoff` grew from 2 h 26 min in run r22 to 3 h 56 min in run r23. The flow to GDS did the
  same work in r22, r23 and r25 (the same databases, router iterations and repair counts) and took
  about 1.5 times longer on the machine that r23 and r25 ran on. The timing ECO grew by that factor
  and by the 25 to 26 minutes of its later rounds. The cause is put on the machine by elimination,
  because r22's machine and stage times are not recorded. One clock tree stage of r25's flow run on
  a machine of r22's kind would decide it, and it was not run.
- The placement estimate saw the functional ECO's long nets at a third or less of their extracted
  load (0.46 pF extracted where it saw no miss), so a repair round on the extracted parasitics
  follows the edit. Release 1.1's bounds left room for that round, but a larger change would need
  more rounds.
- The shift-mode setup checks into the scan flops' D pins and the data clock gates' GATE pins are
  removed by a false path from the shift clocks. The proof is structural: `scripts/check_scan_chains.tcl`
  walks every such scan enable back to `scan_en` and fails otherwise. Sign-off does not prove it.
- Sign-off's antenna check takes the macros from their abstracts and counts no metal or gate inside
  them, so it passed the GDS of b6875bd (release 1.2.1's) with
  `u_hd_pair3.u_hd0_ram.u_macro/A_ADDR[5]` at a cumulative ratio of 260 on Metal4 (the kit's
  antenna deck made stricter, with the SRAM's own metal), and release 1.2's at 232.8. The own check
  `antenna_strict` runs that deck on the final GDS and fails over 220. On trial t48's GDS, with the
  macro pin diodes through the timing ECO, it gave 10 markers on two gate shapes of the north strip
  at a cumulative ratio of 202.5, which the bar of 220 lets stand; those two gates were not traced.
- Sign-off leaves the kit's extra rules out of a release of this size. The own check `drc_windows`
  runs them on windows only: the ten taps, the die's centre and south-west corner and one macro pin
  edge, not the whole die, and the kit's density deck is not run at all.
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.
- `signoff` compares the lock only from a checkout beside the specification's folder, so in the
  clean clones of r19 to r23 its lock check was not applicable. r25's clone stood there, and its
  lock check passed for both releases. The lock has since moved to the bench on main, so a rebuild
  of db66d0f beside that folder fails it (see Releases above).

## Hand-off views

`make handoff` builds the views for chip integration from the timing ECO's final database
(`HANDOFF_VARIANT`, by default `eco`, or any results folder named by `HANDOFF_RESULTS`) into
`build/handoff/`, and none of them is committed. The views are the final GDS, an abstract LEF
with the ten TopMetal2 taps as supply pins, Liberty models of func mode and SPEF at the slow, typical
and fast corners, the netlist with and without supply pins, and each mode's SDC at each corner,
listed with their sources and checksums in `MANIFEST.txt`. Each corner's model is written by an
OpenROAD process of its own. The kit gives one extraction rule set, so the slow and fast SPEF are
the nominal extraction with the capacitance scaled by 1.12 and 0.88, as sign-off scales it. The
views are of whatever layout `build/` holds: on run r42's layout `make handoff` built release
1.2.1's 22 views (HANDOFF PASS, 271 s). A clean `make signoff` of main builds a new layout, which is
signed off only if its own run says so (run r43's was not).

At the time of release 1.1 the target took release 1.1's final database by default and release 1.0's
with `HANDOFF_RELEASE=1.0`. On run r24, `make handoff` built release 1.1's 22 views in 295 s
(HANDOFF PASS), with the model timing runs reading sign-off's figures from release 1.1's report. On
run r23, release 1.0's built in 205 s. On run r32's layout it built the 22 views in 137 s, and on
release 1.2's (run r36, in r36's clone, 3 jobs beside a sign-off run at 8 threads) in 372 s
(HANDOFF PASS), reading sign-off's figures from r36's release report. How to integrate the block is described in the document
"Chimaera-ECC integration notes", with run r24's figures, which were collected then by
`SIGNOFF_NAME=chimaera_ecc_clear scripts/integration_figures.sh build clear`. For the layout on main,
`scripts/integration_figures.sh build` reads the variant `eco` and the sign-off `chimaera_ecc`. The
hand-over excerpts of the timing and IR reports in `runs/handover/` are of run r42 (release 1.2.1),
made by `scripts/handover_excerpts.sh` from that layout's release run and own checks; those of
release 1.2 (run r36) are in the history at 532654a, and those of release 1.1 (run r24) at db66d0f.

## RTL freeze

The RTL is frozen at commit 83ebc29, which balanced the scan groups. Every later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its commit. The outline is fixed
with it: core 2342.40 x 1500.66 um, 54.4% utilization of the area free of macros and halos when
placed (run r14).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test, checks that the generated base matrix package and vectors match their
generator, runs `signoff` on the lock, design, bench, mutants and coverage, runs the unit benches
(`make units`), checks that make signoff's outcome logic gives PASS, OPEN and FAIL on stand-in steps, runs the flow
through placement with the project's checks of the placed design (constraints in every mode,
placement, supply connections, floorplan targets and scan chains), checks that the IR check stops on
a technology LEF without a layer's resistance (`tests/ir_layers/run.sh`), and runs `signoff --early`
on the placed database. It then places release 1.3's form of the flow (`FLOW_VARIANT=spares`,
`RELEASE_1V3=1`) and runs the spare pool check and its test on that placement. It ends with a line
`N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks on the RTL |
| `make mutants`, `make coverage` | mutation and coverage checks of the bench |
| `make units` | unit benches of the array, BCH and infrastructure units, the register port among them |
| `make selftest`, `make vectors` | reference model self-test, and regeneration of `tests/cases/` |
| `make place`, `make cts` | flow through placement, and through the clock tree with its repair |
| `make flow-final` | flow to the GDS, the final netlist and its parasitics |
| `make flow-eco` | timing ECO on the routed database, in the flow variant `eco` |
| `make flow-function` | functional ECO on a final database, in the flow variant `function` (`FUNCTION_SYNTH` and `FUNCTION_REGISTERS` must be set, see the document "Physical design", section "Functional ECO") |
| `make handoff` | hand-off views of the timing ECO's final database (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC) into `build/handoff/` |
| `make early` | `signoff --early` on the placed database |
| `make own-checks` | the project's own checks of the final layout (below) |
| `make release-1v1-synth` | release 1.1's RTL synthesized as at its release: commit db66d0f's tree with its patches, by that commit's own `clear-synth` (needs the repository's history) |
| `make signoff` | from a clean checkout, the flow with the placed-design checks and the timing ECO, then `signoff run --release` on that layout with the own checks beside it, the shift spacing check on sign-off's report, `make clock-breakdown`, the register spread check on the breakdown and `make clock-reach` (`scripts/signoff_release.sh`, logs in `build/signoff_logs/`) |
| `make equiv-1v1` | after `make release-1v1-synth`, sign-off's equivalence check of the final netlist against release 1.1's RTL (`signoff/chimaera_ecc_1v1_equiv.toml`, `--only equiv`); release 1.2's `make signoff` ran it, and from release 1.2.1 on it fails by design on the register port |
| `make signoff-record` | `signoff run --record` on the final layout, which writes `runs/signoff.csv`; the release run of `make signoff` compares its figures with that committed file |
| `make clock-breakdown BREAKDOWN_SIGNOFF=build/signoff/chimaera_ecc` | clock power by part and insertion delay by stage from a sign-off folder (`scripts/clock_breakdown.py`) |
| `make clock-picture` | picture of the final layout's clock nets by part of the tree, `build/clock_tree.png` (`scripts/clock_picture.py`) |
| `make clock-reach` | clock nets with loads over 500 um from their driver and nets across the macro columns (`scripts/clock_reach.tcl`) |
| `make area-breakdown` | standard-cell area by class at placement and on the final layout, from the stage databases (`scripts/area_breakdown.tcl`) |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the final GDS (`scripts/antenna_strict.sh`) |

`make signoff` prints each step's verdict and ends with one of sign-off's three outcomes. It is
`make signoff: PASS` when every step passed, and `make signoff: OPEN` when every failing step is an
own check whose target has a row in `signoff/pending`, with each such row and its reason printed
above. Both exit 0, as SIGNOFF OPEN does, so read the last line to tell them apart. Anything else is
`make signoff: FAIL` (exit 1), a step that did not run, crashed or printed no verdict included. Only
PASS signs a release off. The machine (cores, CPU model, memory) and its load are printed at each
start (`scripts/machine.sh`).

The flow runs with 8 threads (`NUM_CORES`), and its results repeat exactly only at the same count.
Every pin is fixed where release 1.1 has it, from `constraints/chimaera_ecc_pins.def`, which
`scripts/write_pin_def.tcl` wrote from release 1.1's final database of run r25, and sign-off's frozen
check keeps ports, pins, pin order and outline against that file. `build/` holds every result and is
never committed. You can link it to a scratch disk. Give a sign-off run on another flow variant
`-D flow_variant=NAME`.

## Own checks

The sign-off command judges function, timing, layout and the kit's decks. These checks cover what it
does not measure, and each has been seen to fail on a bad input:

| check | script | bar |
|---|---|---|
| scan chains: 16 chains, each in its group, within one flop of each other, ending on a flop with reset; every scan flop's and data clock gate's scan enable driven from `scan_en` through buffers only (the proof of the shift-mode exception) | `scripts/check_scan_chains.tcl` | structure |
| scan shift through every chain, with one shift clock edge a cycle at every chain flop and none at a `scan_en` change | `scripts/run_scan_shift.sh` (Icarus) | all chains flush |
| four-state reset: no control output unknown after reset | `scripts/run_four_state.sh` (Icarus) | none unknown |
| static IR drop at 1.25 x functional peak and 1.25 x shift power, fed at the ten taps, with the kit's resistance of every routing and cut layer read from its technology LEF, and the tap currents checked against the power | `scripts/check_ir.tcl` | 2% (24 mV) a rail |
| hold-buffer area | `scripts/check_hold_buffers.tcl` | under 10% of cell area |
| TopMetal2 spacing of wide lines (TM2.bR) | `scripts/check_tm2_spacing.py` | 5 um over runs of 50 um |
| the kit's main deck and its extra rules (`sg13g2_maximal.drc`, which sign-off leaves out of a release of this size) on windows cut from the final GDS: every TopMetal2 plate wider than 30 um (the ten taps with their slits, rule Slt.c), the die's centre and south-west corner, and the middle of the first macro's pin edge, each with a 10 um margin that is not judged; markers inside the kit's macros are counted and not judged | `scripts/drc_windows.py` | no marker |
| the kit's antenna deck made stricter (a driver or diode counts only from the metal that joins it), on the final GDS with the macros' own metal and gates | `scripts/antenna_strict.sh` | no gate over a cumulative ratio of 220 (limit 200; up to 220 may stand) |
| spare pool, only where the flow adds spares (`RELEASE_1V3=1`): every spare input tied, every spare flop on an ungated leaf of its scan group and in one of its chains, the same number in every chain; in release 1.3 (`SPARE_JUDGE=1`) also unused spares of at least 1.0% of cell area, every logic cell within 200 um of a full module, and at least 32 two-input gates and 4 group-3 flops within 300 um of the counters | `scripts/check_spares.tcl` | structure, and those figures |
| floorplan targets (utilization, keep-outs, pin sides, macro orientation, layers) | `scripts/check_floorplan.tcl` | 52% within 3 points, and with `RELEASE_1V3=1` at most 54.7% at placement |

`make signoff` also runs `scripts/check_shift_spacing.py` on sign-off's report. It fails if the four
shift groups' mean clock arrivals lie more than 50 ps apart at the slow or the fast corner. It runs
`scripts/check_clock_spread.py` on the path tables of `make clock-breakdown`, which fails if the
`core_clk` registers' arrivals spread over more than 1.0 ns at slow.

No SDC of this design limits clock slew (`set_max_transition -clock_path`), so there is no own
check of clock-tree slew. Sign-off's clocks check holds every clock pin to 150 ps at the typical
corner, and its electrical check holds every pin to Liberty.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command, which judges every
result and is not part of this repository), OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys (with `read_slang`), Verilator 5, Icarus Verilog (unit benches and the gate-level own checks),
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`). `.ci/run` installs the Debian and Python packages that are missing and
fails if a tool is not found.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ldpc_base_pkg.sv` is generated by `model/base_matrix.py` |
| `model/` | reference model, base matrix search and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tb/` | self-checking testbench; `tb/unit/` unit benches; `tb/gate/` gate-level benches of the own checks |
| `constraints/` | SDC for the modes func, shift, capture and bist, `flow.sdc` for the flow, and `chimaera_ecc_pins.def` with release 1.1's die, rows, macros and pins |
| `flow/` | ORFS configuration and hooks (floorplan, pins, power grid, scan, clock tree, routing, timing and functional ECO) |
| `signoff/` | sign-off configuration (`chimaera_ecc.toml`), the equivalence run against release 1.1's RTL (`chimaera_ecc_1v1_equiv.toml`, run by `make equiv-1v1`) and the pending list; `chimaera_ecc.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, integration notes, physical design and design review |
| `runs/` | run table, run records, layout picture, sign-off figures and the hand-over excerpts (`runs/handover/`) |
| `scripts/` | CI checks, the placed-design checks, the own checks and the sign-off script |
