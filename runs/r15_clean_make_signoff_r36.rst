Release 1.2: one make signoff from a clean checkout (run r36), and a fourth shift balance attempt (run r37)
===========================================================================================================

Run r36 is one ``make signoff NUM_CORES=8 THREADS=8`` in a fresh clone of commit 3bce1a4, beside the
specification's folder so that the lock check applies, with ``build/`` an empty folder outside the
clone. It synthesized release 1.1's RTL for the proof, built release 1.2 from the RTL to the GDS,
ran the placed-design checks and the timing ECO, and then ``scripts/signoff_release.sh``: the
release sign-off with the own checks beside it, the proof against release 1.1's RTL, the shift
spacing check, the clock breakdown and the register spread check. It started at 20:51 and ended at
00:06 (3 h 15 min).

Verdicts
--------

.. list-table:: Verdicts of run r36
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - Release 1.1's synthesis for the proof, flow to GDS, placed-design checks
     - FLOW CHECK PASS; routed database byte for byte r29's ``5_route.odb``
     - 75
   * - Timing ECO
     - setup +0.168 ns and hold +0.047 ns at fast on its final extraction, GDS written
     - 82
   * - ``signoff run --release``, 8 threads
     - SIGNOFF PASS chimaera_ecc: 31 passed (lock, goals and record included); not applicable:
       rebuilt, levels, faults
     - 25
   * - Own checks, beside the release run
     - 6 passed, 0 failed
     - 14
   * - Proof against release 1.1's RTL (``--only equiv``)
     - the proof passed (``PASS equiv 6 of 6 items passed``), but the step reported status 141:
       see below
     - 1
   * - Shift spacing (``scripts/check_shift_spacing.py``)
     - FAIL: means 0.084 ns apart at slow (0.049 ns at fast), smallest spacing 4.941 ns
     - 0
   * - Clock breakdown
     - PASS: parts add up to sign-off's clock power within 0.1 mW
     - 11
   * - Register spread (``scripts/check_clock_spread.py``)
     - FAIL: 1.414 ns at slow (0.820 ns at fast)
     - 0

``make signoff`` printed ``make signoff: FAIL``. Three steps set that: the two own targets that
stay missed (rows ``own:shift_spacing`` and ``own:clock_spread`` in ``signoff/pending``), and the
proof's step. That step piped sign-off's output through ``tee`` into ``grep -q '^PASS  equiv'``;
``grep -q`` ended at the PASS line, ``tee`` died of SIGPIPE on the notes after it, and with
``pipefail`` the step returned 141 although its log shows the proof passed with 6 of 6 items.
Commit fc0dc85 keeps the run's output whole and reads it afterwards; with stand-in ``signoff``
commands that pass, fail, or exit 2 after a PASS line, the new step returns 0, 1 and 1, and the old
one returned 141 on the passing one. The proof then ran again alone on r36's final netlist at
fc0dc85 (``signoff run signoff/chimaera_ecc_1v1_equiv.toml --only equiv -j 4``, 84 s): PASS equiv,
6 of 6 items, exit status 0.

Release 1.2 is therefore commit 3bce1a4 with run r36: the release sign-off is SIGNOFF PASS and the
own checks pass, and the two own targets listed above are missed.

Figures
-------

Sign-off's figures of r36 (``build/signoff/chimaera_ecc/report.json`` of the release run), against
run r32, the ECO rerun on the same routed layout that ``runs/signoff.csv`` held before:

.. list-table:: Release 1.2 (run r36) against run r32
   :header-rows: 1

   * - Figure
     - r36
     - r32
   * - Setup slack, every mode and corner
     - +0.168 ns (func and capture, slow)
     - +0.151 ns
   * - Hold slack, every mode and corner
     - +0.009 ns (shift, fast)
     - +0.009 ns
   * - Clock network power at the workload
     - 30.57 mW
     - 30.59 mW
   * - Power at the workload
     - 92.30 mW
     - 92.31 mW
   * - ``core_clk`` registers' mean, slow / fast
     - 3.278 / 1.410 ns
     - 3.252 / 1.401 ns
   * - ``reg_clk`` mean, slow / fast
     - 4.168 / 1.586 ns
     - 4.180 / 1.591 ns
   * - ``scan_clk`` mean, slow / fast
     - 0.574 / 0.229 ns
     - 0.574 / 0.229 ns
   * - Shift means, slow
     - 4.398, 4.339, 4.314, 4.369 ns (0.084 ns apart)
     - 4.400, 4.350, 4.315, 4.366 ns (0.085 ns)
   * - Shift means, fast
     - 1.839, 1.837, 1.872, 1.886 ns (0.049 ns apart)
     - 1.840, 1.841, 1.873, 1.885 ns (0.045 ns)
   * - Register spread, slow / fast
     - 1.414 / 0.820 ns (2.743 to 4.157 ns at slow)
     - 1.403 ns
   * - Cell area
     - 1,116,201 um2
     - 1,116,154 um2
   * - Port skew
     - 0.420 ns
     - 
   * - IR drop at the workload (sign-off)
     - 3.36 mV (0.28%)
     - 3.36 mV
   * - Own IR check at 1.25 times, func / shift
     - VDD 13.50 / VSS 11.94 mV; VDD 3.97 / VSS 3.51 mV
     - the same
   * - Hold buffers
     - 3.37% of cell area (2,298)
     - 
   * - Scan chains
     - 16 chains, 7,470 flops, flushed in 1,868 cycles
     - the same

