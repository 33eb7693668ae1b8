# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

**Status: not signed off.** The full flow has run to a routed GDS, and a complete `signoff run`
has judged it in all four modes at the slow, typical and fast corners (run r16). It is not clean:
setup and hold, electrical limits, clock slew and port skew, 322 DRC markers at the east edge of the
power grid and one antenna net are open, each listed with its figure and cause in
`signoff/pending`. Function, equivalence, LVS, routing, the grid, power and static IR in sign-off
pass, and so do the own checks, except the IR drop at 1.25 times the functional peak.

## Targets and results

Figures name the run that made them (records in `runs/`, table in `runs/runs.csv`).

| target | required | measured | source |
|---|---|---|---|
| Throughput, cycles a codeword scaled to 128 lanes | at most 300 | 291.5 (583 at LANES = 64) | bench workload run |
| Bench runs on the RTL | all pass | 11 of 11 pass | `signoff --only lock,design,bench` |
| Bench runs on the synthesized and final netlists, memory BIST included | all pass | all pass from three random starts and all ones | sign-off gatesim, run r16 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 90% | `signoff --only mutants` |
| Coverage, lines / branches | 90% / 90% | 97.3% / 96.3% | `signoff --only coverage` |
| Logic cells (limit 1.5 x 62,000) | at most 93,000 | 51,061 (107,434 cells with buffers and ties) | sign-off size, run r16 |
| Setup, func, slow corner | WNS >= 0 | -3.567 ns, 1,245 endpoints | sign-off slack, run r16 |
| Hold, func | WNS >= 0 | -1.185 ns at slow, -0.822 ns at fast | sign-off slack, run r16 |
| Setup and hold in shift, capture and bist | met | shift -5.092 / -2.884 ns, capture -3.859 / -1.185 ns, bist as func | sign-off slack, run r16 |
| Slew, load, fanout | Liberty's limits | 418 slew and 215 load misses, one clock buffer at fanout 32 | sign-off electrical, run r16 |
| Global-route overflow | 0 | 0 | run r16 |
| DRC / LVS / antennas | clean | 322 markers (TopVia1 and Metal5 at the grid's east edge) / clean / 1 net | sign-off, run r16 |
| Utilization of the area free of macros and halos | 52% | 54.4% placed (run r14), 60.7% routed with the tree, hold buffers and diodes (run r16) | `scripts/check_floorplan.tcl` |
| Aspect ratio | at most 1.6 | 1.56 (core 2342.40 x 1500.66 um) | `doc/physical.rst` |
| Hold buffers | under 10% of cell area | 0.78% (531 buffers) | `scripts/check_hold_buffers.tcl`, run r16 |
| Static IR drop, 1.25 x functional peak | at most 2% a rail | VDD 35.04 mV (2.92%), VSS 19.60 mV (1.63%) at 734 mW | `scripts/check_ir.tcl`, run r16 |
| Static IR drop, 1.25 x shift power | at most 2% a rail | VDD 6.58 mV, VSS 5.36 mV at 155 mW | `scripts/check_ir.tcl`, run r16 |
| Static IR drop at the workload's power | 1.6% | 0.33% (3.98 mV at 121.4 mW) | sign-off ir, run r16 |
| Scan chains | 16, within one flop | 16 of 466 to 467 flops, every chain flushes | `scripts/check_scan_chains.tcl`, `scripts/run_scan_shift.sh`, run r16 |
| Scan group clock balance | equal insertion | means within 0.045 ns at slow | `flow/post_cts.tcl`, run r14 |
| Control outputs after reset | never unknown | none unknown | `scripts/run_four_state.sh`, run r16 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no violation | `scripts/check_tm2_spacing.py`, run r16 |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | CI |

## Open items

Every miss of the last full run stands in `signoff/pending` with its figure and cause. In short:

- Timing and electrical limits are not met on the routed layout. The global route's incremental
  reroute after its repairs did not converge with the present grid (runs r14 and r15), so run r16
  skipped those repairs, and slew, load, setup and hold are left to the repair on the routed layout
  (`flow/eco.tcl`, `make flow-eco`). On r16's database that stage repaired every slew and load
  miss, took setup from -2.773 to -0.864 ns and hold to +0.021 ns (the kit's extraction for both
  corners), but its detailed route stopped twice on slanted wires at the macro pins that the
  routed database gives it (DRT-1010, 41 and 31 nets), so no layout with the ECO exists and
  `make signoff` runs without it.
- In shift mode the register port's flops sit on the `reg_clk` branch of `shift_clk3`, which is
  about 3 ns ahead of scan group 3's core branch: hold misses of up to 2.9 ns at the two steps of
  chain 12 and the synchronizers' first stages, and port skew of 3.1 ns. `flow/group_balance.tcl`
  balances the four core branches only.
- The grid's east edge: the added TopMetal1 pair ends 4 um short of the core edge, and its TopVia1
  arrays and a few Metal5 shapes break TV1.a, TV1.b and M5.b (322 markers). The same edge leaves VDD
  stacks about 50 um apart east of the east macro column, where the functional peak drops 35 mV.
- One antenna net (ratio 1,221 against 200) that the router's five rounds left.
- Twelve `scan_in` ports reach their first flop with no buffer, because the stitch connects the
  port directly.
- `make signoff` has not been run end to end in one go. Run r16 was built in stages with the
  committed settings at 8 threads: the floorplan of run r13, the placement and tree of run r14, and
  the route of r16.
- Macro pins have no antenna diodes of their own (their LEF carries no antenna data, so the checks
  cannot see them), and the kit's stricter antenna deck has not been run on the GDS.
- Mutants that survive (4 of 30 and 2 of 20, within the bars): the correction-slot priority in
  `decode_ctrl`, two faults in the Chien units' pin lookup while they wait, an inverted clock at one
  BCH syndrome clock gate, and in control logic the egress flush condition and the Chien `taken`
  term.
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.
- The architecture's departures since the design review (outline, pin channels, clock gate enable,
  correction slot, egress scan groups) have had no second review.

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
| `make flow-eco` | timing ECO on the routed database, in the flow variant `eco`; its router stops at present (see "Open items") |
| `make early` | `signoff --early` on the placed database |
| `make own-checks` | the project's own checks of the final layout (below) |
| `make signoff` | the whole flow from a clean checkout, the placed-design checks, the full `signoff run` and the own checks |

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
| static IR drop at 1.25 x functional peak and 1.25 x shift power, fed at the ten taps | `scripts/check_ir.tcl` | 2% (24 mV) a rail |
| hold-buffer area | `scripts/check_hold_buffers.tcl` | under 10% of cell area |
| TopMetal2 spacing of wide lines (TM2.bR) | `scripts/check_tm2_spacing.py` | 5 um over runs of 50 um |
| floorplan targets (utilization, keep-outs, pin sides, macro orientation, layers) | `scripts/check_floorplan.tcl` | 52% within 3 points |

No SDC of this design limits clock slew (`set_max_transition -clock_path`), so there is no own
check of clock-tree slew; sign-off's electrical check holds every pin, clock pins too, to Liberty.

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
| `doc/` | specification, interface, physical design and design review |
| `runs/` | run table, run records, layout picture and report excerpts |
| `scripts/` | CI checks, the placed-design checks and the own checks |
