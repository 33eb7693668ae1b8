# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

**Status.** Both releases are signed off by one `make signoff` from a clean checkout: run r25, a
fresh clone of db66d0f with `build/` empty, took 6 h 2 min at 8 threads. Release 1.0 gave SIGNOFF PASS
with 29 checks passed (lock included), all six own checks passed, and `signoff run --release` gave
SIGNOFF PASS with 30 passed. Release 1.1 adds the clearing of the two statistics counters by a
register write, made by a functional ECO on release 1.0's routed layout. It gave SIGNOFF PASS with
30 checks passed (frozen and goals included), all six own checks passed on its layout, and
`signoff run --release` gave SIGNOFF PASS with 31 passed. Both layouts equal r23's and r24's record
for record, but for the GDS dates, and `make handoff` built release 1.1's 22 views in r24.

## Releases

| release | commit | layout | run | verdict |
|---|---|---|---|---|
| 1.0 | cff2cf2 | run r23, `make signoff` in a clean clone at 0cf0d76; the commits up to cff2cf2 change no flow stage, and r25's `make signoff` at db66d0f rebuilt the same layout | r23, signed off again in r24 and r25 | SIGNOFF PASS (r25: 29 passed, lock included), own checks 6 of 6, `--release` SIGNOFF PASS (30 passed) |
| 1.1 | 73af1b3 (the ECO flow of 90a4ab2, with the frozen exception that its sign-off ran with) | functional ECO of run r24 on r23's final database, at 90a4ab2, made again by r25's `make signoff` | r24, r25 | SIGNOFF PASS (r25: 30 passed, frozen and goals included), own checks 6 of 6, `--release` SIGNOFF PASS (31 passed, record included) |

Release 1.0's layout is r23's. Its commit is named by hash; the repository carries no tag. Release 1.1
changes only the function of CODEWORDS and FAILURES (the interface specification, section
"Registers"): a write of any value clears the counter, and a status word sent in the same cycle is
counted after the clear. Release 1.0's RTL, bench, constraints and flow scripts stay as they are, so
`make signoff` rebuilds release 1.0 first, and the change is a patch in `eco/` applied to a copy of
the tree (physical design, section "Functional ECO of release 1.1").

### Functional ECO, bounds against results

