Later ECO rounds on extracted parasitics, and run r23
=====================================================

Run r22 left only setup open (func -0.157 ns on 11 endpoints, capture -0.171 ns on 48), and r22eco5
(a last sizing pass after the hold repair) brought it to -0.088 ns and -0.138 ns with hold at fast
-0.001 ns on one SRAM input. Each of these came from repairs on the ECO's own estimate of the nets
that it changes.

Cause
-----

The first ECO round times its changed nets on a placement estimate, and routing lays them otherwise.
On extracted parasitics, an OpenROAD timer gives sign-off's figures on this layout exactly: r22eco5's
extraction read func -0.088 ns and capture -0.138 ns (18 endpoints) at slow and hold -0.001 ns at
fast, as sign-off did. A repair made on those parasitics lands as measured, except on the nets that
it changes and the router lays again.

Fix
---

Later rounds (``flow/eco_size.tcl``) extract the round before, size cells for setup to 0.05 ns in func
and capture mode on the extracted parasitics, add hold buffers to 0.03 ns, and route only the changed
nets. A round whose input meets setup and hold in both modes copies it unchanged. ``make flow-eco``
runs up to three such rounds after the first (commits ce15852 and 8790724).

Trials on r22's layout
----------------------

The build folder of these trials was lost when the machine was replaced, so the figures below are
those noted when each step ended, and their reports are not kept.

- r22eco6, one later round on r22eco5's layout: 13 cells resized, 3 hold buffers, 42 nets changed,
  routed in 5.1 minutes. Its extraction read func setup +0.090 ns, hold +0.265 ns at slow and
  +0.076 ns at fast. Sign-off (slack, clocks, electrical and antenna only) passed antennas,
  electrical (37 of 37) and clocks (38 of 38); slack passed 71 of 72, with capture at slow
  -0.004 ns on one endpoint (``u_pin_pair0.a_dout_q0[0]`` to
  ``u_bf_array.store_group[3].toggle_q[38]``). That path runs through resized cells whose rerouted
  nets came out about 0.074 ns later than the round's +0.070 ns. Hold was met everywhere (+0.022 ns
  worst).
- r22eco7, a second later round on r22eco6's layout, sized two buffers up (``sg13g2_buf_1`` to
  ``sg13g2_buf_2``) and read capture +0.076 ns before routing, with 4 nets changed. It was stopped
  by the machine's restart before its route ended.

Run r23
-------

Run r23 is ``make signoff`` in a fresh clone at commit 0cf0d76 with an empty build folder, at 8
threads, in 3 h 56 min (flow and placed-design checks 1 h 55 min, ECO 79 min, sign-off 25 min, own
checks 16 min). The flow up to routing has the same inputs as r22, and the ECO rounds repeat the
trials above line for line. From the ECO's log (``5_eco_size_*.log``)::

    [INFO FLW-0981] Before this round, capture mode: setup -0.138 ns (total -1.042 ns, 18 endpoints) at slow, hold 0.206 ns at slow and 0.051 ns at fast.
    [INFO FLW-0981] After sizing, capture mode: setup 0.070 ns (total 0.000 ns, 0 endpoints) at slow, hold 0.206 ns at slow and 0.051 ns at fast.
    [INFO FLW-0992] The ECO changed 42 nets.
    [INFO FLW-0981] Before this round, capture mode: setup -0.004 ns (total -0.004 ns, 1 endpoints) at slow, hold 0.206 ns at slow and 0.051 ns at fast.
    [INFO FLW-0982] Resized place35860 from sg13g2_buf_1 to sg13g2_buf_2.
    [INFO FLW-0982] Resized place35414 from sg13g2_buf_1 to sg13g2_buf_2.
    [INFO FLW-0992] The ECO changed 4 nets.
    [INFO FLW-0981] Before this round, capture mode: setup 0.076 ns (total 0.000 ns, 0 endpoints) at slow, hold 0.206 ns at slow and 0.051 ns at fast.
    [INFO FLW-0983] Setup and hold are met in both modes; 5_eco_3 is written unchanged.

