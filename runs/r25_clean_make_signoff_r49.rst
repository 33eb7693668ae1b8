Clean make signoff with the tap slits and macro pin diodes (run r49)
=====================================================================

This record follows the record "Macro pin diodes through the timing ECO (trial t48, run r48, trial
t49)". It gives run r49, the first clean ``make signoff`` whose timing ECO ran through all its
rounds with the macro pin diodes, and the cause of the shift edge spacing that its later rounds
lose.

Run r49: make signoff of 2869e05
--------------------------------

``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of 2869e05 (whose flow and scripts are
47071a5's; 2869e05 changed documents only), with ``build/`` an empty folder under ``/var/cache``,
cores 0 to 7 (``taskset``), from 06:29 on 2026-12-31 on a machine of 15 cores and 47 GiB.

- Flow and placed-design checks: ended at 08:28 (1 h 59 min). The route stage added 4,729 diodes
  (the farthest 25.0 um from a macro input, 27.7 um from a driven gate, none missing), the global
  route ended without overflow, detailed route with 0 violations after two antenna rounds, and the
  GDS got 80 slits in the 10 plates. These are run r48's figures: the flow's code is the same.
- Timing ECO, first round, 08:28 to 10:30: the legalization added 738 diodes and removed 562 before
  it, and removed 2 after it (4,903 serving, the farthest 29.9 um from a driven gate, none
  missing); detailed route 25.4 min, then four antenna rounds of 15.6, 13.2, 12.9 and 11.8 min.
- Second round (from setup -0.221 ns at slow and hold -0.079 ns at fast on its extraction): four
  clock tail repeaters, sizing and hold repair; its legalization passed (35 diodes added and 26
  removed before it, 1 and 1 after it, 4,912 serving, none missing); detailed route 12.2 min and
  one antenna round of 12.3 min.
- Third round (from setup -0.005 ns at one endpoint at slow, hold +0.030 ns at fast on its
  extraction, the ECO's own margins included): sizing and hold repair, legalization passed (1 added
  and 1 removed after it), detailed route 12.5 min.
- Fourth round (from setup -0.004 ns, hold +0.030 ns): sizing and hold repair, legalization passed
  (no diode added or removed).

The shift groups' means that the later rounds measured on their extraction, in ns:

.. list-table::
   :header-rows: 1

   * - Round's input
     - slow: groups 0 to 3
     - fast: groups 0 to 3
     - smallest edge spacing (slow; fast)
   * - first round's layout (before round 2)
     - 3.501 3.552 3.521 3.525 (0.051 apart)
     - 1.465 1.526 1.537 1.526 (0.072 apart)
     - 4.976 (3 to 0); 4.939 (3 to 0)
   * - second round's layout (before round 3)
     - 3.480 3.551 3.522 3.524 (0.071 apart)
     - 1.457 1.525 1.537 1.526 (0.080 apart)
     - 4.956 (3 to 0); 4.931 (3 to 0)
   * - third round's layout (before round 4)
     - 3.480 3.551 3.522 3.523 (0.071 apart)
     - 1.457 1.525 1.537 1.526 (0.080 apart)
     - 4.957 (3 to 0); 4.931 (3 to 0)

The spacings in the last column are worked out here from those means as
``scripts/check_shift_spacing.py`` works them out (5 ns plus the next group's mean less the group's
own); they are the ECO's estimate, not sign-off's figures.

Where the shift spacing is lost
-------------------------------

The smallest spacing is the edge from group 3 to group 0, so it shrinks as group 0's mean falls.
Each register's shift clock arrival was taken at slow and at fast, one process a corner, on the
databases before and after the second round (``5_eco_1`` and ``5_eco_2``) with their own
extractions, by the flow's shift session (``flow/shift_session.tcl``) and the constraints'
latency helper, as ``flow/shift_arrivals.tcl`` takes them; the script that printed the per-register
arrivals was a scratch copy of ``flow/shift_arrivals.tcl`` and is not in the tree.

- Group 0's mean fell by 20.7 ps at slow and 7.8 ps at fast; groups 1 to 3 moved by 1.1 ps or less.
- 80 of group 0's 1,868 registers came more than 0.1 ns earlier at slow (73 at fast), and they
  make 16.4 of the 20.7 ps (5.0 of the 7.8 ps at fast). They are registers of ``u_hd_pair0``, such
  as ``u_hd_pair0.u_mbist_pair.a_bist_addr[2]`` (4.332 to 3.929 ns at slow) and
  ``u_hd_pair0.write_data_q[13]`` (2.007 to 1.744 ns at fast).
- The second round is where the later rounds repeat the longest clock stage of every ``core_clk``
  register that arrives over 1.3 ns after the earliest one (1c5eed8, ``ECO_CLOCK_TAIL``). It put
  four ``sg13g2_buf_16`` repeaters in. The two registers named above were traced up their clock
  nets on the second round's database: ``u_hd_pair0.write_data_q[13]`` is below
  ``clock_tail_repeater_3`` (on ``clknet_5_28__leaf_u_bch_chien0.clk_regs``), and
  ``u_hd_pair0.u_mbist_pair.a_bist_addr[2]`` below the clock gate of
  ``u_hd_pair0.u_mbist_pair.pattern_clk``, which ``clock_tail_repeater_2`` now drives. The other 78
  registers were not traced one by one.

So the register spread gained by the tail repeaters is paid in shift mode: they pull the late tail
of group 0 forward, nothing pulls group 0's branch back, and the later rounds do not balance the
groups (``ECO_SHIFT_TRIM`` is 0). A mend must keep group 0's mean where it was when the tail is
repeated, for example by delaying group 0's shift branch by the fall that the repeaters cause; it
needs a flow change and a new clean run, and none has been made.

End of the ECO and sign-off
---------------------------

The fourth round's detailed route took 8.9 min, and the final GDS, with 80 slits in the 10 plates,
was written at 12:17 (flow and ECO 5 h 48 min). The ECO ended with setup at -0.004 ns on one
endpoint at slow on its own extraction, which none of the later rounds' sizing changed.
``scripts/signoff_release.sh`` then ran the release run and the own checks on cores 0 to 7, and
``make signoff-record THREADS=7`` ran beside them on cores 8 to 14 in a second clone of the same
commit on the same ``build/``.

- ``signoff run --release``: SIGNOFF FAIL, 28 passed; failed slack, goals and record. Setup at slow
  misses by 0.004 ns on one endpoint in func, capture and bist, ``u_pin_pair1.u_pin_ram0.u_macro/
  B_DOUT[1]`` to ``u_pin_pair1.b_dout_q0[1]`` (goal +0.100 ns); hold +0.030 ns; cell area
  1,151,000 um2, power 92.30 mW.
- ``make signoff-record``: SIGNOFF FAIL on the same slack and goals, so its ``runs/signoff.csv`` was
  not committed.
- Own checks: 8 passed, 0 failed, among them ``drc_windows`` (0 markers in 13 windows),
  ``antenna_strict`` (0 markers, no gate over 220) and the IR check (func 13.70 / 14.80 mV, shift
  3.81 / 5.02 mV).
- ``scripts/check_shift_spacing.py``: SHIFT_SPACING FAIL, means 0.071 ns apart at slow and 0.080 ns
  at fast, smallest spacing 4.931 ns, under release 1.2's listed 4.941 ns.
- The clock breakdown, the register spread check and the clock reach were stopped unfinished at
  13:38 for the session's time, so this layout's register spread is not known.

So r49 is not signed off. Its GDS is the first of a clean run with no marker in the windows and no
gate over the strict antenna bar.
