# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

**Status: not signed off.** The last layout, run r17eco (run r17 with one timing ECO on its routed
database), has been judged by a complete `signoff run --record` in all four modes at the slow,
typical and fast corners (commit d46a9f6, 1,304 s at 8 jobs). The verdict is SIGNOFF OPEN with 26
checks passed, and every miss is listed with its figure and cause in `signoff/pending`. DRC, LVS,
antennas, routing, the grid, IR, power, function, equivalence and crossings pass, and so do all six
own checks. Open are setup and hold (func setup -0.336 ns on 57 endpoints, shift and capture
larger), 23 slew and 30 load misses on SRAM pins, the clock pin slew limit at the typical corner on
46 pins, and port skew. `make signoff` has not yet been run end to end from a clean checkout, so no
figure here comes from one uninterrupted run (see "Open items").

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`, sign-off figures
in `runs/signoff.csv`). Run r17eco is the layout of commit 34cb960's flow with one ECO round; the
flow changes of commit e224098 (merge gate buffers, register port target) have not run yet.

| target | required | measured | source |
|---|---|---|---|
| Throughput, cycles a codeword scaled to 128 lanes | at most 300 | 291.5 (583 at LANES = 64) | bench workload run |
| Bench runs on the RTL | all pass | 12 of 12 pass | `signoff --only lock,design,bench` |
| Bench runs on the synthesized and final netlists, memory BIST included | all pass | all pass | sign-off gatesim, run r17eco |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% | sign-off mutants, run r17eco |
| Coverage, lines / branches | 90% / 90% | 97.9% / 97.1% | sign-off coverage, run r17eco |
| Logic cells (limit 1.5 x 62,000) | at most 93,000 | 51,061 (107,434 cells with buffers and ties) | sign-off size, run r17eco |
| Setup, func, slow corner | WNS >= 0 | -0.336 ns, 57 endpoints | sign-off slack, run r17eco |
| Hold, func | WNS >= 0 | +0.051 ns at slow, -0.005 ns at fast (1 endpoint) | sign-off slack, run r17eco |
| Setup and hold in shift, capture and bist | met | shift -2.478 / -0.417 ns, capture -1.453 / -0.129 ns, bist as func | sign-off slack, run r17eco |
| Slew, load, fanout | Liberty's limits | 23 slew and 30 load misses at slow, all on SRAM pins; fanout met | sign-off electrical, run r17eco |
| Clock pin slew at typical | 150 ps | 1,536.9 ps on 46 of 7,478 pins | sign-off clocks, run r17eco |
| Port skew | 0.5 ns func, 0.6 ns shift | 0.503 ns func, 0.826 ns at shift_clk3 | sign-off clocks, run r17eco |
| Global-route overflow | 0 | 0 | run r17 |
| DRC / LVS / antennas | clean | clean / clean / clean | sign-off, run r17eco |
| Utilization of the area free of macros and halos | 52% | 54.4% after placement (1,000,050 of 1,839,930 um2) | `scripts/check_floorplan.tcl`, run r17 |
| Die area / core aspect ratio | 3,590,000 to 3,600,000 um2 / at most 1.6 | 3,597,520 um2 / 1.56 (core 2342.40 x 1500.66 um) | sign-off goals, run r17eco |
| Hold buffers | under 10% of cell area | 2.46% (1,730 buffers) | `scripts/check_hold_buffers.tcl`, run r17eco |
| Static IR drop, 1.25 x functional peak | at most 2% a rail | VDD 14.90 mV, VSS 14.90 mV | `scripts/check_ir.tcl`, run r17eco |
| Static IR drop, 1.25 x shift power | at most 2% a rail | VDD 4.20 mV, VSS 5.19 mV | `scripts/check_ir.tcl`, run r17eco |
| Static IR drop at the workload's power | 1.6% | 0.33% (3.98 mV at 118.3 mW) | sign-off ir, run r17eco |
| Scan chains | 16, within one flop | 16 of 466 to 467 flops, every chain flushes | `scripts/check_scan_chains.tcl`, `scripts/run_scan_shift.sh`, run r17eco |
| Control outputs after reset | never unknown | none unknown | `scripts/run_four_state.sh`, run r17eco |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation | `scripts/check_tm2_spacing.py`, run r17eco |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | CI |

## Open items

Every miss of the last sign-off run stands in `signoff/pending` with its figure and cause. In short:

- Setup and hold are not met. One ECO round on r17's routed layout took func setup from -2.887 to
  -0.336 ns, and a second round stopped in `repair_design` (RSZ-0074, no tree from the global
  routes for one net). Shift-mode setup counts the D pins of scan flops between shift groups, which
  capture nothing while `scan_en` is high; no constraint says so yet.
- The register port's branch of `shift_clk3` (design review DR-11) is still about 0.8 ns early in
  shift mode: shift hold -0.417 ns, output hold on `reg_rdata` -0.313 ns, port skew 0.826 ns. The
  group balance now delays that branch, which took the offset from about 3 ns (r16) to 0.8 ns. The
  rest comes before the clock muxes, where group 3's merge gate (an `sg13g2_or2_1`) drives 219 fF in
  1.04 ns. The flow now buffers every merge gate and sizes the branch against group 3's port
  registers (commit e224098), but no run has used it.
- Clock pin slew at the typical corner is 1,536.9 ps on 46 pins of r17eco, on tree nets that mix
  sinks and leaf buffers about 1 mm from their driver, which the first form of the clock net split
  (run r17) skipped. Its later form split 195 nets in run r18, whose routed layout meets the limit
  (77.5 ps at typical, sign-off's clocks check on r18 without an ECO), but there the added level put
  some port registers later: port skew 0.812 ns in func and 0.866 ns in capture. r18 has had no ECO
  and no full sign-off run.
- 23 slew and 30 load misses remain, all at SRAM pins (shared enables of a macro pair and DOUT
  loads over 64 fF).
- `make signoff` (flow, checks, ECO, sign-off with `--record`, own checks) has not been run end to
  end from a clean checkout. Run r17eco was built in stages with the committed settings at 8 threads:
  synthesis, floorplan, placement and tree of r17 (commit 62d71fb), its global route and detailed
  route after the reserves of commit f8c7d0c, and the ECO of commit 34cb960.
- The macros' LEF carries antenna data on every pin (gate area on all 308 inputs, diffusion area on
  all 64 outputs), so the router's antenna repair and sign-off's antenna check cover the macro pins.
  The stricter copy of the kit's antenna deck (diodes not counted) was run once on r17eco's GDS
  (klayout, 24 minutes): 64 Ant.b markers at 7 gates, the largest per-layer ratio 196.5. They are
  not judged further and not in sign-off.
- One mutant survives with no test and no proof (Chien unit 1's pin column bit while it waits); two
  others have a written reason in the document "Chimaera-ECC interface", section "Mutants".
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.
- Release 1.0 is not marked, because the design is not signed off.

## Hand-off views

`make handoff` builds the views for chip integration from a flow variant's final database into
`build/handoff/` (none of them is committed): the GDS as signed off, an abstract LEF with the ten
TopMetal2 taps as supply pins, Liberty models of func mode and SPEF at the slow, typical and fast
corners, the netlist with and without supply pins, and each mode's SDC at each corner, listed with
their sources and checksums in `MANIFEST.txt`. The kit gives one extraction rule set, so the slow
and fast SPEF are the nominal extraction with the capacitance scaled by 1.12 and 0.88, as sign-off
scales it. On run r16 the models' slacks equal sign-off's in every mode and corner. On run r17eco,
`make handoff FLOW_RESULTS=build/flow/results/ihp-sg13g2/chimaera_ecc/r17eco` built all 22 views in
454 s. How to integrate the block is in `doc/integration.rst`, and the hand-over excerpts of the
timing and IR reports of run r17eco are in `runs/handover/`.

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
| scan chains: 16 chains, each in its group, within one flop of each other, ending on a flop with reset | `scripts/check_scan_chains.tcl` | structure |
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
