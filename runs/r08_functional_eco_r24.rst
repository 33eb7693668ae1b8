Functional ECO of release 1.1, run r24
======================================

Release 1.1 lets a register write clear CODEWORDS and FAILURES. Run r24 made it on run r23's final
database, the layout of release 1.0, and signed off both releases with ``scripts/signoff_releases.sh``,
the part of ``make signoff`` that follows release 1.0's timing ECO. It ran in the working copy with
r23's ``eco`` results copied into ``build/``, not as one ``make signoff`` from a clean checkout.

The cones
---------

``flow/eco_cone.py`` found 64 changed registers in the patched netlist, and 310 gates in their fan-in
cones with 78 inputs, all of them register outputs (the counters themselves, ``request_addr``,
``request_we``, ``request_seen``, ``ack_toggle``, ``reg_alive``, ``status_sent`` and
``status_success``). The same walk over release 1.0's netlist finds 194 gates and 66 inputs. The
patched RTL synthesized in 56 s, and a second synthesis gave the same netlist.

Attempts on the way
-------------------

The first edits stopped before a routed layout:

- ``global_route -end_incremental`` crashed with signal 11 in ``grt::GlobalRouter::updateDirtyRoutes``
  after the edit had destroyed the dead nets inside the router's incremental session.
- Started after the edit, the session stopped with GRT-0010 (``clear_cell_309`` is not placed).
- With the new gates placed first, the layout was written only up to FLW-0996 (the ECO left unrouted
  nets). Five new two-pin nets had no global route. In a session of their own, connecting their
  pins again or moving a cell and back left them unrouted ("rerouting 0 nets"), while destroying and
  making the net again routed it ("rerouting 1 nets", six guides). The edit now makes every changed
  net anew after the session has started.

The routed edits then missed setup by far, because the new gates stood in the wrong places:

.. list-table:: Edits of the cones, routed and extracted, slow corner
   :header-rows: 1

   * - Commit
     - Placement of the new gates
     - Estimate after repair (ns)
     - Extracted setup (ns)
     - Slew / load misses
   * - 3d2a77f
     - mean of every pin on the gate's nets, repaired before legalizing
     - +0.066
     - -2.274
     - 0 / 0
   * - cc5c9d9
     - mean of the registers that the gate feeds, repaired on the extraction's old networks
     - +0.090
     - -4.511
     - 44 / 17
   * - 23a129b
     - mean of the removed gates that fed the same registers
     - +0.090
     - -1.242
     - 20 / 12

The counters' flops lie up to 400 um apart (``codewords[0]`` at x = 20.6 um, ``codewords[30]`` at
x = 181.9 um), and at 3d2a77f the gate that drives ``codewords[30]/D`` stood 360 um from it. At 23a129b
the carry chain stood where release 1.0's placer had put the old one, but the address decode, which
no old gate had, stood at the counters and loaded ``request_addr[3]`` with 0.464 pF against the
limit of 0.300 pF. Run cc5c9d9 also stopped at its end with "invalid command name held", because its
script was edited while OpenROAD was still reading it.

From 90a4ab2 the gates that only other registers drive stand at their drivers, and a repair round on
the extracted parasitics follows the edit.

The run at 90a4ab2
------------------

``make flow-clear`` took 51 minutes at 8 threads. The edit placed 29 gates at their driving
registers, added 310 gates and 11 buffers for fanout, and its setup repair estimated +0.090 ns::

    [INFO FLW-0976] Added 310 cells and removed 196.
    [INFO FLW-0980] Placed 29 gates at the registers that drive them.
    [INFO FLW-0978] After the edit: setup -2.881 ns at slow, hold 0.265 ns at slow and 0.076 ns at fast, 33 slew and 0 load misses.
    [INFO FLW-0978] After setup repair: setup 0.090 ns at slow, hold 0.265 ns at slow and 0.076 ns at fast, 0 slew and 0 load misses.
    [INFO FLW-0968] 5_clear_edit on extracted parasitics: setup -3.702 ns (total -85.719 ns) at slow, hold 0.265 ns at slow and 0.076 ns at fast, 11 slew and 5 load misses.

