Release 1.3: spare cells and recovered area, trial placements r38-p1 to r38-p3 and run r38
==========================================================================================

Release 1.3 is release 1.2's function and clock tree laid out anew with a pool of spare cells
(document "Physical design", section "Spare cells"). This record covers the trial placements that
chose its settings and run r38, a ``make signoff`` of commit c2079dc from a clean checkout, which
was stopped in its route stage after 2 h 48 min. Release 1.3 is therefore not signed off, and the
last signed-off release stays 1.2 (run r36, commit 3bce1a4).

What ran
--------

The trial placements ran the flow's placement stages (``3_3_place_gp`` to ``3_place``) in the
working tree on run r36's floorplan, which the new hooks do not change.

.. list-table:: Trial placements
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r38-p1
     - tie sharing, 73 spare modules, SRAM output registers at their pins
     - utilization 54.1% (995,960 um2); the spares' supply pins were open, because
       ``global_connect`` skips dont_touch cells
   * - r38-p2
     - as p1, spare supplies connected by a ``global_connect`` in the hook, placement repair to
       1.0 ns of transition
     - 54.6% (1,004,105 um2): the limit cost 8,145 um2 (256 resized cells, 353 more buffers); the
       ``global_connect`` with the timer loaded took the hook from 202 s to 1,219 s
   * - r38-p3
     - the committed flow: spare supplies connected pin by pin, 72 modules, 1.2 ns
     - 54.4% (1,000,531 um2), equal to r38's own placement

Run r38 is ``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of c2079dc beside the
specification's folder, with ``build/`` an empty folder under /var/cache. It started at 03:34 with
the machine line::

  make signoff start: 2026-12-28 03:34:06 UTC on vm: 15 cores (nproc), AMD EPYC, 47.2 GiB memory
  make signoff start: load 0.64 1.11 1.60 (1, 5, 15 min), 1 running processes of 237

A trial placement and clock tree stage ran beside it at 6 threads from 03:34 to 04:01 and was
stopped, and a strict antenna deck run at 2 threads ran from 03:51 to 04:30, so r38's stage times
up to the clock tree are a little long.

Placement
---------

``make area-breakdown``'s script, with a ``spare`` class added for the pool, gives r38's placement
against r36's:

.. list-table:: Cell area at placement by class (um2)
   :header-rows: 1

   * - Class
     - r36 (release 1.2)
     - r38
     - Change
   * - Logic
     - 406,354.8
     - 406,489.1
     - +134.3
   * - Scan flops
     - 474,409.4
     - 474,449.3
     - +39.9
   * - Other flops
     - 391.9
     - 391.9
     - 0
   * - Tie cells
     - 42,413.4 (5,844 cells)
     - 7,206.8 (993 cells)
     - -35,206.6
   * - Spare cells, their ties included
     - 0
     - 25,327.2 (2,167 cells)
     - +25,327.2
   * - Placement repair buffers
     - 82,453.6 (10,022 cells)
     - 86,666.6 (10,230 cells)
     - +4,213.0
   * - Total
     - 1,006,023.1
     - 1,000,530.9
     - -5,492.2
   * - Utilization of the area free of macros and halos
     - 54.68%
     - 54.38%
     -

The tie sharing paid for the pool and the transition limit's buffers with 5,492 um2 left. The spare
pool check passed on r38's placed database: 72 modules, 1,576 spares and 591 ties, unused spares
21,038 um2 (2.10% of the cell area), the farthest logic cell 190.7 um from a full module
(``u_hd_pair0.b_dout_q[0][11]``), and 65 two-input gates and 4 group-3 flops within 300 um of the
counters. ``make sram-registers`` put none of the 896 SRAM output registers more than 100 um from
its pin (farthest 50.2 um), against 438 of 893 on r36's final layout.

Clock tree stage
----------------

