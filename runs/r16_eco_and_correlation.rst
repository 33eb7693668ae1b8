ECO on the routed layout and parasitic correlation (r16)
=========================================================

Run r16 was routed without the repairs at global route, so its sign-off found 418 slew and 215 load
misses and -3.567 ns of setup at the slow corner. The ECO in ``flow/eco.tcl`` repairs those on the
routed layout. Its earlier tries stopped in detailed route with DRT-1010. The runs below found
the cause, made the ECO route to a clean layout (variants r16eco_a and r16eco_b), and compared the
flow's parasitic estimates with the extraction on the nets of the misses.

Slanted wires in the ECO's route (DRT-1010)
-------------------------------------------

No database of r16 holds a slanted wire. Every signal wire of 5_2_route, 5_3_fillcell, 5_route,
6_1_fill and 6_final was decoded with the branches followed from their junctions, and none had a
segment that is neither horizontal nor vertical. The detailed router writes each segment as a path
of its own, with the pin end extended.

The slanted segments are made in the ECO's own session, by ``extract_parasitics``. Its RC segment
generation (RCX-0436) rewrites the wire of every net as one tree whose branches start at junctions,
and drops the router's patches (sign-off help, topic layout, section routing). Net ``net38075``, at
the pin edge of hd pair 2's first macro, was 35 paths of one segment or one via each and two
patches after the router, and one tree of eight branches without the patches after extraction.
The segment that the earlier ECO reported on it, from (1812.83, 148.18) to (1812.32, 148.68), joins
the pin end of one of those branches to the junction that the branch starts from. The same check
on 6_final found 758 nets with a branch that leaves its junction on a slant once the layout was
extracted.

To confirm it, 6_final.odb was read, extracted and routed again in one session with no repair at
all. The router reported DRT-1010 23 times in the first part of its first iteration, after which
the run was ended::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(109.675, 148.18) end=(108.48, 149.52), layer Metal2 on net net3473
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(228.96, 148.18) end=(228.48, 148.68), layer Metal2 on net _017047_
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(825.6, 1499.82) end=(827.04, 1522.92), layer Metal2 on net reg_rdata[22]

One end of each reported segment lies on a macro's pin edge (y = 148.18, 268.44, 562.12, 672.38,
966.06 or 1076.32 um) or on the die's north edge at a port (y = 1522.92 um), where the router ends
wires on off-grid pins. The earlier ECO extracted in the session that routed, which is why the
segments appeared only when the router read the wires back, on nets that the repair had not
touched.

The ECO now extracts in a session of its own (``flow/eco_extract.tcl``), and the routing session
only reads the SPEF. It starts from the route stage's 5_route.odb, and it fails before routing if
any wire is slanted as the router would read it (FLW-0993).

The ECO
-------

``make flow-eco`` copies the route stage's database of the run into the ECO variant, and then runs:

1. ``flow/eco_extract.tcl`` on the copy: extraction with the kit's rules and sign-off's cut
   resistances, one SPEF per corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as
   sign-off scales it, and the worst slack.
2. ``flow/eco.tcl``: fillers removed, incremental global route started, every net estimated on its
   global route and the SPEF annotated over that estimate, then ``repair_design``, setup repair
   (sizing, pin swaps and buffering), hold repair at a margin of 0.02 ns. Untouched cells are locked
   for the legalization, the wires of changed nets are taken up, and the router and up to three
   antenna rounds run. Any router violation, a missing violation report, an unrouted net or a
   slanted wire stops it. Fill and ``global_connect`` follow, and 6_1_fill.odb is written.
3. ``flow/eco_extract.tcl`` on 6_1_fill for the slack after the ECO, then the flow's final report
   and GDS.

For r16 the command was::

    make -f flow/Makefile flow-eco ECO_SOURCE=build/flow/results/ihp-sg13g2/chimaera_ecc/r16 \
      ECO_WORK=<work folder> ECO_VARIANT=r16eco_b NUM_CORES=4

The extraction of step 1 gave sign-off's figures exactly::

    [INFO FLW-0968] 5_eco_in on extracted parasitics: setup -3.567 ns (total -1156.648 ns) at slow,
    hold -1.185 ns at slow and -0.822 ns at fast, 418 slew and 225 load misses.

r16eco_a ran the first form of the script, which read the SPEF without an estimate under it. Its
``repair_design`` then failed to buffer the long nets (RSZ-0075, over 1,000 times) and left 147 slew
and 153 load misses. r16eco_b estimates on the global routes first, and its buffering works.

