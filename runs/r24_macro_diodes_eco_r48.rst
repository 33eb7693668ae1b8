Macro pin diodes through the timing ECO (trial t48, run r48, trial t49)
=======================================================================

This record follows the record "Tap slits and macro pin diodes (trial t45, run r45, trial t46)". It
gives the first timing ECO with the diodes and slits that reached a final GDS (trial t48, not a
clean run), the clean ``make signoff`` of 408545e (run r48), which stopped in the ECO's second
round, the cause and the fix, and the trial of the fix (t49).

Trial t48: the timing ECO of 408545e on run r45's route database
-----------------------------------------------------------------

``make flow-eco NUM_CORES=7 THREADS=7`` of 408545e, cores 8 to 14, from 21:34 on 2026-12-30, on a
copy of run r45's base results whose route database carries the diode fences (as trial t46's). It
is not a clean run: the flow before the ECO is r45's, of 901b1c2, whose route stage had no fences.
The first round ended at 23:13 (652 diodes added and 472 removed in its legalization, the farthest
25.0 um from a macro input and 28.1 um from a driven gate, none missing; two detailed routes, two
antenna rounds of 14.6 and 13.5 minutes). The later rounds ran to 00:40, the last finding setup and
hold met and copying its input, and the GDS with 80 slits in the 10 plates was written at 00:48.

.. list-table:: Trial t48's final GDS
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/drc_windows.py`` (flat decks, 13 windows, 3 threads, 5 min)
     - DRC WINDOWS PASS, 0 markers in 13 windows (10 plates); 13,321 markers in the cut margins,
       none inside the kit's macros
   * - ``scripts/antenna_strict.sh`` (4 threads, 29 min)
     - ANTENNA STRICT PASS, 10 markers on 2 gate shapes at (2068.0, 1452.5) and (2068.0, 1454.5),
       largest cumulative ratio 202.5 (145.4 on Metal3), none over 220
   * - ``signoff run signoff/chimaera_ecc.toml -j 7`` (plain run, not a release)
     - SIGNOFF FAIL, 30 passed, failed only record (19 of 20 items): cell area 1,146,570 um2
       against release 1.2.1's recorded 1,109,970 um2, beyond 2%; goals 11 of 11 (setup +0.173 ns,
       clock power 30.73 mW, power 92.24 mW, ``core_clk`` mean 3.010 ns at slow); hold +0.073 ns;
       port skew 0.284 ns; drc, lvs, antenna, equiv, crossings, bench, gatesim passed (43 min)
   * - ``scripts/check_shift_spacing.py`` on that report
     - SHIFT_SPACING FAIL, means 0.070 ns apart at slow and 0.072 ns at fast, smallest edge spacing
       4.939 ns (release 1.2 listed 0.084 ns and 4.941 ns)
   * - ``make clock-breakdown`` on that run and ``scripts/check_clock_spread.py``
     - CLOCK_SPREAD FAIL, 7,416 registers over 1.296 ns at slow (2.594 to 3.891 ns, mean 3.010 ns;
       fast 0.699 ns, mean 1.295 ns) against 1.0 ns; release 1.2 listed 1.414 ns

The two marked gate shapes are those of trial t45's base GDS, at the same ratio. They lie in the
north strip, away from the macros, and were not traced.

Run r48: make signoff of 408545e
--------------------------------

``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of 408545e with ``build/`` an empty folder
under ``/var/cache``, cores 0 to 7, from 21:32. The flow ended at 23:36 (2 h 04 min): the route
stage added 4,729 diodes (the farthest 25.0 um from a macro input, 27.7 um from a driven gate), its
global route ended without overflow, detailed route with no violation, and the GDS got 80 slits in
10 plates. The placed-design checks passed (physical, floorplan, 16 chains with 7,470 flops). The
timing ECO's first round ran from 23:38 to 01:10 (738 diodes added and 562 removed in its
legalization, the farthest 29.9 um from a driven gate, none missing; three antenna rounds of 12.8,
11.1 and 11.2 minutes). The second round stopped at 01:27::

    [INFO FLW-1031] Macro pin diodes: 22 added, 19 removed, 4908 serving.
    ...
    [ERROR FLW-1033] 1 macro pins or driven gates have no diode within reach, such as
    u_pin_pair0.a_dout_q1\[14\]$_DFF_P_/D (49.8 um).

So r48 gave no final layout and no sign-off.

Cause and fix
-------------

The second round sized ``u_pin_pair0.a_dout_q1[14]``, an SRAM output register, up from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``. The diodes are given before the legalization, and the
register was then served by its diode beside it. The legalization, with the untouched cells locked,
found no room for the wider cell where it stood and moved it (the round's largest displacement was
161 um), 49.8 um away from its diode, beyond the reach of 40 um. The report after the legalization
then stopped the round, as it must.

The ECO's legalization (``flow/eco_route.tcl``) is now ``legalize_with_macro_diodes`` in
``flow/macro_diodes.tcl``: it legalizes with the untouched cells locked, calls the diode step again,
which gives every pin then out of reach a diode beside it and removes the diodes that serve none,
and legalizes those new diodes alone with every other cell locked, before ``check_placement`` and
the report. ``tests/macro_diodes`` has a case for it: a register that a macro drives is put on the
farthest macro, and after the legalization it must have a diode within reach. With the second call
taken out, the case fails (FLW-1033, ``u_egress.a_dout_q[0][16]`` 2,655.5 um from its diode); with
it, the test passes, on run r48's placed database.

Trial t49: the later rounds of the fix on r48's first round
------------------------------------------------------------

``make flow-eco-finish NUM_CORES=8 THREADS=8`` of the fix, cores 0 to 7, from 01:59, on a copy of
run r48's results with its first round's layout. It is not a clean run. Its second round, where r48
stopped, gave the same 22 diodes and removed the same 19 before the legalization, and after it the
second call added one diode and removed one (4,908 serving, the farthest 29.9 um from a driven gate,
none missing); the round's detailed route (15.7 minutes) and one antenna round (10.7 minutes)
ended. The third round passed its legalization as well (3 added and 3 removed before it, none
after, none missing). The trial was stopped at 03:09 in the third round's incremental global route,
for the session's time, so t49 gave no GDS.

Not run
-------

No clean ``make signoff`` has given a final layout with the diodes and slits, so neither a release
run, ``make signoff-record``, ``make handoff`` nor the hand-over excerpts have run on one. The
register spread, shift spacing and every other figure of the ECO'd layout are therefore not known
from a clean run. Trial t48's plain sign-off run is the only sign-off of an ECO'd layout with the
diodes.
