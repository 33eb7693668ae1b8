Release 1.2.1: run r41 and the timing ECO's repairs of run r40's misses
=========================================================================

Run r41 lays out release 1.2.1 anew from the RTL of commit 7b834f5 (the register port repair with
its test mode hold-off), by release 1.2's flow, and signs it off. Run r40's layout had failed
sign-off on three timing items, and the timing ECO now mends each at its cause. This record gives
the causes, a trial of the mended ECO on r40's routed database (t41), runs r41 and r42 and their
verdicts.

Causes of r40's misses and the ECO's changes
--------------------------------------------

.. list-table:: Run r40's sign-off misses
   :header-rows: 1

   * - Miss
     - Cause, read from r40's reports and a timing session on its final layout
     - Change (commit)
   * - Shift setup -0.232 ns at slow, ``u_hd_pair3.u_hd0_ram`` B_DOUT into ``b_dout_q``, 10
       endpoints
     - The SRAM output register move walks from the register back to the SRAM pin through
       buffers. Each failing path held an ``sg13g2_dlygate4sd3_1`` of the clock tree stage's hold
       repair (``hold45064``, 0.73 ns at slow) at the pin, so the walk stopped and the ECO moved
       none (FLW-0943 for 14 paths). The registers stood about 700 um from their pins. Their
       functional hold at fast had 1.58 ns to spare once routed, so the delay cells served nothing.
     - The walk passes delay cells too, and removes them with the buffers (31d9e4a)
   * - Shift hold -0.007 ns at fast into ``u_reg_file.u_request_sync.meta``
     - The first round's estimate put this input above its 0.06 ns margin. The later rounds, which
       repair on the extraction, did not look at shift mode.
     - The later rounds list the shift mode endpoints on their extraction and mend them
       (31d9e4a)
   * - Slew 2.58 ns at ``clock_split_255/A`` (limit 2.507 ns)
     - A leaf net of ``u_bf_array.lane_group[3]``'s data gate tree drove five split buffers up to
       1,076 um away. ``repair_design`` leaves clock nets alone.
     - Clock nets within 20% of the slew limit on the extraction get an ``sg13g2_buf_16`` halfway
       to their loads (31d9e4a)

Two more changes came from run r41 itself (below): the later rounds buffer SRAM pins within 10% of
their slew or load limit on their extraction (9ae1a36), and a port register past 0.45 ns from its
clock's mean with no net of its branch to take it is fed from its branch's gate through an
``sg13g2_buf_16``, which the later rounds also apply on their extraction (3ffdb97).

Trial t41 on r40's routed database
----------------------------------

``make flow-eco`` of commit 31d9e4a ran on r40's ``5_route`` with r40's input extraction
(``ECO_SPEF_DIR``), 4 threads, from 03:10 to 05:05. It first stopped at the shift balance
(FLW-0933), because with ``ECO_SPEF_DIR`` the shift sessions found no parasitics under the
extraction's names; ``flow-eco`` now copies them there, and the second start ran through. The first
round put a repeater on r40's leaf net (2.661 ns on the ECO's extraction), which moved the ECO's
estimate of hold at fast from -0.579 to -0.148 ns, and moved 14 registers of ``u_hd_pair3``'s SRAM
outputs beside their pins. Its first later round found ``u_request_sync.meta`` at +0.010 ns of
shift hold at fast on the extraction and put an ``sg13g2_dlygate4sd1_1`` ahead of it (FLW-0947).
``signoff run --only timing`` on the result (4 threads, 20 minutes):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 810 s
   PASS  slack        84 of 84 items passed, 813 s
   PASS  clocks       38 of 38 items passed, 1200 s
   figures: period_ns=7 setup_slack_ns=0.15932 hold_slack_ns=0.065699 timed_endpoints=67955 exceptions=21 excepted_endpoints=9297 max_delays_ns=7
   SIGNOFF PARTIAL chimaera_ecc (not signed off): 8 passed; not run: ...

The trial's layout has r40's RTL (62876e6) and is no release.

Run r41
-------

Run r41 is ``make flow-final flow-check NUM_CORES=8 THREADS=8`` in a fresh clone of e38e75a beside
an empty build folder under /var/cache, pinned to cores 0 to 7, then the timing ECO in the same
folder. Its layout is not what one ``make signoff`` of a single commit gives: the first ECO round ran
at 31d9e4a, and the later rounds ran twice more at later commits.

