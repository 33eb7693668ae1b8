Tap slits and macro pin diodes (trial t45, run r45, trial t46)
===============================================================

The GDS of commit b6875bd broke two of the kit's rules that sign-off does not show. The kit's extra
rules (``sg13g2_maximal.drc``) marked Slt.c.TM2 on the supply taps, at (229.4, 1502.67),
(709.4, 20.67) and (1633.4, 1502.67) um among others, and the kit's antenna deck made stricter
marked ``u_hd_pair3.u_hd0_ram.u_macro/A_ADDR[5]`` at a cumulative ratio of 260 on Metal4 against
the technology LEF's 200. This record gives the cause, the flow's changes and the runs that
measured them.

Cause
-----

Each tap is a TopMetal2 bar of 104 x 41.34 um. The kit asks for slits in TopMetal2 wider than 30 um
in both directions (Slt.c), and neither the main deck that sign-off runs nor the flow knows the rule.
Sign-off leaves the extra rules out of a release of over 10,000 cells.

The router's antenna check takes the macros' pins from their abstracts and counts no metal or gate
inside a macro. The SRAM's own wire behind an input already takes up to 41% of the limit, and a
macro's driver joins its net only on the pin's metal. The router's repair leaves such nets at a
ratio that passes its own check and fails in the GDS.

Changes
-------

* ``flow/tap_slits.py`` draws four columns of two slits, 3 x 17.67 um on TopMetal2 slit (134/24),
  into each tap of every GDS that the flow writes (document "Physical design", section "Taps").
* ``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every macro input and beside every
  gate that a macro drives, before the route stage's global route and before each ECO legalization.
  An input's diode stands in a strip of two rows inside the pin halo, cut out of the halo's
  blockage and fenced for the diodes alone.
* Own checks ``drc_windows`` (``scripts/drc_windows.py``: the kit's main deck and extra rules on
  windows around every wide TopMetal2 plate, the die's centre and corner and a macro pin edge) and
  ``antenna_strict`` (``scripts/antenna_strict.sh`` with a verdict: no gate over 220).
* Tests in CI: ``tests/drc_windows`` (the unslit test tap fails with Slt.c.TM2, the slit one
  passes, a plate covered with vias cannot be slit), ``tests/antenna_strict`` (a report of 260
  fails, one of 210 passes), ``tests/macro_diodes`` (on the placed database: a second call adds
  nothing, a cell moved into a strip is legalized out, a removed diode fails the report).

Trial t45: the base layout
--------------------------

Trial t45 ran the flow of b6875bd to the clock tree on 4 threads, and the route stage and the
finish of 8c2c193 on that database (``/var/cache`` folder of its own, cores 8 to 11). The route
stage added 4,729 diodes, the farthest 25.0 um from a macro input and 27.7 um from a driven gate.
Its global route ended without overflow after 14 extra iterations, and detailed route with no
violation. On t45's base GDS, before any timing ECO:

.. list-table:: Trial t45's base GDS
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/drc_windows.py`` (flat decks, 13 windows)
     - PASS, no marker in any judged part (13,170 markers in the cut margins)
   * - ``scripts/antenna_strict.sh`` (3 threads, 25 min)
     - PASS, 10 markers on 2 gate shapes at (2068.0, 1452.5) and (2068.0, 1454.5), largest
       cumulative ratio 202.5 (145.4 on Metal3), none over 220
   * - ``signoff run --only drc,lvs -D flow_variant=base``
     - drc 3 of 3 and lvs 10 of 10 passed with the slits in the GDS (31 min)

The two marked gate shapes lie in the north strip, away from every macro, at 202.5 against the
limit of 200; they may stand by the bar of 220 and were not traced.

The first window check ran the decks in deep mode and read every marker in the coordinates of the
top cell, although the decks wrote most of them in the coordinates of the subcell where they were
found. It judged 240 markers inside the die's corner window that lay elsewhere. The check now runs
the decks flat and fails on a marker in any other cell.

Run r45: make signoff of 901b1c2
--------------------------------

``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of 901b1c2 with ``build/`` empty, cores
0 to 7, from 15:13. The flow and the placed-design checks passed at 17:05, with the same route
stage as t45 (25,285 and 5,674 violations after the router's first two passes in both). The timing
ECO's first round stopped at 17:41::

    [ERROR FLW-1035] No room for a diode in the strip of u_hd_pair1.u_hd0_ram.u_macro near ...

With the strip cut out of the halo's blockage, the ECO's legalizations had moved channel cells into
it, and the diodes of rebuffered pins kept their sites until after the new ones were placed. Each
strip is now a fence region whose group holds its diodes, and own diodes that serve no pin are
removed first (b3e8c53).

Trial t46: the timing ECO on r45's route database
-------------------------------------------------

Trial t46 ran ``make flow-eco NUM_CORES=8`` of b3e8c53 on a copy of r45's base results, whose
route database got the fences and their groups from a script of the fence step alone (3,838
diodes in 14 groups, no cell added or moved, check_placement passed; with the fences, removing and
placing the fill again gave the same 223,500 fill cells and check_placement passed). Its first
round reached the legalization 41 minutes in, where the diode step added 652 diodes and removed
472 (4,909 serving), and stopped::

    [WARNING DPL-0006] Site aligned check failed (87).
     macro_diode_1027
    ...
    Error: eco.tcl, 245 DPL-0033

The new diodes took the names of diodes removed in the same call, and the round locks every cell
whose name and master are unchanged, so those 87 were never legalized. New diodes are now numbered
above every own diode of the call's start (bd4f603).

Trial t47 ran the same ECO of bd4f603 from 18:43. Its first round passed the legalization (652
diodes added, 472 removed, the farthest 25.0 um from a macro input and 28.1 um from a driven gate,
none missing, check_placement passed), and its detailed route ended with no violation. It was
stopped at 20:04 in the route after its antenna repair, because the session's time was up, so no
GDS of it exists.

Not run
-------

No layout with the diodes and slits has finished the timing ECO, so neither ``signoff run
--release``, the own checks, ``make signoff-record`` nor ``make handoff`` has run on one. The
diodes add about 25,700 um2 of cell area (2.3% of r42's), beyond the record's 2%, so the first
release run of such a layout must follow ``make signoff-record``.