Both variants routed to zero violations with no DRT-1010, and their antenna rounds left no net.
The figures after the ECO come from ``flow/eco_extract.tcl`` on each variant's 6_1_fill.odb, with
both corners in one session. The miss counts cover both corners, which is why the input shows 225
load misses where sign-off counted 215 at slow.

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, extracted)
     - r16, ECO input
     - r16eco_a
     - r16eco_b
   * - Worst setup at slow (ns)
     - -3.567
     - -1.300
     - -0.989
   * - Total negative setup slack (ns)
     - -1156.6
     - -111.5
     - -41.8
   * - Worst hold at slow / fast (ns)
     - -1.185 / -0.822
     - -0.340 / -0.439
     - +0.059 / -0.175
   * - Slew / load misses (pins, both corners)
     - 418 / 225
     - 181 / 153
     - 59 / 113
   * - Buffers added by repair_design and setup repair
     -
     - 47
     - 198
   * - Cells resized
     -
     - 403
     - 202
   * - Hold buffers
     -
     - 607
     - 563
   * - Nets rerouted / antenna diodes added
     -
     - 2,502 / 104
     - 3,426 / 153
   * - Router violations / antenna nets at the end
     - 0 / 1
     - 0 / 0
     - 0 / 0

r16eco_b's ECO session ended its steps as follows::

    [INFO FLW-0991] After repair_design: setup -1.914 ns (total -614.594 ns) at slow, hold -1.185 ns
    at slow and -0.822 ns at fast, 46 slew and 111 load misses.
    [INFO FLW-0991] After hold repair: setup 0.000 ns (total 0.000 ns) at slow, hold 0.080 ns at
    slow and -0.093 ns at fast, 45 slew and 104 load misses.
    [INFO FLW-0968] 6_1_fill on extracted parasitics: setup -0.989 ns (total -41.808 ns) at slow,
    hold 0.059 ns at slow and -0.175 ns at fast, 59 slew and 113 load misses.

The flow's own final report reads a single SPEF without the corner scaling, and gives -0.48 ns of
setup (total -5.41 ns) for r16eco_b and -0.76 ns for r16eco_a.

Setup met on the estimate and missed by 0.989 ns once routed and extracted, at
``u_bch_bm.lambda_queue[0][47]``. The repaired nets were estimated on their global routes with the
platform's layer RC, which is low on Metal5 (see below). Hold repair stopped with RSZ-0064 at
-0.093 ns at fast, and the worst hold after routing is -0.175 ns at
``u_hd_pair0.u_mbist_pair.b_ren_q``. The ECO does not close r16 in one round.

Run times of r16eco_b, on 4 threads while other runs shared the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Extraction of the input (``eco_extract.tcl``, with loading)
     - 1.1 (about 2)
   * - Estimate on the global routes and reading both SPEFs
     - 0.9
   * - ``repair_design``
     - 0.4
   * - Setup repair
     - 0.6
   * - Hold repair
     - 1.3
   * - Legalization, wires taken up, incremental global route
     - 0.1
   * - Detailed route
     - 17.8
   * - Antenna repair and route, rounds 1, 2 and 3 (73, 3 and 1 nets)
     - 11.5, 10.3 and 11.4
   * - Fill and writing
     - 0.3
   * - Extraction of the result
     - 1.0
   * - Whole target, to the extraction of the result
     - 58
   * - Final report and GDS
     - 6.0 and 0.2

r16eco_a took 13.6 minutes in detailed route and two antenna rounds of 11.4 and 12.4 minutes (52
and 5 nets).

Estimates against extraction
----------------------------

``flow/correlate_parasitics.tcl`` took the 560 pins of the slew and load misses in sign-off's slow
reports of r16 (func mode), which lie on 281 nets. For each net it compared the placement estimate
on 4_cts.odb, the global-route estimate on 5_1_grt.odb and sign-off's slow SPEF on 6_final.odb. The
placement estimate lays a Steiner tree at the signal wire's 0.1731 fF/um, so its length is the
estimated wire capacitance over that figure. The routed length is summed from the database's wires.

The routed nets are much longer than their Steiner estimate, and that is most of the error. Summed
over the 281 nets:

.. list-table::
   :header-rows: 1

   * - Figure (281 nets)
     - Placement estimate
     - Global-route estimate
     - Routed and extracted
   * - Wire length (um)
     - 165,459 (Steiner)
     - 475,805
     - 399,838
   * - Wire capacitance, nominal (fF)
     - 28,636
     - 56,553
     - 77,522
   * - Mean total load of the 215 load-miss nets (fF)
     - 115
     - 222
     - 342 (slow)
   * - Nets above 300 fF
     - 9
     - 86
     - 149 (slow)

The routed length is 2.42 times the Steiner length, and 127 nets are routed at more than twice
theirs (up to 12 times). The extraction's mean capacitance per routed micron is 0.194 fF/um,
against the placement estimate's 0.173, which accounts for a further 12%. The nominal figures
above are sign-off's slow extraction divided by 1.12.

