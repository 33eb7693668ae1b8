Timing ECO reruns on r29's routed layout (runs r30 to r35)
==========================================================

This record covers the timing ECO's new steps for release 1.2, each run on run r29's routed
database (the flow's ``5_route.odb`` of a clean ``make signoff`` at f326383, whose stages up to the
GDS no later commit changes), and one trial of the clock tree stage on r29's placement. None of
these runs is a clean ``make signoff``: each is ``make flow-eco`` (or later ECO rounds) in a fresh
clone, with ``build/`` a new folder and ``ECO_SOURCE`` pointing at r29's base results, followed by
sign-off of the ECO's layout where named. The flow and the ECO repeat exactly at 8 threads, so a
clean ``make signoff`` of the same commit would make the same layout. Figures are sign-off's where
a sign-off run is named, and the flow's own otherwise.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - r29-cts1
     - Trial, not committed: r29's placement through the clock tree stage at 4 threads with an
       ``sg13g2_buf_16`` on the way to every clock net whose loads' centre lay more than 400 um from
       its driver (146 added). Rejected, see "Register spread".
   * - r30
     - ``make flow-eco`` at 69782dc (8 threads, 76 min 47 s), then sign-off with ``--record`` at 6
       threads beside the own checks, the proof against release 1.1's RTL, the shift spacing check,
       ``make clock-breakdown`` and the spread check (the steps of ``scripts/signoff_release.sh`` as
       it stood before commit 81a6dd8, without the release run).
   * - r31
     - ``make flow-eco`` at 07d3590 (r30's ECO with the shift balance's delay cell). Not signed off:
       it showed two faults of r30's steps (below), fixed before r32, and its balance figures are
       given here.
   * - r32
     - ``make flow-eco`` at 4b80eaa (8 threads, 63 min), then sign-off as for r30 at 8 threads.
   * - r33
     - Later ECO rounds at bb3f824 on r32's final layout (``make flow-eco-finish ECO_ROUND=5_trim``,
       r32's ``6_1_fill`` as ``5_trim_1``): the shift trim on the extraction and the drivers near
       their load limit. Stopped in its first round's legalization (below).
   * - r34
     - The same later rounds at 5002a9e on r32's final layout. Stopped after its first round, whose
       extraction showed the trim to have widened the spread (below).
   * - r35
     - The same later rounds at 7fb4121 on r32's final layout. Stopped after its first round's
       extraction, with the trim off by default since (commit df302c1).

The ECO's steps
---------------

r29's sign-off failed on slack, clocks, electrical and goals. Each new step answers one of those
misses, read from r29's paths and layout (physical design, section "ECO on the routed layout"):

* Shift setup (-0.666 ns): the SRAM output registers near a miss of the shift mode bound move
  beside their pins. On r29's ECO input six were within 0.25 ns, ``u_hd_pair1.b_dout_q[0][10]``
  595 um from its pin through seven buffers at -1.984 ns. r30 to r32 moved the same six (FLW-0945),
  removing 7, 7, 2, 2, 2 and 0 buffers.
* Shift hold of the register port (-0.986 ns): the register port's branch as in commit 8a20b76, and
  delay cells ahead of the scan inputs still near a shift hold miss after the functional hold
  repair.
* Port skew of ``u_bch_chien1.coefficient[0][7]`` (0.528 ns): an ``sg13g2_buf_8`` beside
  ``u_bch_chien1.u_store_gate``, which drove 0.101 pF at 0.645 ns of slew (FLW-0948).
* A_MEN slew of ``u_pin_pair0``'s SRAMs (0.6096 ns against 0.5952 ns): the SRAM pin buffers take
  pins within 20% of their slew limit (113 pins buffered in r30 and r32, 88 in r29).
* Setup goal (+0.060 ns in func against +0.100 ns): r29's worst func path was the same SRAM output
  path as the shift miss.

Two faults of r30's steps were found in its log and fixed before r32:

