# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

**Status: not signed off.** `make signoff` ran from start to end in clean clones with an empty build
folder, twice this round: run r20 at commit 05db6af (1 h 54 min at 8 threads) and run r21 at commit
4fa454e (2 h 19 min, next to other runs), the last layout. r21's verdict is SIGNOFF OPEN with 25
checks passed, and every miss is listed with its figure and cause in `signoff/pending`. DRC, LVS,
antennas, routing, the grid, IR, power, function (bench, gate-level simulation with memory BIST,
mutants, coverage), equivalence and crossings pass, and so do all six own checks. Open are small
timing misses (func setup -0.028 ns and hold -0.020 ns on 3 endpoints each, capture setup -0.153 ns,
shift hold -0.080 ns at the fast corner), port skew of one register (0.585 ns against 0.5 ns) and one
SRAM output load (74.8 fF against 64 fF).

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`, sign-off figures
in `runs/signoff.csv`). Run r21 is `make signoff` at commit 4fa454e in a clean clone.

| target | required | measured | source |
|---|---|---|---|
| Throughput, cycles a codeword scaled to 128 lanes | at most 300 | 291.5 (583 at LANES = 64) | bench workload run |
| Bench runs on the RTL | all pass | 12 of 12 pass | `signoff --only lock,design,bench` |
| Bench runs on the synthesized and final netlists, memory BIST included | all pass | all pass | sign-off gatesim, run r21 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% | sign-off mutants, run r21 |
| Coverage, lines / branches | 90% / 90% | 97.9% / 97.1% | sign-off coverage, run r21 |
| Logic cells (limit 1.5 x 62,000) | at most 93,000 | 51,061 (107,434 cells with buffers and ties) | sign-off size, run r21 |
| Setup, func, slow corner | WNS >= 0 | -0.028 ns, 3 endpoints (from `ch_valid`) | sign-off slack, run r21 |
| Hold, func | WNS >= 0 | +0.078 ns at slow, -0.020 ns at fast (3 endpoints) | sign-off slack, run r21 |
| Setup and hold in shift, capture and bist | met | shift met / -0.080 ns at fast, capture -0.153 / +0.038 ns, bist as func | sign-off slack, run r21 |
| Slew, load, fanout | Liberty's limits | 1 load miss (SRAM B_DOUT[14] of `u_egress.u_payload_ram0`, 74.8 fF against 64 fF) at slow; slew and fanout met | sign-off electrical, run r21 |
| Clock pin slew at typical | 150 ps | 76.0 ps | sign-off clocks, run r21 |
| Port skew | 0.5 ns func and capture, 0.6 ns shift | 0.585 ns func, 0.563 ns capture, shift met | sign-off clocks, run r21 |
| Global-route overflow | 0 | 0 | run r21 |
| DRC / LVS / antennas | clean | clean / clean / clean | sign-off, run r21 |
| Utilization of the area free of macros and halos | 52% | 54.4% after placement (1,000,050 of 1,839,930 um2) | `scripts/check_floorplan.tcl`, run r21 |
| Die area / core aspect ratio | 3,590,000 to 3,600,000 um2 / at most 1.6 | 3,597,520 um2 / 1.56 (core 2342.40 x 1500.66 um) | sign-off goals, run r21 |
| Hold buffers | under 10% of cell area | 3.12% (2,242 buffers) | `scripts/check_hold_buffers.tcl`, run r21 |
| Static IR drop, 1.25 x functional peak | at most 2% a rail | VDD 18.70 mV, VSS 15.00 mV | `scripts/check_ir.tcl`, run r21 |
| Static IR drop, 1.25 x shift power | at most 2% a rail | VDD 4.09 mV, VSS 5.20 mV | `scripts/check_ir.tcl`, run r21 |
| Static IR drop at the workload's power | 1.6% | 0.34% (4.10 mV at 126.8 mW) | sign-off ir, run r21 |
| Scan chains | 16, within one flop | 16 of 466 to 467 flops, every chain flushes | `scripts/check_scan_chains.tcl`, `scripts/run_scan_shift.sh`, run r21 |
| Control outputs after reset | never unknown | none unknown | `scripts/run_four_state.sh`, run r21 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation | `scripts/check_tm2_spacing.py`, run r21 |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | CI |

## Open items

Every miss of the last sign-off run (r21) stands in `signoff/pending` with its figure and cause. In
short:

- Capture setup misses by 0.153 ns on 35 endpoints (r20: -0.846 ns into the macros). In test mode the
  group clocks run through the clock gates, merge gates and merge buffers; commit 4fa454e delays each
  clock mux's functional input to that arrival, so registers and macros keep the same offset in both
  modes. The worst path left runs from `u_bf_array.lane_group[0].vote_enable` to
  `store_group[3].toggle_q[9]`; the other 34 were not read.
- Func setup misses by 0.028 ns on 3 endpoints (the worst from the input `ch_valid`), and func hold
  by 0.020 ns at the fast corner on 3 endpoints (the worst an SRAM data input). The ECO repairs to margins on its estimate of
  the nets it changes, and a second ECO round on an ECO's output stops in `repair_design` (RSZ-0074).
- Shift hold misses by 0.080 ns at the fast corner on the register port, and output hold on
  `reg_rdata` by 0.056 ns (design review DR-11); both are met at slow since the scan clock merge gates
  are buffered (r17eco: -0.417 ns at slow).
- Port skew: `u_bf_array.lane_group[1].hd_q[3]` is clocked 0.585 ns after the func mean (0.563 ns in
  capture). In run r18 the same register sat behind a clock split buffer at the end of a 0.35 pF wire.
  The ECO's port register moves skip nets with soft edges, and found no other net of its branch.
- One SRAM output load remains over its limit (74.8 fF against 64 fF). The ECO buffers SRAM pins
  within 10% of their limits on its estimate, and this one came out over once routed.
- The shift-mode setup checks into the scan flops' D pins and the data clock gates' GATE pins are
  removed by a false path from the shift clocks. The proof is structural: `scripts/check_scan_chains.tcl`
  walks every such scan enable back to `scan_en` and fails otherwise. Sign-off does not prove it.
- The macros' LEF carries antenna data on every pin, so the router's antenna repair and sign-off's
  antenna check cover the macro pins. The stricter copy of the kit's antenna deck (diodes not
  counted) was run once, on r17eco's GDS: 64 Ant.b markers at 7 gates, the largest per-layer ratio
  196.5. It has not run on r20 or r21, and its markers are not judged further.
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.
- `signoff` compares the lock only from the working copy beside the specification's folder, so in the
  clean clones of r19 to r21 its lock check was not applicable; it passes in the working copy
  (`signoff --only lock`, commit ee28159).
- Release 1.0 is not marked, because the design is not signed off.

## Hand-off views

`make handoff` builds the views for chip integration from a flow variant's final database into
`build/handoff/` (none of them is committed): the GDS as signed off, an abstract LEF with the ten
TopMetal2 taps as supply pins, Liberty models of func mode and SPEF at the slow, typical and fast
corners, the netlist with and without supply pins, and each mode's SDC at each corner, listed with
their sources and checksums in `MANIFEST.txt`. The kit gives one extraction rule set, so the slow
and fast SPEF are the nominal extraction with the capacitance scaled by 1.12 and 0.88, as sign-off
scales it. On run r16 the models' slacks equal sign-off's in every mode and corner. On runs r20 and r21,
`make handoff` on the clean clones' ECO results built all 22 views in 132 s and 140 s (HANDOFF PASS);
the models' slacks were not compared with sign-off's on these runs. How to integrate the block is in
`doc/integration.rst`, whose figures still come from run r17eco, and the hand-over excerpts of the
timing and IR reports of run r21 are in `runs/handover/`.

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
database. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks on the RTL |
| `make mutants`, `make coverage` | mutation and coverage checks of the bench |
| `make units` | unit benches of the array, BCH and infrastructure units |
| `make selftest`, `make vectors` | reference model self-test, and regeneration of `tests/cases/` |
| `make place`, `make cts` | flow through placement, and through the clock tree with its repair |
| `make flow-final` | flow to the GDS, the final netlist and its parasitics |
| `make flow-eco` | timing ECO on the routed database, in the flow variant `eco` |
| `make handoff` | hand-off views (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC) into `build/handoff/` |
| `make early` | `signoff --early` on the placed database |
| `make own-checks` | the project's own checks of the final layout (below) |
| `make signoff` | the whole flow from a clean checkout, the placed-design checks, the ECO, the full `signoff run --record` on the ECO's layout and the own checks |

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
| `signoff/` | sign-off configuration and pending list; `chimaera_ecc.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, integration notes, physical design and design review |
| `runs/` | run table, run records, layout picture, sign-off figures and the hand-over excerpts (`runs/handover/`) |
| `scripts/` | CI checks, the placed-design checks and the own checks |
