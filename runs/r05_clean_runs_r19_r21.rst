Clean runs r19 to r21
=====================

Runs r19, r20 and r21 are ``make signoff`` in fresh clones of the repository with an empty build
folder, at 8 threads. r18eco2 and r18eco3 tried the new ECO steps on run r18's routed database first.

What changed
------------

The shift-mode constraints remove the setup checks from the shift clocks into the D pins of the scan
flops and the GATE pins of the data clock gates, which capture nothing while ``scan_en`` is high. The
scan chain check now walks every such SCE pin back to ``scan_en``, which is the proof. On r17eco's
layout shift setup went from -2.478 ns on 1,828 endpoints to -1.712 ns on 7 GATE pins with the D pins
alone, and met on r18eco3 with both.

The ECO gained three steps. Port registers more than 0.3 ns from their clock's mean are moved to a
nearby clock net of the same branch, SRAM pins near their slew or load limit get a buffer of their
own, and setup and hold are repaired to margins (0.3 ns and 0.12 ns) that cover the gap between the
ECO's estimate and extraction. The first form stopped in ``repair_design`` (EST-0104) after the
moves, because the reconnected nets' parasitics were invalid; the ECO now estimates every net again
and reads the extracted SPEF once more. On r18eco3 some SRAM pins that the ECO's estimate put just
inside their limits came out over once routed, which is why the pin buffers take every pin within a
margin of its limit.

The first clean clone (r19a, commit 1782c3d) stopped in the clock tree stage with the same message in
``remove_buffers``: the register port branch's new delay stages had no estimate. Both branch edits now
estimate afterwards.

r18eco3 and r19
---------------

r18eco3 is r18's routed database with the ECO of commit dad1d7c (``signoff --only slack,clocks,
electrical,constrained,exceptions``). r19 is the flow of commit a3cdd6a, built in a clean clone in
61 minutes; its ECO stage stopped with EST-0104 and ran again after the clone was brought to
dad1d7c, which changed only the ECO's scripts, so make rebuilt none of the flow stages.

.. list-table:: Sign-off figures (ns unless noted)
   :header-rows: 1

   * - Figure
     - r17eco
     - r18eco3
     - r19
     - r20
     - r21
   * - Func setup at slow (endpoints)
     - -0.336 (57)
     - -0.128 (7)
     - -0.023 (2)
     - -0.233 (3)
     - -0.028 (3)
   * - Func hold at fast
     - -0.005
     - -0.062
     - met
     - met
     - -0.020
   * - Shift setup / hold at slow
     - -2.478 / -0.417
     - met / -0.499
     - met / met (-0.062 at fast)
     - met / met (-0.064 at fast)
     - met / met (-0.080 at fast)
   * - Capture setup at slow (endpoints)
     - -1.453 (494)
     - -1.544 (717)
     - -0.792 (120)
     - -0.846 (143)
     - -0.153 (35)
   * - Clock pin slew at typical (pins)
     - 1,536.9 ps (46)
     - 356.9 ps (3)
     - 346.0 ps (3)
     - met (81.2 ps)
     - met (76.0 ps)
   * - Port skew func / capture / shift_clk3
     - 0.503 / 0.596 / 0.826
     - met / 0.673 / 0.816
     - met / 0.534 / met
     - 0.545 / 0.573 / met
     - 0.585 / 0.563 / met
   * - Slew / load misses at slow
     - 23 / 30
     - 1 / 2
     - 0 / 1
     - 0 / 1
     - 1 / 2

In r19 the scan clock merge buffers and the register port target closed shift-mode hold at slow and
shift_clk3 port skew. Capture setup missed into the macros: in test mode every group clock runs
through its clock gate, merge gate and merge buffer, which reached the muxes 0.46 to 0.78 ns after the
functional path, while the macros keep their functional arrival. Commit 4fa454e delays each mux's A0
input to its A1 arrival (run r21). The three clock pins over the slew limit sit on a net that a port
register had been moved to, driven across a long wire; the moves now skip clock nets with a slew over
0.12 ns at slow at their nearest load (run r20).

r20
---

r20 is commit 05db6af, ``make signoff`` from start to end in a clean clone in 1 h 54 min (flow and checks 55 min,
ECO 29 min, sign-off 19 min, own checks 12 min): SIGNOFF OPEN with 25 checks passed, and all six own
checks pass. The skipped clock nets closed the clock pin slew (81.2 ps at typical), but
``lane_group[1].hd_q[3]`` then found no net to move to and set func port skew at 0.545 ns. The ECO's
setup repair stopped at -0.093 ns on its estimate (RSZ-0062), and sign-off measured -0.233 ns on three
endpoints. The SRAM pin buffers left one slew miss (0.598 ns against 0.595 ns) and one DOUT load of
71.4 fF.

r21
---

r21 is commit 4fa454e, ``make signoff`` from start to end in a clean clone, run next to r20's
sign-off and a CI dry run. The capture balance added 8, 8, 7, 8 and 5 buffer stages ahead of the
muxes' functional inputs, and the macro advance then removed 15 delay buffers instead of 50, so that
the macros stay 0.78 to 1.01 ns ahead of the later mean::

    [INFO FLW-0951] u_scan_clock.gen_group\[0\].u_select.u_cell: A1 0.781 ns behind A0 at slow, now 0.012 ns after 0 gate delay buffers removed and 8 A0 buffers added.
    [INFO FLW-0971] Clock at slow, advanced: registers 4.671 ns on the mean, macros 3.660 to 3.891 ns, so 0.781 to 1.011 ns ahead.

Capture setup went from -0.846 to -0.153 ns, and the verdict is SIGNOFF OPEN with 25 checks passed
and all six own checks passing. The mutant check ran with the bench's lookup set (commit fa882ee) and
caught 29 of 30 mutants and 19 of 20. Every miss left is under 0.16 ns or one pin or register, and is
listed in ``signoff/pending``. ``make handoff`` built all 22 views on r21 in 140 s. Not run on r21: the stricter antenna deck, a
comparison of the hand-off models' slacks with sign-off's, and a second ECO round.
