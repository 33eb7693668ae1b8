# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

**Status: not signed off.** Run r22 is `make signoff` from start to end in a clean clone with an
empty build folder, at commit fe58722 (2 h 26 min at 8 threads), and is the last layout. Its own
sign-off ended FAIL only because four rows of `signoff/pending` had nothing left failing under them.
With those rows removed (commit 079f697, which changes nothing else), `signoff run --record` on the
same layout gives SIGNOFF OPEN with 27 checks passed and one open: setup (func -0.157 ns on 11
endpoints, capture -0.171 ns on 48). Hold in every mode and corner, port skew, clock pin slew, slew,
load and fanout, DRC, LVS, antennas, routing, the grid, IR, power, function (bench, gate-level
simulation with memory BIST, mutants, coverage), equivalence and crossings pass, and so do all six
own checks.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`, sign-off figures
in `runs/signoff.csv`). Run r22 is `make signoff` at commit fe58722 in a clean clone; its sign-off
figures come from the second sign-off run on its layout (see Status).

| target | required | measured | source |
|---|---|---|---|
| Throughput, cycles a codeword scaled to 128 lanes | at most 300 | 291.5 (583 at LANES = 64) | bench workload run |
| Bench runs on the RTL | all pass | 12 of 12 pass | `signoff --only lock,design,bench` |
| Bench runs on the synthesized and final netlists, memory BIST included | all pass | all pass | sign-off gatesim, run r22 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% | sign-off mutants, run r22 |
| Coverage, lines / branches | 90% / 90% | 97.9% / 97.1% | sign-off coverage, run r22 |
| Logic cells (limit 1.5 x 62,000) | at most 93,000 | 51,061 (107,434 cells with buffers and ties) | sign-off size, run r22 |
| Setup, func, slow corner | WNS >= 0 | -0.157 ns, 11 endpoints (from `u_bf_array.lane_group[2].hd_q[7]`) | sign-off slack, run r22 |
| Hold, func | WNS >= 0 | +0.149 ns at slow, +0.006 ns at fast | sign-off slack, run r22 |
| Setup and hold in shift, capture and bist | met | shift met / met (+0.014 ns at slow), capture -0.171 / +0.049 ns, bist as func | sign-off slack, run r22 |
| Slew, load, fanout | Liberty's limits | met | sign-off electrical, run r22 |
| Clock pin slew at typical | 150 ps | 78.1 ps | sign-off clocks, run r22 |
| Port skew | 0.5 ns func and capture, 0.6 ns shift | 0.430 ns func, 0.491 ns capture, shift met | sign-off clocks, run r22 |
| Global-route overflow | 0 | 0 | run r22 |
| DRC / LVS / antennas | clean | clean / clean / clean | sign-off, run r22 |
| Utilization of the area free of macros and halos | 52% | 54.4% after placement (1,000,050 of 1,839,930 um2) | `scripts/check_floorplan.tcl`, run r22 |
| Die area / core aspect ratio | 3,590,000 to 3,600,000 um2 / at most 1.6 | 3,597,520 um2 / 1.56 (core 2342.40 x 1500.66 um) | sign-off goals, run r22 |
| Hold buffers | under 10% of cell area | 3.42% (2,464 buffers) | `scripts/check_hold_buffers.tcl`, run r22 |
| Static IR drop, 1.25 x functional peak | at most 2% a rail | VDD 18.90 mV, VSS 15.02 mV | `scripts/check_ir.tcl`, run r22 |
| Static IR drop, 1.25 x shift power | at most 2% a rail | VDD 4.15 mV, VSS 5.21 mV | `scripts/check_ir.tcl`, run r22 |
| Static IR drop at the workload's power | 1.6% | 0.34% (4.12 mV at 127.0 mW) | sign-off ir, run r22 |
| Scan chains | 16, within one flop | 16 of 466 to 467 flops, every chain flushes | `scripts/check_scan_chains.tcl`, `scripts/run_scan_shift.sh`, run r22 |
| Control outputs after reset | never unknown | none unknown | `scripts/run_four_state.sh`, run r22 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation | `scripts/check_tm2_spacing.py`, run r22 |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | CI |

## Open items

Every miss of the last sign-off run (r22) stands in `signoff/pending` with its figure and cause. In
short:

- Setup misses by 0.157 ns in func mode on 11 endpoints and by 0.171 ns in capture mode on 48. The
  worst func path runs from `u_bf_array.lane_group[2].hd_q[7]` through a hold buffer of the ECO and
  two `sg13g2_buf_1` fanout buffers driving 155 fF and 224 fF into `u_bch_syndrome.partial`; the
  worst capture path ends on B_DIN[7] of `u_hd_pair1.u_hd0_ram`. The ECO repairs on its estimate of
  the nets it changes, which gave +0.035 ns after its hold repair, and never times capture mode. A
  last sizing pass after the hold repair, tried on r21's routed database (run r22eco5, not
  committed), gave func -0.088 ns and capture -0.138 ns, with hold at fast -0.001 ns on one SRAM
  input. The record is `runs/r06_eco_r22.rst`.
- Margins are thin where r22 meets its limits: shift hold 0.014 ns at slow on the path from
  `u_reg_file.ack_toggle` into the register port (design review DR-11), func hold 0.006 ns at fast on
  an SRAM data input, and capture port skew 0.491 ns against 0.5 ns.
- The shift-mode setup checks into the scan flops' D pins and the data clock gates' GATE pins are
  removed by a false path from the shift clocks. The proof is structural: `scripts/check_scan_chains.tcl`
  walks every such scan enable back to `scan_en` and fails otherwise. Sign-off does not prove it.
- The macros' LEF carries antenna data on every pin, so the router's antenna repair and sign-off's
  antenna check cover the macro pins. The stricter copy of the kit's antenna deck (diodes not
  counted) ran on r17eco's GDS (64 Ant.b markers at 7 gates, the largest per-layer ratio 196.5), on
  r21's (46 markers at 10 gates, 168.9) and on r22's (44 markers at 10 gates, 168.9). Every ratio is
  under 200, but its markers are not traced further.
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.
- `signoff` compares the lock only from the working copy beside the specification's folder, so in the
  clean clones of r19 to r22 its lock check was not applicable; it passes in the working copy
  (`signoff --only lock`).
- Release 1.0 is not marked, because the design is not signed off.

## Hand-off views

`make handoff` builds the views for chip integration from a flow variant's final database into
`build/handoff/` (none of them is committed): the GDS as signed off, an abstract LEF with the ten
TopMetal2 taps as supply pins, Liberty models of func mode and SPEF at the slow, typical and fast
corners, the netlist with and without supply pins, and each mode's SDC at each corner, listed with
their sources and checksums in `MANIFEST.txt`. The kit gives one extraction rule set, so the slow
and fast SPEF are the nominal extraction with the capacitance scaled by 1.12 and 0.88, as sign-off
scales it. On run r16 the models' slacks equal sign-off's in every mode and corner. On runs r20, r21
and r22, `make handoff` on the clean clones' ECO results built all 22 views in 132 s, 140 s and
192 s (HANDOFF PASS); the models' slacks were not compared with sign-off's on these runs. How to
integrate the block is in `doc/integration.rst`, with run r22's figures (collected by
`scripts/integration_figures.sh`), and the hand-over excerpts of the timing and IR reports of run
r22 are in `runs/handover/`.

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
