# Chimaera-ECC

Chimaera-ECC is the hard-decision decoder of an automotive eMMC controller. It takes one 9,216-bit
codeword at a time from the flash sequencer, corrects it with a 64-lane bit-flipping array for a
rate-8/9 quasi-cyclic LDPC code, helped by eight shortened BCH decoders (t = 4, GF(2^11)), and hands
the 7,840-bit corrected payload and one status word per codeword to the buffer manager. The block is
one flat level, `chimaera_ecc`, in IHP SG13G2 at 7.0 ns, with 14 two-port 256x32 SRAM macros, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout](runs/layout.png)

**Status: not signed off.** The RTL, reference model, testbench, constraints and the flow through
placement and global route are in place. Clock tree, detailed routing, GDS and the full sign-off run
have not been run yet (see "Open items").

## Targets and results

Figures name the run that made them (records in `runs/`). Timing before the clock tree uses
placement or global-route parasitics and ideal clocks, so it is an estimate until sign-off extracts the
routed layout.

| target | required | measured | source |
|---|---|---|---|
| Throughput, cycles a codeword scaled to 128 lanes | at most 300 | 291.5 (583 at LANES = 64) | bench workload run, commit e91c280 |
| Bench runs on the RTL | all pass | 11 of 11 pass | `signoff --only lock,design,bench`, e91c280 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 90% | `signoff --only mutants`, e91c280 |
| Coverage, lines / branches | 90% / 90% | 97.3% / 96.2% | `signoff --only coverage`, a3341fb |
| Logic cells (limit 1.5 x 62,000) | at most 93,000 | 48,099 in the trial synthesis at LANES = 64 (54,324 at 128) | run trial (`runs/r00_trial_synthesis.rst`) |
| Setup, func, slow corner | WNS >= 0 | placed 0.00 ns (worst slack +0.22), +0.070 ns at global route (run r10, e91c280); -0.025 ns after the first clock tree on an earlier netlist (run r9) | r10, r9 |
| Hold, func | WNS >= 0 | -0.683 ns with ideal clocks at the macro inputs (r10); +0.011 ns after the first clock tree with the macro clock advance (r9, placement parasitics) | r10, r9 |
| Setup and hold in shift, capture and bist, both corners | met | not run | |
| Global-route overflow | 0 | 0 | run r10 |
| Utilization of the area free of macros and halos | 52% | 53.7% (the outline was sized on an earlier netlist) | run r10 |
| Aspect ratio | at most 1.6 | 1.56 (core 2342.40 x 1500.66 um) | `doc/physical.rst` |
| Hold buffers | under 10% of cell area | 0.82% (539 buffers, first clock tree) | run r9 |
| Static IR drop, 1.25 x functional peak and 1.25 x shift power | at most 2% a rail | not measured; the hand estimate in `doc/physical.rst` is about 9 mV (0.75%) | |
| Memory BIST on the final netlist | passes | passes on the RTL only (mbist run) | |
| DRC, LVS, antennas | clean | not run (no detailed route yet) | |
| `signoff --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | CI run of 8234e5f |

## Open items

- The clock tree, detailed routing, antenna repair, fill, GDS and the full `signoff run` in all four
  modes at both corners have not been run. Until they have, no timing, power, IR drop, DRC or LVS
  figure is signed off.
- The first clock tree ran only on run r9's earlier netlist, not on the final RTL (run r10).
- The project's own checks for IR drop, hold-buffer area, TopMetal2 spacing, clock-tree slew, the
  four-state reset simulation and the scan shift simulation through every chain are not written yet.
  Scan chains are not stitched.
- The outline departs from the plan's 2.15 x 1.4 mm: at the measured cell area and 52% utilization
  the plan's height would need an aspect ratio near 1.8, so the core is 2342.40 x 1500.66 um, and the
  pin channels are 120, 110 and 110 um wide instead of about 90 um (`doc/physical.rst`).
- Mutants that survive (4 of 30 and 2 of 20, within the bars): the correction-slot priority in
  `decode_ctrl` (it changes only when a correction lands, not what is corrected), two faults in the
  Chien units' pin lookup while they wait (a stale lane group, a lookup column bit), an inverted
  clock at one BCH syndrome clock gate, and in control logic the egress flush condition and the
  Chien `taken` term. Better tests for them are still to be written.
- The testbench cannot see pin flags or squashed steps inside the design, so the design review's
  DR-5 and DR-6 rows rest on the bench's port results and the array unit bench.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test, checks that the generated base matrix package and vectors match their
generator, runs `signoff` on the lock, design, bench and mutants, runs the flow through placement with
the project's checks of the placed design, and runs `signoff --early` on the placed database. It ends
with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks on the RTL |
| `make mutants`, `make coverage` | mutation and coverage checks of the bench |
| `make units` | unit benches of the array, BCH and infrastructure units |
| `make selftest`, `make vectors` | reference model self-test, and regeneration of `tests/cases/` |
| `make place`, `make grt` | flow through placement, and global route with repair |
| `make early` | `signoff --early` on the placed database |
| `make cts` | flow through the clock tree with the macro clock advance and timing repair |
| `make signoff` | full flow and sign-off; it stops after the clock tree and fails, because routing and GDS are not scripted yet |

`build/` holds every result and is never committed; link it to a scratch disk if you like.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command, which judges every
result and is not part of this repository), OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys (with `read_slang`), Verilator 5, Icarus Verilog (unit benches), KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `.ci/run` installs the Debian and Python packages
that are missing and fails if a tool is not found.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ldpc_base_pkg.sv` is generated by `model/base_matrix.py` |
| `model/` | reference model, base matrix search and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tb/` | self-checking testbench; `tb/unit/` unit benches |
| `constraints/` | SDC for the modes func, shift, capture and bist |
| `flow/` | ORFS configuration and hooks (floorplan, pins, power grid, scan, routing) |
| `signoff/` | sign-off configuration; `chimaera_ecc.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, physical design and design review |
| `runs/` | run table, run records, layout picture and report excerpts |
| `scripts/` | CI checks and the placed-floorplan check |