The second later round's reroute of four nets did not move the capture path, and the third round had
nothing to do. Sign-off within ``make signoff`` ended FAIL only because the setup row of
``signoff/pending`` had nothing left failing under it. With the row removed (commit f771b99, nothing
else changed), ``signoff run --record`` on the same layout gave::

    PASS  slack        72 of 72 items passed, 902 s
    PASS  clocks       38 of 38 items passed, 1100 s
    PASS  electrical   37 of 37 items passed, 898 s
    SIGNOFF PASS chimaera_ecc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, r22 against r23 (ns unless noted)
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Setup func slow
     - -0.157 (11)
     - +0.090
   * - Setup capture slow
     - -0.171 (48)
     - +0.076
   * - Hold func fast
     - +0.006
     - +0.087
   * - Hold shift slow / fast
     - +0.014 / +0.024
     - +0.032 / +0.022
   * - Port skew func / capture
     - 0.430 / 0.491
     - 0.414 / 0.490
   * - Clock pin slew, typ (ps)
     - 78.1
     - 76.9
   * - Hold buffers (share of cell area)
     - 3.42%
     - 3.39%
   * - IR at 1.25 x functional peak, VDD / VSS (mV)
     - 18.90 / 15.02
     - 18.74 / 15.02

The own checks passed (scan chains, scan shift in 1,868 cycles, four-state reset, hold buffers,
TopMetal2 spacing, IR). ``make handoff`` in the same clone built all 22 views in 205 s, and its
timing runs gave sign-off's setup and hold slack in every mode and corner.

The stricter copy of the kit's antenna deck (protection diodes not counted), run with klayout on
r23's ``6_final.gds`` after the run in 17 minutes, gave 52 Ant.b markers (12 each on Metal4, Metal5,
TopMetal1 and TopMetal2, 4 on Metal3) on 12 gate shapes at six places: (251, 1053),
(1226, 773), (1955, 108), (1955, 300), (1966, 513) and (1966, 1317) um. The largest ratio on one layer
is 168.9 (Metal4, at the gate at (1226, 774)), under the limit of 200. Sign-off's
antenna check, with diodes counted, passes. The markers were not traced further.

Stage times
~~~~~~~~~~~

The times of r23's stages come from its logs: the flow's own "Elapsed time" lines, the ECO's
FLW-0990 and FLW-0967 lines, and the logs' modification times, where a stage starts as the one
before it ends. Sign-off's own folder was overwritten by the later ``signoff run --record``, so its
time within ``make signoff`` is the gap between the ECO's GDS (07:51:45) and the start of the own
checks, about 25 minutes. That later run took 18.4 minutes, bounded by its timing checks (1,100 s).

.. list-table:: Stage times of run r23 (minutes, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1.0
   * - Floorplan
     - 1.1
   * - Placement (global placement 7.1)
     - 11.3
   * - Clock tree stage
     - 32.2
   * - Global route
     - 10.1
   * - Detailed route
     - 51.2
   * - Fill, final report and GDS
     - 6.4
   * - Placed-design checks
     - 1.6
   * - ECO, extraction of the input
     - 1.4
   * - ECO, first round (detailed route 15.6, two antenna rounds 13.4, hold repair 7.2)
     - 45.5
   * - ECO, first later round with its extraction
     - 11.0
   * - ECO, second later round with its extraction
     - 11.1
   * - ECO, third later round with its extraction (input copied)
     - 2.5
   * - ECO, extraction of the result, final report and GDS
     - 7.4
   * - Sign-off
     - about 25
   * - Own checks (IR drop 11.3, scan shift 4.6)
     - about 16

Not checked on r23: why this run took 1 h 30 min longer than r22 (clock tree stage 32 min, detailed
route 51 min, first ECO round 45 min) was not looked into.