- Flow, 02:53 to 04:22 (88 min): the clock tree stage took 10 min and left setup +0.016 and hold
  +0.050 ns on the global route (r40: -0.041 and -0.686 ns); the route stage took 53 min with its
  antenna rounds. FLOW CHECK PASS, scan chains of 466 and 467 flops.
- ECO at 31d9e4a, 04:24 to 05:47 (83 min): the first round moved
  ``u_hd_pair1.b_dout_q[0][2]`` beside its SRAM pin; the last extraction gave setup +0.160 ns and hold
  +0.075 ns at fast, with one load miss. ``signoff run --only timing`` of that layout (probe p41):
  slack 72 of 72, electrical FAIL (``u_hd_pair1.u_hd1_ram`` B_DOUT[21] drove 67.27 fF against
  64 fF), clocks FAIL (port skew of ``u_bf_array.lane_group[1].hd_q[9]`` 0.772 ns in func against
  0.5 ns, 0.846 ns in shift against 0.6 ns); setup +0.160 ns, hold +0.023 ns.
- Later rounds at 9ae1a36 and 3ffdb97 (SRAM pins near their limits, the port register fallback with
  its buffer beside the register): stopped in the second round, where the register came 1.644 ns
  late once routed and hold stood at -0.912 ns.
- Later rounds at 0a01c7a (the buffer beside the branch's gate), 07:03 to 08:12: the first round
  buffered the SRAM pin and moved the register onto an ``sg13g2_buf_16`` beside its data gate
  (0.851 to 0.369 ns from the mean on its estimate). Its extraction put the register at 0.509 ns,
  and the second and third rounds each hung it on one more buffer beside the gate (0.474 and
  0.567 ns on their estimates; 0.713 ns on the third extraction). No slew or load miss was left.

``make signoff-record`` at 0a01c7a on the final layout (8 threads, 08:12 to 08:33):

.. code-block:: text

   FAIL  clocks       30 of 38 items passed, 1071 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.71538 ns (at most 0.5), u_bf_array.lane_group[1].hd_q[9]$_DFF_PN0_/CLK at 3.746, mean 3.03; 1 of 200 port registers over
           fail slew/func/typ_1p20V_25C: 183.51 ps (at most 150), u_bf_array.lane_group[1].hd_q[9]$_DFF_PN0_/CLK; 1 of 7478 pins over
           fail port_skew/shift/slow_1p08V_125C/shift_clk1: 0.78477 ns (at most 0.6), u_bf_array.lane_group[1].hd_q[9]$_DFF_PN0_/CLK at 4.935, mean 4.15; 1 of 10 port registers over
   figures: ... power_mw=92.16 period_ns=7 setup_slack_ns=0.16026 hold_slack_ns=0.000516 ...
   SIGNOFF FAIL chimaera_ecc (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The same items fail in capture and bist mode. Every other check passed, among them equiv, crossings,
lvs, drc, antenna, electrical 37 of 37, slack 72 of 72, gatesim 24 of 24, bench 17 of 17, mutants
(survivors 16 and 95, as before) and goals 11 of 11. The own checks passed 6 of 6 on the final layout
and ``make handoff`` gave HANDOFF PASS (22 views, 204 s). The record's figures were not committed,
since the layout is no release.

Cause of the port register miss, read from the final layout and a timing session on sign-off's
database and slow parasitics:

- ``hd_q[9]`` is the last flop of scan chain 7 (its Q drives ``scan_out_buffer_7``) and sits at
  (1860, 223) um, in the channel under ``u_hd_pair2.u_hd1_ram``. Its data gate sits at (1878, 585)
  um, in the channel above ``u_hd_pair3.u_hd0_ram``. Two SRAM macros lie between them. Metal1 to
  Metal4 are blocked over the macros and Metal5 runs east to west between the memory grid's straps
  there, so the wire of ``port_skew_net_3`` went round the column's west edge: 1,008 um on Metal2 and
  Metal3 for 421 um apart, 0.198 pF. That wire gave the 184 ps slew at typical.
- Each later round put one more ``sg13g2_buf_16`` on the gate's output and left the one before it
  without a load. The gate's ``sg13g2_slgcp_1`` then drove four inputs at 0.51 ns of slew at slow,
  and its output came 0.3 ns after the port registers' mean. The same late gate made the thinnest
  hold of the layout (+0.0005 ns at fast, the removal check of ``u_bf_array.lane_group[1].mask_q[7]``
  against the core reset synchronizer), against +0.023 ns after the first round.
- In the timing session, taking the two unloaded buffers out brought the register 0.21 ns earlier;
  that alone would leave it about 0.5 ns from the mean, at the limit.

The fix (flow/port_skew.tcl): a register whose wire from its branch's gate would go round a macro
column moves out of the column at its own height first, the buffer without a register is taken out
with its net, and a register already on a buffer at its root gets no second one. Run r42 below is
the first with it.

Run r42
-------

Run r42 is ``make flow-final flow-check NUM_CORES=8 THREADS=8`` in a fresh clone of 0a01c7a beside
an empty build folder under /var/cache, pinned to cores 0 to 7, then the timing ECO in the same
folder after pulling main; no file that the flow reads before the ECO changed after 0a01c7a.

- Flow, 15:25 to 17:16 (111 min; the CI run and timing sessions shared the machine's other cores):
  FLOW CHECK PASS, 16 chains of 7,470 flops. Its ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
  ``6_final.def`` are byte for byte r41's.
- ``make flow-eco`` at fe298fc, 17:16 to 18:57 (101 min). The first round moved
  ``u_bf_array.lane_group[1].hd_q[9]`` out of the column, from (1860.5, 223.0) to (1520.4, 223.0)
  um, onto an ``sg13g2_buf_16`` beside its data gate (0.840 to 0.352 ns from the port registers'
  mean on its estimate). Every later round found it 0.460 ns from the mean on its extraction, over
  the rounds' 0.45 ns, and added no buffer (FLW-1014). The ECO's mean is 0.08 ns under sign-off's
  (r41: 2.949 against 3.030 ns for the same register set's arrivals), so this is about 0.38 ns at
  sign-off against 0.5 ns.
- Setup: the second round began at -0.451 ns and sized to +0.151 ns, the third began at -0.002 ns,
  and the last began at +0.033 ns and resized nothing. The worst path runs from
  ``u_bf_array.lane_group[0].check_q[4]`` to ``u_bf_array.store_group[1].toggle_q[38]``: an
  ``sg13g2_nand3_1`` (``_106787_``) drives a 480 um wire of 0.11 pF at 1.47 ns of slew at slow, and
  the library has no larger nand3. The same path had +0.160 ns in r41, whose first round left a
  different fanout tree behind ``max_cap45106`` (4 loads against 8).
- One more later round (``make flow-eco-more``) at 504a0bc with ``repair_timing`` sizeup and buffer:
  the buffer move failed on every driver of the path (RSZ-0075), and the round was stopped. A timing
  session on the last extraction then tried the setup buffers of 51445c1 and found the driver's
  and the loads' nets the other way round from the first form (FLW-1016).
- ``make flow-eco-more`` at 51445c1, from 19:26: an ``sg13g2_buf_8`` beside ``_106787_`` (1.468 ns)
  and ``_141760_`` (``sg13g2_nand2b_2``, 0.864 ns), setup 0.033 to 0.152 ns on the round's estimate.

  The round ended at 19:53 (27 min, with its final extraction, report and GDS).

``make signoff-record THREADS=8`` at 51445c1 on the final layout, 19:53 to 20:34:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 1059 s
   PASS  slack        72 of 72 items passed, 1063 s
   PASS  clocks       38 of 38 items passed, 1312 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=92.006 period_ns=7 setup_slack_ns=0.15249 hold_slack_ns=0.029413 ...
   SIGNOFF PASS chimaera_ecc: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures include port skew 0.452 ns (limit 0.5 ns), clock power 30.52 mW and cell area
1,109,970 um2; they are committed as ``runs/signoff.csv``. ``make handoff`` on the same layout gave
HANDOFF PASS (22 views, 271 s), and ``make clock-picture`` and ``flow/picture.py`` made the pictures
in ``runs/``. The release run (``scripts/signoff_release.sh`` at bd83734, 8 threads) started at
20:43. ``signoff run --release`` gave SIGNOFF PASS chimaera_ecc, 31 passed (lock, goals and
record included), in 23 min; the own checks beside it passed 6 of 6 (IR with the kit's layer
resistances: func 13.64 / 14.72 mV, shift 3.76 / 5.05 mV on VDD / VSS, limit 24 mV). The own
targets stay missed, as rows of ``signoff/pending``: the shift groups' means lie 0.066 ns apart at
slow and 0.065 ns at fast (target 0.05 ns, smallest edge spacing 4.959 ns), and the core_clk
registers spread over 1.573 ns at slow (target 1.0 ns). The outcome line of the script was
``make signoff: OPEN (pending: own:shift_spacing own:clock_spread)``; the release part ended at 21:19.

The layout is not one clean ``make signoff`` of one commit, for the reasons above: a clean run of
main runs the setup buffer step in every later round and would give another layout. It was not
run.
