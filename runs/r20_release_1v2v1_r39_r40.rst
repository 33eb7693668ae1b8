Release 1.2.1: the register port repair and the IR check's layer resistances (runs r39 and r40)
================================================================================================

Release 1.2.1 is release 1.2's function with the register port repaired at a core reset (design
review RP-1), laid out anew by release 1.2's flow. Release 1.3's placement additions stay off
(``RELEASE_1V3=0``), because run r38's clock tree stage lost setup with them for a cause not yet
found. This record covers the two layout runs, the own IR check with the kit's layer resistances,
and the checks of the function.

The fault and the repair
------------------------

``reg_if`` learned of a core reset only through ``u_core_alive``, the two-flop synchronizer of the
core's synchronized reset level, two ``reg_clk`` edges after ``core_rst_n`` fell. An acknowledge
toggle that had left the core just before the reset reached ``done`` one or two edges into it and
set ``reg_ack``, after the reset had undone the access. A host that had dropped ``reg_req`` in the
reset and raised its next access took that acknowledge for it.

The first repair (commit 3346966) gave ``reg_ack`` an asynchronous clear from a reset synchronizer
of ``core_rst_n`` in ``reg_clk`` of its own. Its two flops are scan flops in group 3, which then
held 1,869 flops against 1,868, 1,867 and 1,868, so the chains came out 466 to 468 flops long and
the scan chain check failed in run r39. The repair on main (commit 62876e6) adds no flop:
``u_core_alive`` takes ``rst_n`` AND the core reset port as its clear, so it falls as the core reset
asserts, and ``reg_ack`` takes ``rst_n`` AND ``core_alive`` as its clear. ``core_alive`` still rises
two ``reg_clk`` edges after the core's synchronized release, so the release of ``reg_ack`` is timed
as before, and the rest of the handshake clears on ``core_alive`` at the next edge.

Checks of the function
----------------------

.. list-table:: Function checks of commit 62876e6's RTL
   :header-rows: 1

   * - Check
     - Result
   * - Register port unit bench, case ``ack_reset_sweep`` (``tb/unit/run_infra.sh``)
     - 220 falls of ``core_rst_n`` on every seed, 0 errors; run_infra PASS
   * - The same case on the RTL before the repair (reg_ack cleared by ``rst_n`` alone)
     - every reg_port run fails (8 seeds, 8 late-synchronizer seeds, the four-state run); seed 1 has
       382 errors from this case in all four passes
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - lock 3 of 3, design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of 2 (survivors 16
       in ``clock_gate`` and 95 in ``egress``)
   * - Short reset case of the unit bench
     - fails as required at 5 ns; at 30 ns it no longer fails

With the first repair the mutant draw also left survivor 103, the bypass of the new synchronizer
stuck on, which no port can see because ``reg_ack``'s input is low whenever its clear releases. The
repair on main removed that synchronizer and the survivor with it.

Run r39
-------

A fresh clone of 3346966 with ``build/`` empty ran ``make flow-final flow-check NUM_CORES=8`` from
18:36. The flow took 62 minutes: the clock tree stage ended at +0.002 ns of setup and -0.144 ns of
hold on the global route (release 1.2, r36: -0.020 and -0.166 ns), with the registers' mean at
2.997 ns as built. The placed-design checks then failed on the scan chains (466 to 468 flops), and
the run stopped there. Its final database of the base variant served to try the IR check below.

Run r40
-------

A fresh clone of 62876e6 with ``build/`` empty ran ``make flow-final flow-check`` and ``make
flow-eco`` at ``NUM_CORES=8`` from 19:47, the steps of ``make signoff`` before its sign-off script,
with the processes held to 8 of the machine's 15 cores while CI ran on the others (so
``scripts/machine.sh`` printed 8 cores). The clone was then brought to commit 753a539, whose files of
the layout (``rtl``, ``flow``, ``constraints``, ``design.json``) equal 62876e6's, and
``scripts/signoff_release.sh`` ran from 22:33 at 8 threads, with ``make signoff-record`` at 4 threads
in a second clone on the same layout beside it. Release 1.2.1 is not signed off.