The detours come from the macro columns. Metal2 to Metal4 are blocked over the macros and Metal5
runs east to west, so a net whose pins lie in two channels of one column can't go north or south
through it. Of the 127 nets routed at twice their estimate or more, 89 leave their column through
the channel mouths (its inner end), 74 run through the core margin beyond its outer end, and 26
go around the north end of a column above y = 1370 um. The worst ones, from the summary::

    net3843 12.23 175 2137 32.2,482.6,127.4,562.1 32.2,417.1,1013.3,585.5
    _023207_ 8.05 462 3722 1539.4,690.0,1664.2,1000.0 1006.6,688.0,2356.8,1221.8
    u_hd_pair1.write_data_q[12] 6.73 414 2786 281.3,206.1,294.6,606.9 280.8,168.8,1419.8,606.9

(net, routed over Steiner length, Steiner and routed um, pin box and wire box in um).

The per-micron RC of the estimates is off as well, on Metal5. A least-squares fit of the extracted
capacitance of the 281 nets against their routed length on each layer gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of the routed length
     - Extracted (fF/um)
     - Platform estimate (fF/um)
   * - Metal2
     - 4.6%
     - 0.135
     - 0.169
   * - Metal3
     - 24.9%
     - 0.177
     - 0.183
   * - Metal4
     - 24.6%
     - 0.173
     - 0.166
   * - Metal5
     - 45.8%
     - 0.214
     - 0.086

The router put 46% of these nets' length on Metal5, where the platform's layer figure is 2.5
times too low. On the layers that the router used, the platform's figures give 53,459 fF against
77,522 fF extracted (1.45 times). The global-route estimate therefore has 19% more length than
the routes but 27% less capacitance. The placement estimate's single signal figure is close to the
mean, so there the length is the error.

Placement did not buffer the worst net, ``net40830`` at ``place40831/X``.

Its driver is a ``sg13g2_buf_1`` (load limit 300 fF) at (2084, 992) um in the pin channel of
pin pair 1, added by the placement's ``repair_design`` after the flop
``u_pin_pair1.b_bm[20]$_DFF_P_``. That flop's output net is named ``u_hd_pair2.write_mask_q[20]``,
which indicates that synthesis merged hd pair 2's write-mask register into it. The flop therefore
drives ``B_BM[20]`` of pin pair 1's macro beside it and, through the buffer and ``_170458_``
(``sg13g2_inv_1``), ``B_BM[20]`` of hd pair 2's first macro 752 um to the south, in the column's
southern channel. At placement the net had 0.132 pF and a slew of 0.86 ns (limits 0.30 pF and
2.51 ns), with 5.9 ns of setup slack on the path at ideal clocks, so nothing called for a repair.
Global route laid it over 6,034 um (0.669 pF), but r16 skipped the repairs at global route. The
router laid 4,865 um (Metal5 2,397, Metal4 1,394, Metal3 694 and Metal2 380). The wire leaves
through the channel mouths as far west as x = 933 um, reaches y = 1464 um above the column's north
end and runs along the east edge at x = 2356 um. Sign-off reads 1.037 pF at the buffer and a slew
of 7.70 ns at the inverter's input.

.. list-table::
   :header-rows: 1

   * - ``net40830``
     - Placement (3_place, 4_cts)
     - Global route (5_1_grt)
     - Sign-off (slow)
   * - Wire length (um)
     - 753 (Steiner)
     - 6,034
     - 4,865
   * - Total capacitance (fF)
     - 132 and 133
     - 669
     - 1,037

Not run or not checked
----------------------

- No sign-off run was made on r16eco_a or r16eco_b. Their slack comes from the ECO's own
  extraction, which gave sign-off's figures on r16 exactly, and covers the flow SDC only.
  Shift-mode hold (-2.884 ns on r16), DRC, LVS and the kit's stricter antenna deck were not run on
  either.
- A second ECO round on r16eco_b (ECO_SOURCE at its results, ECO_START = 6_1_fill) was not run.
  Setup (-0.989 ns), hold at fast (-0.175 ns) and 59 slew and 113 load misses remain.
- ``make flow-eco`` has not run end to end in its final form. r16eco_b's target stopped after the
  extraction of the result, because the flow's do-6_final.sdc copies 5_route.sdc, which an ECO
  variant lacks. The target now copies 6_1_fill.sdc itself, and the final report and GDS of both
  variants were run by hand with the same make variables. Both wrote 6_final.gds.
- r16eco_a's session ran the first form of ``flow/eco.tcl``. The script file was changed while that
  session ran, and the session stopped with a Tcl error after its last step had written 6_1_fill.odb
  and its SDC. The rest of its target was run by hand.
- The checks that the ECO adds were seen to fail on bad inputs as follows. The slanted-wire check of
  ``flow/eco.tcl`` found 758 nets on r16's 6_final after extraction and none before. The parsing of
  the router's report found the 15 markers of r16's fifth-iteration report. The scaling of the
  capacitance unit stops on sign-off's slow SPEF, whose unit is already 1.12 pF. The last two ran as
  separate Tcl, not as a failing ECO.
- The router's own reading of the rewritten wires was not traced in its source. The cause above
  rests on the scans, the wire dumps of ``net38075`` and the reproduced DRT-1010.