The ECO differs from r32's by the later rounds' driver step for drivers near their load limit
(commit 5c0291c), which found none, and by the commits after it; its first round chose r32's shift
branches and made the same balance figures (3.730, 3.713, 3.598, 3.769 ns at slow with the copies,
4.294, 4.292, 4.266, 4.258 ns as chosen). Its first round's antenna repair took three rounds (19
minutes), and its first later round resized five cells. The record check of the release run compared
with r32's figures and passed; ``make signoff-record`` then wrote r36's figures into
``runs/signoff.csv`` in a run of its own on the same layout.

The stricter copy of the kit's antenna deck (diodes not counted)
ran on r36's GDS at 4 threads in 23 minutes: 64 Ant.b markers on 14 gate shapes, the largest
per-layer ratio 194.5, under 200 (release 1.1, r24: 52 markers on 12 gate shapes, 168.9).

Stage times
-----------

From the logs' modification times and the step lines of ``scripts/signoff_release.sh``.

.. list-table:: Stage times of run r36 (minutes, 8 threads)
   :header-rows: 1

   * - Stage
     - r36
     - r29
   * - Synthesis (release 1.1's and release 1.2's), floorplan
     - 2.5
     - 
   * - Placement
     - 11
     - 
   * - Clock tree stage
     - 17
     - 
   * - Global route
     - 7
     - 
   * - Detailed route, fill, final report, GDS
     - 35
     - 
   * - Flow to GDS, total
     - 73
     - 126
   * - Placed-design checks
     - 1.5
     - 
   * - Timing ECO (first round 55, of which detailed route 14 and antennas 19; later rounds 25)
     - 82
     - 126 (restarted)
   * - Release run with the own checks beside it
     - 25
     - 31 (a plain run)
   * - Proof, spacing, breakdown, spread
     - 12
     - 
   * - ``make signoff``
     - 195
     - about 315

The whole ran within the 5 hours that release 1.2 allows. The flow to GDS took 73 minutes against
r29's 126 on the same commit of its stages and made the same routed database; the machine's load
during r29 is not recorded, and the cause of the difference was not looked into. For part of r36's
timing ECO a trial ECO at 6 threads (r37, below) ran beside it on the same machine, 14 threads on
15 cores.

Shift balance: where the estimate went wrong
--------------------------------------------

The first ECO round balances the shift groups on an estimate: the extraction of its input for the
nets that it does not change, and placement for the nets of the branches that it builds. In r32 the
routed means came 0.106, 0.058, 0.049 and 0.108 ns later at slow than that estimate. To find where,
r32's final database was timed in shift mode one corner a process, as the balance's measurement
does, once with its own extraction (sign-off's figures to the millisecond: 4.3998, 4.3498, 4.3151
and 4.3660 ns) and once with the ECO input's extraction and the nets of the branch cells
(``clk_shift*``, ``clk_reg_port*``) estimated on placement, and the clock paths of one register in
each group were compared stage by stage.

* The shift gates, the functional gates and their tie cells of the scan clock unit stood up to
  22 um (along x and y) from where they stood in the ECO's input. The balance puts each new stage on top of the
  cell that it follows, and leaves them to be legalized. The first legalization after the balance
  is the resizer's own, inside the hold repair, with no cell locked (72,385 cells in its movement
  summary), and the gates had moved by the first round's output. The divider's
  outputs and the gates' clock nets were then laid anew: group 0's divider output net came to
  0.0316 pF against 0.0206 pF (0.050 ns more at slow at that stage alone), group 3's 0.0203 against
  0.0144 pF (0.036 ns), groups 1 and 2 0.025 and 0.016 ns.
* The branches' new nets were estimated without sign-off's capacitance factor (1.12 at slow, 0.88
  at fast), which the extraction that the estimate reads has. Applying it moved the estimated means
  by 0.009 to 0.011 ns at slow.