The bounds were derived from the patched netlist's cones before the run (physical design, section
"Functional ECO of release 1.1") and stand as goals in `signoff/chimaera_ecc_clear.toml`. Figures
are sign-off's frozen check on run r24 against r23's final database.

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

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`, sign-off figures
in `runs/signoff.csv`). Release 1.1's figures come from run r24; release 1.0's from r23 and from its
second sign-off in r24, which gave the same figures.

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
| Static IR drop, 1.25 x functional peak | at most 2% a rail | VDD 18.74 mV, VSS 15.30 mV | VDD 18.74, VSS 15.02 mV | `scripts/check_ir.tcl` |
| Static IR drop, 1.25 x shift power | at most 2% a rail | VDD 4.11 mV, VSS 5.22 mV | VDD 4.11, VSS 5.21 mV | `scripts/check_ir.tcl` |
| Static IR drop at the workload's power | 1.6% | 0.34% (4.12 mV at 127.0 mW) | 0.34% at 126.9 mW | sign-off ir |
| Scan chains | 16, within one flop | 16 chains, 7,470 flops, every chain flushes | the same | `scripts/check_scan_chains.tcl`, `scripts/run_scan_shift.sh` |
| Control outputs after reset | never unknown | none unknown | none unknown | `scripts/run_four_state.sh` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation | no violation | `scripts/check_tm2_spacing.py` |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | the same | CI |

## Open items and weaknesses

Nothing stands in `signoff/pending`. These points are not covered by sign-off or are thin:

- One `make signoff` of both releases took 6 h 2 min in r25 (physical design, section "Run time"),
  over the goal of about 5 hours. Release 1.0's side of `scripts/signoff_releases.sh` ran at
  4 threads beside release 1.1's at 8, and each stage there took 14 to 37% longer than in r24.
  Each release's `--release` run repeats every check of the sign-off before it; running the two
  side by side would take about 50 minutes off, but was not tried.
- Margins are thin: release 1.1's capture setup is +0.043 ns (release 1.0: +0.076 ns), its shift hold
  +0.020 ns at fast (from `u_reg_if.request_wdata[4]` into `u_reg_file.iteration_limit[4]` in r23),
  and its capture port skew 0.491 ns against 0.5 ns.
- The placement estimate saw the ECO's long nets at a third or less of their extracted load (0.46 pF
  extracted where it saw no miss), so a repair round on the extracted parasitics follows the edit.
  The bounds of the ECO leave room for that round, but a larger change would need more rounds.
- The flow to GDS and the timing ECO took 2 h 5 min and 83 min in r25, as in r23 (1 h 55 min and
  79 min), against 2 h 26 min for the whole of r22's `make signoff`. The step from r22 to r23 is
  therefore the committed flow, not a slow machine in r23, but its cause was not looked into.
- The shift-mode setup checks into the scan flops' D pins and the data clock gates' GATE pins are
  removed by a false path from the shift clocks. The proof is structural: `scripts/check_scan_chains.tcl`
  walks every such scan enable back to `scan_en` and fails otherwise. Sign-off does not prove it.
- The macros' LEF carries antenna data on every pin, so the router's antenna repair and sign-off's
  antenna check cover the macro pins. The stricter copy of the kit's antenna deck (diodes not
  counted) ran on r17eco's GDS (64 Ant.b markers at 7 gates, the largest per-layer ratio 196.5), on
  r21's (46 markers at 10 gates, 168.9), on r22's (44 markers at 10 gates, 168.9) and on r23's (52
  markers on 12 gate shapes at six places, 168.9, in 17 minutes). On release 1.1's GDS of r24 it gave
  the same 52 markers on the same 12 gate shapes, largest ratio 168.9 (23 minutes at 4 threads), so the
  functional ECO added none. Every ratio is under 200, but the markers are not traced further.
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.
- `signoff` compares the lock only from a checkout beside the specification's folder, so in the
  clean clones of r19 to r23 its lock check was not applicable. r25's clone stood there, and its
  lock check passed for both releases.

## Hand-off views

`make handoff` builds the views for chip integration from release 1.1's final database, the
functional ECO's (`HANDOFF_RELEASE=1.0` takes release 1.0's, and `HANDOFF_RESULTS` names any other
results folder), into `build/handoff/`, and none of them is committed: the GDS as signed off, an abstract LEF with the ten TopMetal2 taps as supply pins, Liberty
models of func mode and SPEF at the slow, typical and fast corners, the netlist with and without
supply pins, and each mode's SDC at each corner, listed with their sources and checksums in
`MANIFEST.txt`. Each corner's model is written by an OpenROAD process of its own. The kit gives one
extraction rule set, so the slow and fast SPEF are the nominal extraction with the capacitance scaled
by 1.12 and 0.88, as sign-off scales it. On run r24, `make handoff` built release 1.1's 22 views in
295 s (HANDOFF PASS), with the model timing runs reading sign-off's figures from release 1.1's
report; on run r23, release 1.0's built in 205 s. How to integrate the block is in
`doc/integration.rst`, with run r24's figures (collected by `SIGNOFF_NAME=chimaera_ecc_clear
scripts/integration_figures.sh build clear`), and the hand-over excerpts of the timing and IR
reports of run r24 are in `runs/handover/`.

## RTL freeze

The RTL is frozen at commit 83ebc29, which balanced the scan groups. Every later change to `rtl/`
needs a reason from a report, a review or a failing test, given in its commit. The outline is fixed
with it: core 2342.40 x 1500.66 um, 54.4% utilization of the area free of macros and halos when
placed (run r14).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test, checks that the generated base matrix package and vectors match their
generator, runs `signoff` on the lock, design, bench, mutants and coverage, runs the flow through
placement with the project's checks of the placed design (constraints in every mode, placement,
supply connections, floorplan targets and scan chains), and runs `signoff --early` on the placed
database. Beside release 1.0's function checks it applies release 1.1's patches to a copy of the tree
and runs `signoff` on that copy's lock, design and bench, so that the patches keep applying. It ends
with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks on the RTL |
| `make mutants`, `make coverage` | mutation and coverage checks of the bench |
| `make units` | unit benches of the array, BCH and infrastructure units |
| `make selftest`, `make vectors` | reference model self-test, and regeneration of `tests/cases/` |
| `make place`, `make cts` | flow through placement, and through the clock tree with its repair |
| `make flow-final` | flow to the GDS, the final netlist and its parasitics |
| `make flow-eco` | timing ECO on the routed database, in the flow variant `eco` (release 1.0) |
| `make clear-tree`, `make clear-synth` | copy of the tree with release 1.1's patches from `eco/` in `build/clear/tree`, and its synthesis |
| `make clear-bench` | sign-off lock, design and bench checks of release 1.1's patched copy |
| `make flow-clear` | functional ECO of release 1.1 on release 1.0's final database, in the flow variant `clear` |
| `make handoff` | hand-off views of release 1.1 (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC) into `build/handoff/`; `HANDOFF_RELEASE=1.0` for release 1.0 |
| `make early` | `signoff --early` on the placed database |
| `make own-checks` | the project's own checks of the final layout (below) |
| `make signoff` | release 1.0's flow from a clean checkout with the placed-design checks and the timing ECO, then release 1.0 signed off beside release 1.1's functional ECO, then release 1.1 signed off: for each release `signoff run --record`, the own checks and `signoff run --release` (`scripts/signoff_releases.sh`, logs in `build/signoff_logs/`) |

The flow runs with 8 threads (`NUM_CORES`), and its results repeat exactly only at the same count.
`build/` holds every result and is never committed; link it to a scratch disk if you like. Give a
sign-off run on another flow variant `-D flow_variant=NAME`.

## Own checks

The sign-off command judges function, timing, layout and the kit's decks. These checks cover what it
does not measure, and each has been seen to fail on a bad input:

| check | script | bar |
|---|---|---|
| scan chains: 16 chains, each in its group, within one flop of each other, ending on a flop with reset; every scan flop's and data clock gate's scan enable driven from `scan_en` through buffers only (the proof of the shift-mode exception) | `scripts/check_scan_chains.tcl` | structure |
| scan shift through every chain, with one shift clock edge a cycle at every chain flop and none at a `scan_en` change | `scripts/run_scan_shift.sh` (Icarus) | all chains flush |
| four-state reset: no control output unknown after reset | `scripts/run_four_state.sh` (Icarus) | none unknown |
| static IR drop at 1.25 x functional peak and 1.25 x shift power, fed at the ten taps, with the tap currents checked against the power | `scripts/check_ir.tcl` | 2% (24 mV) a rail |
| hold-buffer area | `scripts/check_hold_buffers.tcl` | under 10% of cell area |
| TopMetal2 spacing of wide lines (TM2.bR) | `scripts/check_tm2_spacing.py` | 5 um over runs of 50 um |
| floorplan targets (utilization, keep-outs, pin sides, macro orientation, layers) | `scripts/check_floorplan.tcl` | 52% within 3 points |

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
| `constraints/` | SDC for the modes func, shift, capture and bist, and `flow.sdc` for the flow |
| `flow/` | ORFS configuration and hooks (floorplan, pins, power grid, scan, clock tree, routing, ECO) |
| `signoff/` | sign-off configurations of release 1.0 (`chimaera_ecc.toml`) and release 1.1 (`chimaera_ecc_clear.toml`) and the pending list; `chimaera_ecc.limits.toml` holds the specification's limits |
| `eco/` | release 1.1's changes to the RTL and the bench, as patches that `make clear-tree` applies to a copy |
| `doc/` | specification, interface, integration notes, physical design and design review |
| `runs/` | run table, run records, layout picture, sign-off figures and the hand-over excerpts (`runs/handover/`) |
| `scripts/` | CI checks, the placed-design checks and the own checks |