.. list-table:: Clock tree stage, r36 and r38 (flow's estimate at slow)
   :header-rows: 1

   * - Figure
     - r36
     - r38
   * - Stage time
     - 28 min
     - 68 min
   * - Global route wire length
     - 7.46 m
     - 7.96 m
   * - Setup before the repair on global-route parasitics
     - -2.942 ns
     - -6.683 ns
   * - Setup after it (total)
     - -0.020 ns (-0.046 ns)
     - -0.577 ns (-1.518 ns)
   * - Hold after it
     - -0.166 ns
     - -0.276 ns
   * - Scan group means after it
     - 3.376 3.355 3.193 3.404 ns
     - 3.508 3.684 3.496 3.481 ns

The hold repair took most of the 68 minutes, at about 1,000 endpoints, against 28 minutes in r36.
On r38's ``4_cts.odb`` with the placement estimate and the clocks propagated, the worst setup paths
are the input ports ``ch_data`` into ``u_ingress.in_data`` (-0.708 ns at ``in_data[46]``). Hold
repair put three ``sg13g2_dlygate4sd3_1`` (2.18 ns) on that path, and 150 delay cells on the 64
``ch_data`` input paths, against one on that path and 93 on all of them in r36. The route stage's
global route grew from 7.64 m to 8.33 m, and its first antenna round added 527 diodes against 358.
After that round the step printed nothing for 52 minutes, where r36's whole global route step
took 7 minutes with five rounds, and r38 was stopped at 06:22. Its log was removed with the stopped
step, so which part of the antenna loop did not converge is not known.

Three changes of r38 can lengthen wires and clock paths: the SRAM output registers held at their
pins (their output nets went from 133 to 219 mm of half-perimeter at placement, while the SRAM
output nets went from 107 to 29 mm), the shared tie cells (tie nets from 129 to 190 mm), and the
spare modules.

Trial r38-t1 placed the committed flow without the register move (``flow/sram_registers.tcl``
left out, in a copy of the tree at 6 threads) and ran its clock tree stage until the hold repair,
which was stopped. It placed at 54.08% (995,091 um2, 5,440 um2 less than r38) with 455 of the 896
registers beyond 100 um, and its scan nets took 1,012 mm of half-perimeter against r38's 1,113 mm.
Its trees came out deeper still, so the register move is not what deepens them. Trial r38-t2 is
described below:

.. list-table:: The trees as built, at slow (flow's estimate)
   :header-rows: 1

   * - Figure
     - r36
     - r38
     - r38-t1
     - r38-t2
   * - Scan group means as built
     - 2.978 3.073 3.033 2.980 ns
     - 3.228 3.382 3.214 3.380 ns
     - 3.322 3.494 3.385 3.446 ns
     - 3.318 3.559 3.498 3.578 ns
   * - Registers' mean, macros' mean, root chain
     - 3.111, 2.123 ns, 6 stages
     - 3.395, 2.369 ns, 8 stages
     - 3.569, 2.611 ns, 10 stages
     - 3.581, 2.614 ns, 10 stages
   * - Setup, hold before the repair on the global route
     - -2.942, -0.857 ns
     - -6.683, -0.671 ns
     - -7.372, -2.737 ns
     - -4.746, -3.203 ns
   * - Global route wire length, extra iterations to remove overflow
     - 7.46 m, 18
     - 7.96 m, 19
     - not recorded
     - 8.03 m, 100

``scripts/spare_modules.py`` dealt the groups to the modules in turn along the die, and on r38's
placement 26 of the 80 spare flops stood more than 100 um from any register of their own group, up
to 477 um (``spare_m43_sdfrbpq_1_0`` of group 2 at (612, 1004) um). Since the tree builder
balances each group's tree to its farthest sink, such a flop could draw its group's tree out. The
flow now gives each full module's flops the groups with most registers within 150 um of the
module, within each group's total of 20 (``flow/spare_cells.tcl``). Trial r38-t2 placed with it
at 54.17% (996,661 um2), with 5 of the 80 over 100 um (farthest 112 um), and its trees came out
3.318 3.559 3.498 3.578 ns as built (registers' mean 3.581 ns, 10 stages in the macros' root
chain), deeper than r38's. So the spare flops' distance is not the cause either. Each group's root
net already drives 711 to 1,265 ungated registers over the whole die in r36, and 20 spare flops
more do not change its reach. The cause of the deeper trees is not found. What the three new
layouts share besides the pool is the tie sharing, the FIRM spare modules and the transition limit
at placement, and none of them was tried alone.

The register move crowds the channels between the macro pairs, where the 128 output registers of
each pair now stand: ``runs/congestion_r38.png`` is the global route of r38's placement
(``flow/global_route.tcl``, no overflow, setup -0.718 ns before and +0.007 ns after repair with
ideal clocks), and its cells at full capacity lie in the channels and the central region. This may
be why the route stage's antenna rounds did not finish, which was not tested.

Findings of the review of release 1.2
-------------------------------------

.. list-table:: Findings, with what was done and measured
   :header-rows: 1
   :widths: 6 50 44

   * - Finding
     - Done
     - Measured
   * - 1
     - ``make signoff`` ends PASS, OPEN or FAIL as sign-off does (``scripts/signoff_release.sh``),
       shown with stand-in steps (``tests/signoff_outcome``, 15 cases, in ``make ci``).
     - The test fails on copies of the logic with OPEN disabled (4 wrong), too loose (6 wrong) or
       exiting 1 on OPEN (2 wrong).
   * - 2
     - Placement repair works to the kit's default transition of 2.507 ns, which left the worst
       path's 1.46 ns net. ``flow/pre_resize.tcl`` holds placement repair to 1.2 ns.
     - r36's final layout at slow with its extraction: 889 data nets (3,403 pins) over 1.0 ns,
       worst 2.35 ns. r36's placement: 1,546 pins over 1.0 ns and 556 over 1.2 ns. r38's final
       layout: not reached.
   * - 3
     - ``flow/sram_registers.tcl`` places the SRAM output registers beside their pins.
     - 438 of 893 beyond 100 um on r36's final layout, none on r38's placement.
   * - 4
     - ``make clock-reach`` reports clock nets with loads over 500 um from their driver and nets
       across the macro columns, and ``make signoff`` runs it beside the spread check.
     - r36: 125 of 2,096 clock nets over 500 um (112 of them the tree buffers' nets), 16 with pins
       on both sides of a macro column, none routed over a macro. The review's 129 was counted by a
       definition that was not recorded; four nets lie between 495 and 500 um.
   * - 5
     - Cause and margin in run record "Review of release 1.2, shift-mode hold at the register port
       and the stricter antenna deck on run r36". The timing ECO's shift hold delays may now mend
       the D pin of a synchronizer's first stage as well as scan inputs.
     - r36: the branch balance leaves +0.009 ns at fast before the ack path fails and 0.016 ns
       before the reverse path fails.
   * - 6
     - The seven marked gates of r36 traced in the same record. ``make antenna-strict`` runs the
       stricter deck and reports per-layer and cumulative ratios.
     - r36: 64 markers on 14 gate shapes, 194.5 per layer, 232.8 cumulative (21 min at 2 threads).
       r38's GDS: not reached.
   * - 7
     - ``scripts/machine.sh`` prints cores, CPU model, memory and load at each start of ``make
       signoff``.
     - r38's lines are above.

Not done
--------

- r38 did not reach sign-off, so no release 1.3 figure of clock power, insertion delay, slack,
  power, cell area at sign-off, spare pool on the final layout, proof, own checks or hand-off
  exists.
- The cause of r38's setup loss at the clock tree stage is not settled.
- The record check of the release run compares with ``runs/signoff.csv``, which holds r36's
  figures. Release 1.3's layout moves some of them (the wire length at least), so a release run
  of it needs ``make signoff-record`` on the same layout first, then a clean ``make signoff`` that
  repeats that layout.