* The scan hold delays took the shift mode's port paths as they stood in a session that reads the
  constraints with ideal clocks, where the port delays do not count from the registers' mean
  arrival. Paths from the scan_in ports then read down to -1.67 ns of hold (one of them checked by
  hand: ``scan_in[14]`` into ``u_pin_pair1.b_bm[40]``, its chain's first flop, at -0.727 ns at slow
  on r29's layout before its ECO with the shift constraints read so, where sign-off of r29 found no miss),
  and 17 scan inputs got chains of up to four ``sg13g2_dlygate4sd3_1``. On the extraction of r30's first round 16 scan
  inputs, timed in the flow's constraints at ``core_clk``'s 7.0 ns, missed setup by up to 1.253 ns
  (``u_pin_pair1.b_bm[40]``), and the next round sized such cells down to ``sg13g2_buf_1``. The
  list now holds paths between registers only (commit 4b80eaa), and a delay goes in only where the
  scan path's setup keeps the ECO's margin (commit 40589d2). r32 put 14 delay cells in, one
  ``sg13g2_dlygate4sd3_1`` ahead of ``u_reg_if.request_we`` (-0.254 ns at slow, -0.200 ns at fast on
  the ECO's estimate) and 13 ``sg13g2_dlygate4sd1_1``.
* The report after those delays read the extraction again over the repaired nets, which restored
  their old networks (r30 logged -2.649 ns of setup from that alone; the route that follows takes
  no parasitics). The nets changed since the extraction are now estimated again (commit 8c51de4).

r31's balance also showed that the register port's first further stage adds less than the next,
because it takes the place of the ``sg13g2_buf_8`` driver as the gate's load: its model put seven
stages within 0.013 ns of group 3 at slow, and they came 0.136 ns after it. The stages beyond the
first are now counted as group 3's (commit 8721c8b); in r32 the port came +0.014 ns at slow and
+0.077 ns at fast from the rest of group 3 on the ECO's estimate.

Shift balance
-------------

All three ECO runs measured the same ECO input. With the copies of the tree builder's delay buffers
and one stage, the groups' means were 3.730, 3.713, 3.598 and 3.769 ns at slow and 1.570, 1.576,
1.567 and 1.648 ns at fast. A further stage added 0.122 ns at slow and 0.051 ns at fast in every
group, and the delay cell (r31 and r32) 0.564 to 0.579 ns at slow and 0.244 to 0.251 ns at fast,
a ratio of 0.433 against the stage's 0.418.

.. list-table:: Shift balance on the ECO's estimate, and sign-off (ns)
   :header-rows: 1

   * - Run
     - Chosen ({driver, stages, delay cells} for groups 0 to 3)
     - Estimate, slow / fast spread
     - Sign-off, slow / fast spread
   * - r30
     - {buf_4 1} {buf_4 1} {buf_4 2} {buf_8 1}
     - 0.020 / 0.065
     - 0.078 / 0.071
   * - r31
     - {buf_4 1 1} {buf_4 1 1} {buf_8 2 1} {buf_4 5 0}
     - 0.032 / 0.043
     - not signed off
   * - r32
     - as r31, register port 6 stages
     - 0.036 / 0.043
     - 0.085 / 0.045

r30's sign-off put the groups' means at 3.775, 3.717, 3.756 and 3.794 ns at slow, 0.045 to 0.061 ns
later than the estimate for groups 0, 2 and 3 and equal for group 1. The estimate takes each net
that the ECO adds on placement, and the route lays the shift branches' nets otherwise. A
measurement on r30's final extraction in the trial of commit 6be8050's trim gave sign-off's figures
to the picosecond (3.775, 3.717, 3.756 and 3.794 ns), so the later rounds now measure on their
input's extraction. That trial, trimming by stage counts alone, reached only 0.071 ns from 0.078 ns
(stage steps of 0.122 ns at slow and 0.051 ns at fast), and the trim was then given the driver and
the delay cell of each branch as further choices (commit bb3f824, runs r33 to r35, below). r32's
sign-off put its means at 4.400, 4.350, 4.315 and 4.366 ns at slow, 0.106, 0.058, 0.049 and
0.108 ns later than the balance's estimate.

Register spread
---------------

r30's registers arrive from 2.744 to 4.111 ns at slow (1.367 ns, against 1.411 ns in r29), the
store gate's buffer having brought ``u_bch_chien1``'s 62 registers earlier. The spread lies inside
the four ungated register trees below the groups' OR gates, not between branches. On r29's
sign-off paths (func, slow) the gated branches each span 0.01 to 0.6 ns, while the registers below
group 3's OR gate with no clock gate of their own (1,187 registers) span 2.829 to 4.109 ns,
group 0's (711) 2.892 to 3.814 ns, group 2's (1,267) 2.698 to 3.504 ns and group 1's (1,008) 2.983
to 3.628 ns. These trees reach registers over the whole die, and the tree builder leaves nets whose
loads all lie far from their driver: at r29's clock tree stage 132 clock nets had their loads'
centre more than 300 um away, up to 1,168 um
(``clknet_5_21__leaf_u_bf_array.lane_group[3].u_data_gate.clk_regs``).

Trial r29-cts1 put an ``sg13g2_buf_16`` on the way to each such net beyond 400 um. On the
placement estimate after the clock tree stage its registers spread over 1.314 ns (2.810 to
4.124 ns) against r29's 1.200 ns (2.684 to 3.884 ns) at the same point, with the 1st to 99th
percentile 2.953 to 3.653 ns against 2.841 to 3.598 ns. Setup and hold after the stage were -0.085 and
-0.314 ns against r29's -0.020 and -0.166 ns. The repeaters added stages on the long branches
(the latest register, ``u_load_syndrome.data_group[2].input_q[8]``, passed four of them), so the
tail grew; the trial was rejected and its code is not in the repository.

Sign-off of r30 and r32
-----------------------

.. list-table:: Sign-off figures (ns, mW, um2) against r29
   :header-rows: 1

   * - Figure
     - r29
     - r30
     - r32
   * - Verdict
     - FAIL: slack, clocks, electrical, goals
     - FAIL: capacitance at ``_112104_/Y`` 307.6 fF against 300 fF; the rest only the pending rows
       under which nothing failed
     - FAIL only on the pending rows under which nothing failed (every check's items passed)
   * - Setup, func at slow / shift at slow
     - +0.060 / -0.666
     - +0.164 / +0.232
     - +0.151 / +0.223
   * - Hold, func at fast / shift at fast
     - met / -0.283
     - +0.090 / +0.028
     - +0.047 / +0.009
   * - Port skew, func ``core_clk`` at slow
     - 0.528
     - 0.396
     - 0.420
   * - Clock network power / power
     - 30.61 / 92.31
     - 30.60 / 92.31
     - 30.59 / 92.31
   * - ``core_clk`` registers' mean, slow / fast
     - 3.231 / 1.388
     - 3.254 / 1.400
     - 3.252 / 1.401
   * - Cell area
     - 1,116,371
     - 1,117,034
     - 1,116,154
   * - Shift groups' means apart, slow / fast
     - 0.054 / 0.065
     - 0.078 / 0.071
     - 0.085 / 0.045
   * - Registers' spread at slow
     - 1.411
     - 1.367
     - 1.403
   * - Own checks; proof against release 1.1's RTL
     - 6 of 6; PASS
     - 6 of 6; PASS
     - 6 of 6; PASS

r30's one electrical miss is an ``sg13g2_inv_1`` (``_112104_``, output of
``u_hd_pair1.a_dout_q[0][51]``) driving loads 1,040 um away; the ECO's extraction had shown the
one load miss from its first round on, and the later rounds only sized for setup. They now give
such drivers the next drive strength (commit 5c0291c). r32's layout had no such miss. The thinnest
hold of r32, +0.009 ns at fast in shift mode, is ``u_reg_if.request_toggle`` into
``u_reg_file.u_request_sync.meta``, between the register port's branch and group 3. The sign-off
runs took 26 minutes (r30, 6 threads) and 22 minutes (r32, 8 threads); the own checks 11 minutes
beside them.

Later rounds with the shift trim (r33 to r35)
---------------------------------------------

On r32's final extraction the groups' means were 4.400, 4.350, 4.315 and 4.366 ns at slow and
1.840, 1.841, 1.873 and 1.885 ns at fast, sign-off's figures. r33 (commit bb3f824) added its trim's
stages at the end of each branch, where a new stage takes over the routed wire to the OR gate, and
measured a further stage there as 0.091 to 0.245 ns at slow (0.245 ns on the register port's 1 mm
wire), since that wire could then only be estimated on placement. Its first later round then
stopped in legalization (DPL-0033): the trim's measurement had taken each delay cell out and put it
back, and the legalization kept three of them locked on top of their neighbours. Commit 24cbb0e
puts the trim's stages at the front of each branch and swaps the wire's driver in place, and commit
5002a9e leaves every cell that the balance or the trim creates free for the legalization. With
them (r34) a front stage measured 0.117 to 0.121 ns at slow and 0.049 to 0.054 ns at fast, and the
trim swapped the drivers of groups 0 and 3 (modelled spread 0.041 ns; 0.049 ns at slow and 0.044 ns
at fast measured after it, with the changed nets estimated on placement). Once routed, the second
round's measurement on the extraction put the means at 4.462, 4.337, 4.314 and 4.350 ns at slow
(0.148 ns apart) and 1.861, 1.835, 1.872 and 1.881 ns at fast: group 0 came 0.062 ns later instead
of 0.044 ns earlier. The trim's measurement had taken the delay cells of groups 0 to 2 out and put
them back, and a cell put back stands elsewhere once legalized, so those branches' wires were laid
anew. Commit 7fb4121 undoes every measurement exactly: a delay cell is only put in where a branch
has none, and taken out again; a front stage is added and taken out; a driver is swapped and swapped
back. r34 was stopped there.

r35 ran that trim. Its measurement gave the same further stage and driver effects as r34's, and
the trim chose the same changes (the drivers of groups 0 and 3 swapped to ``sg13g2_buf_8``,
modelled 0.041 ns, 0.045 ns at slow and 0.043 ns at fast measured after it). The next round's
measurement on the extraction put the means at 4.451, 4.344, 4.314 and 4.335 ns at slow (0.137 ns
apart) and 1.858, 1.838, 1.872 and 1.875 ns at fast (0.037 ns): group 0 came 0.051 ns later instead
of 0.044 ns earlier, once its wider driver had been legalized and its wire routed again, and group
3 0.031 ns earlier against 0.052 ns modelled. The same measurement also showed that counting every
earlier change as touched biased it: the delay cell variant, which changed only groups 3 and the
register port, read -0.037 ns on groups 0 and 1 (fixed in commit 094450f, not run). A change
measured in place does not predict the routed result at the scale of the target, so the trim is
off by default (``ECO_SHIFT_TRIM``, commit df302c1), and the later rounds only log the means on
their extraction. r35 was stopped there. No layout with a trim was signed off.

Sign-off of r32's layout with main's configuration
--------------------------------------------------

With the four pending rows removed (they failed only because nothing failed under them), a plain
sign-off of r32's layout from a clone of commit 4034032 (``signoff run signoff/chimaera_ecc.toml
-j 8``, 23 min 19 s) gave SIGNOFF PASS with 31 checks passed, the record included (the figures of
``runs/signoff.csv``, which r32's own run had written), and rebuilt, levels and faults not
applicable. ``signoff run --release`` on the same layout and commit then gave SIGNOFF PASS with 31
checks passed in 19 min 51 s, its record check comparing with ``runs/signoff.csv``. The own targets
stay missed: they are the project's scripts, not sign-off's. Neither run is a clean ``make
signoff``, so neither makes a release.

Whether one run gives the record and the release verdict
--------------------------------------------------------

``signoff run --release --record`` on r29's layout stopped at once: "CI and releases compare
figures with the record; write it in a run of your own". A release run repeats every check of a
plain run, so ``make signoff`` now runs the release alone (commit 81a6dd8), and ``make
signoff-record`` writes the record in a run of its own on the same commit's layout.

Not run or not checked
----------------------

* No clean ``make signoff`` of these commits was run; the flow stages are r29's.
* r31 was not signed off. r30's and r32's sign-off ran without ``--release``.
* The kit's stricter antenna deck was not run on these layouts.