The long nets from the decode at the register port to the counters, about 640 to 770 um, carried up
to 0.466 pF once routed, which the placement estimate had not seen. The repair round on the extracted
parasitics buffered them and repaired setup, and the layout it routed met timing when extracted, so
the three sizing rounds copied it::

    [INFO FLW-0978] After repair_design: setup -1.369 ns at slow, hold 0.265 ns at slow and 0.076 ns at fast, 0 slew and 0 load misses.
    [INFO FLW-0978] After setup repair: setup 0.062 ns at slow, hold 0.265 ns at slow and 0.076 ns at fast, 0 slew and 0 load misses.
    [INFO FLW-0968] 5_clear_1 on extracted parasitics: setup 0.090 ns (total 0.000 ns) at slow, hold 0.265 ns at slow and 0.076 ns at fast, 0 slew and 0 load misses.
    [INFO FLW-0981] Before this round, capture mode: setup 0.043 ns (total 0.000 ns, 0 endpoints) at slow, hold 0.206 ns at slow and 0.058 ns at fast.
    [INFO FLW-0983] Setup and hold are met in both modes; 5_clear_1 is written unchanged.

.. list-table:: Stage times of the functional ECO, 8 threads, beside other runs at 7 threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - Cones from the patched netlist
     - 0.3
   * - Edit, placement, repairs, route (8.0) and one antenna round (6.7)
     - 16.7
   * - Extraction of the edit
     - 1.7
   * - Repair round, route (5.8) and one antenna round (6.8)
     - 14.6
   * - Three sizing rounds with their extraction, each copying its input
     - 8.8
   * - Extraction, final report and GDS
     - 8.9

Sign-off
--------

The first sign-off of release 1.1 failed only its frozen check, and was stopped::

    fail placement: 1 changes: u_egress.status_sent$_DFF_PN0_ (was 32.64 1288.98 R0, is 32.16 1288.98 R0)

The repair round had sized that flop up, and legalization moved it by one site. It is listed in
``frozen.except`` with its reason. Run again, release 1.1's sign-off gave::

    PASS  frozen       7 of 7 items passed, 290 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS chimaera_ecc_clear: 30 passed; not applicable: rebuilt, levels, faults, record

It took 32 minutes at 8 threads, with the own checks beside it. The release run that followed, in
its own folder, took 35 minutes::

    SIGNOFF PASS chimaera_ecc_clear: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Release 1.0 before and release 1.1 after, sign-off of run r24
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at slow, func / capture / shift / bist (ns)
     - +0.090 / +0.076 / +0.320 / +0.090
     - +0.090 / +0.043 / +0.320 / +0.090
   * - Hold at fast, func / capture / shift (ns)
     - +0.087 / +0.051 / +0.022
     - +0.088 / +0.064 / +0.020
   * - Hold at slow, func / shift (ns)
     - +0.303 / +0.032
     - +0.274 / +0.079
   * - Port skew, func / capture / shift (ns)
     - 0.414 / 0.490 / 0.405
     - 0.441 / 0.491 / 0.421
   * - Cell area (um2)
     - 1,178,150
     - 1,179,135
   * - Workload power (mW)
     - 126.93
     - 126.96
   * - Cells added / removed / resized / moved, nets rerouted
     -
     - 331 / 196 / 1 / 1, 735 (bounds 351, 31 and 1,400)

Mutants and coverage on the patched RTL gave 96.7% / 95% and 97.9% / 97.1%, as on release 1.0, and
the two survivors are release 1.0's (the inverted latch clock and the egress flush, both with their
written reasons in the test plan). No survivor lies in the changed code. All six own checks passed on
release 1.1's layout, and ``make handoff`` built its 22 views in 295 s (HANDOFF PASS). Release 1.0's
sign-off of r24 (at 3d2a77f, 4 threads beside the ECO) took 46 minutes, its own checks 19 and its
release run 51.

Not run or not checked
----------------------

- No ``make signoff`` from a clean checkout ran both releases. The functional ECO at 90a4ab2 and
  release 1.1's sign-off steps were started by hand in the working copy, after
  ``scripts/signoff_releases.sh`` had signed off release 1.0 and its own ECO attempt had failed.
- The stricter antenna deck was not run on release 1.1's GDS within r24. Run afterwards with klayout
  at 4 threads on r24's release 1.1 ``6_final.gds`` (23 minutes), it gave the same 52 Ant.b markers
  on the same 12 gate shapes as on r23's GDS, largest per-layer ratio 168.9 (Metal4, at the gate at
  (1226, 774) um).
- Stage times were taken while other runs shared the machine, so they are upper bounds.