* The SRAM output register moves after the balance rewire some group tree nets: one of group 3's
  came 0.044 ns later at slow at one stage.

Run r37: legalize before measuring, hold the scan clock unit (trial, not in the flow)
------------------------------------------------------------------------------------

Run r37 is a fourth attempt at the spacing, made from that cause, with three changes to the timing
ECO in a clone of main (the patch is ``runs/r37_trial.patch``; it is not on main): every shift mode
measurement first legalizes the new and moved cells with every other cell of the ECO's input
locked; after the balance the scan clock unit and the branch cells are held LOCKED until the ECO's
own legalization; and the measurement's placement estimate takes sign-off's capacitance factor of
its corner. It ran ``make flow-eco`` on r29's routed database at 6 threads (59 min for the first
round), stopped in its later rounds on a missing variable in the legalization (fixed), and its later
rounds then ran (29 min).

.. list-table:: Shift means of run r37, estimate against extraction (ns)
   :header-rows: 1

   * - 
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Spread
   * - Balance's estimate as chosen, slow
     - 4.464
     - 4.472
     - 4.420
     - 4.435
     - 0.052
   * - Final extraction, slow
     - 4.456
     - 4.510
     - 4.411
     - 4.424
     - 0.100
   * - Balance's estimate as chosen, fast
     - 1.876
     - 1.879
     - 1.919
     - 1.925
     - 0.049
   * - Final extraction, fast
     - 1.871
     - 1.889
     - 1.911
     - 1.913
     - 0.042

The estimate now holds within 0.012 ns for three groups at both corners (r32: 0.049 to 0.108 ns at
slow), and group 1, whose branch has six stages and no delay cell, came 0.038 ns late at slow. The
register port's flops came 0.18 ns earlier than estimated at slow (4.221 against 4.404 ns); they are
56 of group 3's 1,867 flops. But the spread is not better: the balance's own choice was already
0.052 ns at slow on its estimate, where r32's was 0.036 ns.

The choice is limited by the knobs, not by the estimate. Every knob that the balance has (a
further ``sg13g2_buf_4`` stage, an ``sg13g2_buf_8`` driver, an ``sg13g2_dlygate4sd3_1``) changes a
group's mean at fast by 0.34 to 0.43 times its change at slow, while the groups' own trees do not
scale alike: in r37's first measurement, the fast mean less 0.42 times the slow mean is -0.004,
0.004, 0.054 and 0.060 ns for groups 0 to 3. With knobs of the one ratio 0.42, bringing the slow
means within d leaves the fast means at least 0.065 - 0.42 d apart, so both corners within 0.050 ns
need d between 0.036 and 0.050 ns at slow: a window of 14 ps that the steps (0.12 ns a stage, 0.04 ns a
driver at slow) cannot aim at. Meeting the target needs a knob whose delay scales otherwise, such
as a wire whose RC delay dominates (about 0.8 from slow to fast), on groups 0 and 1.

A later round with the shift trim on (``ECO_SHIFT_TRIM=1``) on r37's final layout modelled 0.037 ns
at slow and 0.052 ns at fast after swapping the drivers of groups 1 and 2 and adding a front stage
to the register port, and then stopped in the ECO's legalization (DPL-0033: the register port's
swapped ``sg13g2_buf_8`` on top of ``clk_shift0_delay_1``), as r33 had. It was not run further.

r37 is not signed off, and its changes are not on main: they make the estimate right but not the
spacing, and main builds release 1.2's layout.

Register spread: the late registers
-----------------------------------

In r32's clock breakdown at slow (func mode), the ``core_clk`` registers arrive from 2.725 to
4.127 ns, with 1% of them after 3.809 ns and 56 after 4.0 ns. The late ones hang on split buffers
(``sg13g2_buf_8``) that stand 0.7 to 1.0 mm from the tree buffer that drives them: for example
``clkbuf_5_16__f_u_bf_array.lane_group[3].u_data_gate.clk_regs`` (an ``sg13g2_buf_16``) drives six
split buffers 484 to 1,017 um away, and its stage to ``clock_split_250`` takes 1.03 ns at slow;
``clkbuf_5_9__f_u_bch_chien0.clk_regs`` drives ``clock_split_72`` 946 um away in 0.68 ns. The
tree builder's last level left these sinks far from their driver, and the clock net split then put
its buffers beside the sinks. A next attempt would put a buffer at the far end of such a net, or
make the split count the wire, and judge it on the global route's parasitics rather than on the
placement estimate, on which the one trial so far (r29-cts1) looked worse.

Figures named here come from r36's logs and sign-off unless r32 or r37 is named; r32's and r37's
databases were read in their build folders.