.. list-table:: Verdicts of run r40
   :header-rows: 1

   * - Step
     - Result
   * - Flow to GDS and placed-design checks
     - FLOW CHECK PASS, chains 466 to 467 flops
   * - Timing ECO (3 rounds)
     - setup +0.178 ns, hold +0.075 ns at fast on its final extraction (func and capture)
   * - ``signoff run --release``
     - SIGNOFF FAIL: 27 passed; failed slack, electrical, goals, record (27 minutes)
   * - Own checks
     - 5 passed, 1 failed: the scan shift run
   * - Shift spacing
     - OPEN: 0.087 ns at slow, 0.053 ns at fast
   * - Clock breakdown, clock reach
     - PASS; 139 clock nets with loads over 500 um, 14 across a macro column
   * - Register spread
     - OPEN: 2.119 ns at slow

``make signoff`` ended ``FAIL``. The misses, from sign-off's report:

- Setup in shift mode at slow, -0.232 ns: ``u_hd_pair3.u_hd0_ram.u_macro/B_DOUT[0]`` to
  ``u_hd_pair3.b_dout_q[0][0]``, 10 of 8,372 endpoints. The ECO had warned of 16 SRAM output paths
  under 0.250 ns in shift mode and moved none of these registers.
- Hold in shift mode at fast, -0.007 ns: ``u_reg_if.request_toggle`` to
  ``u_reg_file.u_request_sync.meta``. The ECO mended the two synchronizer inputs that its own
  estimate put under the margin, and not this one.
- Slew at slow, 2.58 ns at ``clock_split_255/A`` against 2.507 ns, in every mode.
- The setup goal (+0.100 ns), and the record against release 1.2's figures: setup slack, and the
  excepted endpoints (9,297 against 9,285).
- The scan shift run: chain 12 (group 3) does not flush. ``reg_ack`` is a flop of that chain, and
  its new clear came from ``core_alive``, which is itself a scan flop, so a shifted 0 cleared
  ``reg_ack`` while the chain shifted. Sign-off's checks in functional mode did not see it. The RTL
  on main now holds that clear off in test mode (``core_alive | test_mode``); that RTL has the unit
  benches and the locked bench on it, and no layout.

Sign-off's equivalence, crossings, LVS, DRC, antennas, gate-level runs (24 of 24) and the other
checks passed.

.. list-table:: Stage times of run r40 (minutes, 8 threads)
   :header-rows: 1

   * - Stage
     - r40
     - r36
   * - Synthesis and floorplan
     - 2
     - 2.5
   * - Placement
     - 11
     - 11
   * - Clock tree stage
     - 37
     - 17
   * - Global route
     - 6
     - 7
   * - Detailed route, fill, final report, GDS
     - 34
     - 35
   * - Placed-design checks
     - 1
     - 1.5
   * - Timing ECO
     - 74
     - 82
   * - Release run with the own checks beside it
     - 27
     - 25
   * - Spacing, breakdown, spread, reach
     - 12
     - 12

The clock tree stage took twice r36's time. Its groups came out 0.05 to 0.06 ns deeper as built
(3.020, 3.124, 3.046 and 3.042 ns at slow against r36's 2.978, 3.073, 3.033 and 2.980), the
register port's branch took 5 stages against 3, and the hold repair on the global route found 1,114
failing endpoints and worked 1,658 s on them, most at ``u_pin_pair0.a_addr``,
``u_egress.beat_data``, ``u_load_syndrome.syndrome`` and ``u_egress.word_bits``. The stage ended at
-0.041 ns of setup and -0.686 ns of hold on the global route, which the timing ECO then had to
mend. The only difference from r36's input is the register port's few gates, so this spread
is the flow's own variation between two near placements, not a cause found.

.. list-table:: Sign-off figures of run r40 against release 1.2 (run r36)
   :header-rows: 1

   * - Figure
     - r40
     - r36
   * - Setup slack, func and capture at slow
     - +0.177 ns
     - +0.168 ns
   * - Setup slack, shift at slow
     - -0.232 ns
     - met
   * - Hold slack, thinnest
     - -0.007 ns (shift, fast)
     - +0.009 ns (shift, fast)
   * - Clock network power / power at the workload
     - 32.33 / 93.98 mW
     - 30.57 / 92.30 mW
   * - ``core_clk`` mean, slow / fast
     - 3.340 / 1.426 ns
     - 3.278 / 1.410 ns
   * - Register spread at slow
     - 2.119 ns
     - 1.414 ns
   * - Shift means apart, slow / fast
     - 0.087 / 0.053 ns
     - 0.084 / 0.049 ns
   * - Cell area
     - 1,116,700 um2
     - 1,116,201 um2
   * - Hold buffers
     - 3.57% of cell area (2,427)
     - 3.37% (2,298)

The IR check with the kit's layer resistances
---------------------------------------------

Every flow stage sources the platform's ``setRC.tcl``, whose ``set_layer_rc`` writes its own values
into the database's technology, and the own IR check's grid stage took its resistances from there.
It now sets the kit's value of every routing and cut layer, read from the kit's technology LEF,
before the analysis, and stops when a layer has none (``tests/ir_layers/run.sh`` shows it stop on
copies of the LEF without Metal3's, Via2's or TopMetal2's value). The check printed the database's
values and the kit's for each layer:

.. list-table:: Layer resistances, run r39's final database
   :header-rows: 1

   * - Layer
     - Database
     - Kit
   * - Metal1, Metal2, Metal3 (ohm a square)
     - 1.367, 0.507, 0.309
     - 0.135, 0.103, 0.103
   * - Metal4, Metal5
     - 0.126, 0.137
     - 0.103, 0.103
   * - TopMetal1, TopMetal2
     - 0.021, 0.0145
     - the same
   * - Via1 to Via4 (ohm a cut)
     - 2.0
     - 20
   * - TopVia1, TopVia2
     - 0.4, 0.22
     - 4.0, 2.2
   * - Cont
     - 22
     - 22

.. list-table:: Worst static drop at 1.25 times the power, database's and kit's resistances
   :header-rows: 1

   * - Layout
     - Resistances
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - r39, base variant, placement parasitics for power
     - database (the check before this change)
     - 10.70 mV
     - 13.90 mV
     - 2.89 mV
     - 3.31 mV
   * - r39, the same
     - kit
     - 13.91 mV
     - 15.04 mV
     - 3.99 mV
     - 4.28 mV
   * - r40, final layout with its extracted parasitics
     - database
     - 14.00 mV
     - 12.31 mV
     - 5.59 mV
     - 3.32 mV
   * - r40, the same (own check of ``make signoff``)
     - kit
     - 14.10 mV
     - 15.00 mV
     - 4.01 mV
     - 4.09 mV

The limit is 24 mV (2% of 1.2 V) on each rail, and both targets are met with the kit's values. On
r39 the database's values read 23% low on VDD and 8% low on VSS at the worst point; on r40 they read
18% low on VSS and 1% low on func VDD, and 39% high on shift VDD, which was not looked into. The old
figures came from the check at commit a80768c, run by hand on the same databases.

Not run or not checked
----------------------

- The proof of the final netlist against release 1.1's RTL is no longer part of ``make signoff``;
  the register port now differs from release 1.1's by design.
- The figures of the document "Chimaera-ECC integration notes" that are named release 1.2 remain
  run r36's; release 1.2.1's are here and in the README.
- No layout has the RTL of main's last repair (the test mode hold-off of ``reg_ack``'s clear), so
  the scan shift run has not seen it pass.
- The clock tree stage's lost margin against r36 (above) and the register spread of 2.119 ns were
  not looked into.
- ``make handoff``, the hand-over excerpts and the integration figures were not run on r40.
