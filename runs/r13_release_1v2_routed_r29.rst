Release 1.2 routed, shift balance and first sign-off (run r29)
===============================================================

This record covers the first routed layouts of release 1.2: attempt 3's clock tree stage carried on
through detailed route (variant a3 of run r28) and the first clean ``make signoff`` of release 1.2
(run r29), with the timing ECO changes that both needed. Figures are sign-off's where a sign-off run
is named, and the flow's own otherwise.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - r28-a3
     - Attempt 3's global route (commit 120d841's flow on run r28's placement) taken through detailed
       route and fill at 6 threads in 61 minutes, then the timing ECO three times: with commit
       f326383's ECO (stopped on GRT-0116 in its incremental global route), with commit ccc3252's
       (stopped on DRT-0352 in its first antenna round), and with commit 8a20b76's.
   * - r29
     - ``make signoff THREADS=8 NUM_CORES=8`` in a fresh clone of f326383 beside the specification's
       folder, ``build/`` empty. The clone was moved to commit 583d8ab while the flow was in detailed
       route and to 4dab7e9 before the timing ECO, whose first attempt was stopped at 11:53 so that
       ``make signoff`` could start again with the ECO fix. Those commits change only the timing ECO,
       the clock breakdown, the sign-off script and the documents, so the flow stages up to the GDS
       are those of f326383. The flow's results equal r28-a3's where both ran: the same slack after
       the clock tree stage, and the same extracted slack (-5.715 ns) at the ECO's input.

Flow stages of r29 at 8 threads: synthesis 1 min, floorplan 2 min, placement 22 min (global
placement 15), clock tree stage 31 min, global route 12 min, detailed route 47 min, final report
8 min, from 09:15 to 11:21.

Shift clocks
------------

Attempt 3 balanced the scan groups on ``core_clk``. The tree builder makes up for the groups'
different trees below their OR gates with delay buffers above each group's functional gate (0, 1, 7
and 6 ``sg13g2_buf_16``), which the shift clocks do not pass. One corner to a process with the shift
constraints, the clock tree stage database gave these means (placement estimate):

.. list-table:: Attempt 3 after the clock tree stage, placement estimate (ns)
   :header-rows: 1

   * - Mean arrival
     - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - core_clk, slow
     - 3.128
     - 3.101
     - 3.065
     - 3.172
   * - shift clock, slow
     - 3.545
     - 3.377
     - 2.705
     - 3.010
   * - shift clock, fast
     - 1.708
     - 1.668
     - 1.393
     - 1.533

The timing ECO now balances the shift side (``flow/eco_shift_balance.tcl``, the physical design
document, section "ECO on the routed layout"). On r28-a3's routed layout, before the ECO's other
repairs:

.. list-table:: Shift means on the routed layout, extracted (ns)
   :header-rows: 1

   * - Step
     - Slow, groups 0 to 3
     - Spread
     - Fast, groups 0 to 3
     - Spread
   * - Copies of the delay buffers and a driver
     - 3.730 3.727 3.598 3.787
     - 0.189
     - 1.570 1.580 1.567 1.647
     - 0.081
   * - As chosen, commit 583d8ab (r29's ECO)
     - 3.813 3.810 3.809 3.793
     - 0.021
     - 1.607 1.617 1.657 1.650
     - 0.050
   * - As chosen, commit 8a20b76, with the register port's branch
     - 3.730 3.727 3.720 3.734
     - 0.014
     - 1.570 1.580 1.618 1.635
     - 0.065

Every stage that the balance can add scales by about 0.42 from slow to fast, while group 3 is late
at fast against slow, so the fast spread stays at 0.05 to 0.065 ns.

The register port's shift branch was the larger fault. Its gate drove about 225 fF of wire to the
port's OR gate (1.4 ns slew, 1.13 ns), so in sign-off's shift mode on r29's layout before the ECO
44 endpoints from group 3 into the port missed hold at slow by up to 1.398 ns (60 at typical, 79 at
fast by up to 0.478 ns):

::

    fail hold/shift/slow_1p08V_125C: -1.3978 ns (at least 0), u_reg_file.ack_rdata[5]$_SDFFCE_PP0P_/Q
         to u_reg_if.request_we$_DFFE_PP_/SCD; 44 of 14085 endpoints miss, by 13.4 ns in all

Commit 8a20b76 drives that wire with an ``sg13g2_buf_8`` and sets the branch's stages with the
groups'. On r28-a3's routed layout the port's flops then came +0.001 ns at slow and +0.055 ns at
fast from the rest of group 3. r29's ECO ran before this change.

ECO stops
---------

* GRT-0116: the repairs changed 6,574 nets, and the incremental global route stopped on congestion
  without a report. The incremental global route now allows congestion, and the detailed router,
  which fails the ECO on any violation left, judges (commit ccc3252). Its first route then left no
  violation in 25 minutes.
* DRT-0352: the first antenna round found 103 nets, inserted 196 diodes and a jumper, and the
  router refused the congested guides. ``repair_antennas`` routes its jumpers globally and has its
  own ``-allow_congestion``, which the rounds now pass (commit 4dab7e9).

Register spread
---------------

On r28-a3's routed layout before the ECO the ``core_clk`` registers arrive from 2.726 to 4.174 ns at
slow (1.448 ns, against the target of 1.0 ns), 2.878 to 4.081 ns between the 1st and the 99th
percentile. The latest hundred sit behind split buffers at the far end of long tree nets. For
example ``clkbuf_5_16__f_u_bf_array.lane_group[3].u_data_gate.clk_regs`` (``sg13g2_buf_16``) drives six
loads on 0.72 pF, and ``clock_split_250`` at its far end adds 1.12 ns before the leaf of
``u_egress.word_bits``. The split of wide nets (physical design, "Clock net split") places a buffer at
each group of loads but leaves the net from the driver to those buffers unbuffered.

Macro crossings in shift mode
-----------------------------

Shift mode bounds the paths from the macros (``core_clk``, stopped while shifting) to the shifting
flops at 7.0 ns without clock latency. The SRAM's read takes 5.66 ns at slow, so the wire to the
flop has about 0.8 ns. On r29's layout before the ECO, six such endpoints missed, by up to 1.984 ns:
``u_hd_pair1.u_hd0_ram`` B_DOUT[10] reaches ``u_hd_pair1.b_dout_q[0][10]`` through seven
``sg13g2_buf_4`` of wire repair (8.476 ns). In release 1.1 (r25) the worst such path took 6.305 ns
through two buffers (+0.320 ns). The flow's constraints time these paths in func mode only, where the
macros' earlier clock leaves them 1.7 ns, so no repair sees the shift bound.

Sign-off of r29
---------------

``signoff run --record`` on r29's final layout took 31 minutes at 8 threads, with the own checks
beside it:

::

    SIGNOFF FAIL chimaera_ecc (not signed off): 26 passed; failed: slack, clocks, electrical, goals;
      not applicable: rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants (96.7% and 95%), gatesim (24 of 24, memory BIST on the final
netlist included), size, equiv, rtl, structure, crossings, frozen (release 1.1's pins and outline),
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained and exceptions passed. The own checks passed 6 of 6 (static drop at 1.25 times the
functional peak 13.50 mV on VDD and 12.00 mV on VSS, at 1.25 times the shift power 3.97 and 3.54 mV).

.. list-table:: Sign-off figures, release 1.1 (r25) against r29
   :header-rows: 1

   * - Figure
     - Release 1.1
     - r29
     - Target
   * - Clock network power at the workload
     - 64.77 mW
     - 30.61 mW
     - at most 45.0 mW
   * - Power at the workload
     - 126.96 mW
     - 92.31 mW
     - at most 110 mW
   * - core_clk registers' mean, func, slow / fast
     - 5.009 / 2.178 ns
     - 3.231 / 1.388 ns
     - at most 3.5 ns at slow
   * - Capture against func, slow
     - +0.159 ns
     - 0.000 ns
     - within 0.2 ns
   * - Shift means, slow
     - 3.843 3.790 4.200 4.021 ns
     - 3.865 3.831 3.885 3.841 ns (0.054 apart)
     - within 0.050 ns
   * - Shift means, fast
     - 1.643 1.637 1.831 1.747 ns
     - 1.618 1.622 1.683 1.650 ns (0.065 apart)
     - within 0.050 ns
   * - reg_clk registers' mean, slow / fast
     - 3.532 / 1.485 ns
     - 4.036 / 1.540 ns
     -
   * - Setup, func, capture and bist, slow
     - +0.090, +0.043, +0.090 ns
     - +0.060 ns in each
     - at least +0.100 ns
   * - Setup, shift, slow
     - +0.320 ns
     - -0.666 ns (macro crossings)
     - met
   * - Hold, func, slow / fast
     - +0.274 / +0.088 ns
     - +0.172 / +0.034 ns
     - met
   * - Hold, shift, slow / fast
     - +0.079 / +0.020 ns
     - -0.986 / -0.283 ns (register port)
     - met
   * - Port skew, func / shift
     - 0.441 / 0.421 ns
     - 0.528 / 0.792 ns
     - 0.5 / 0.6 ns
   * - Cell area
     - 1,179,135 um2
     - 1,116,371 um2
     - not above release 1.1's
   * - Static drop at the workload
     - 0.34%
     - 0.28% (3.36 mV)
     - 1.6%

The misses:

* slack: the shift-mode macro crossings (four endpoints, worst ``u_hd_pair1.b_dout_q[0][10]``, see
  above) and the register port's shift hold (eight endpoints at slow, two at fast). r29's ECO ran
  before commit 8a20b76.
* clocks: port skew in func mode, 0.528 ns at ``u_bch_chien1.coefficient[0][7]``, which the ECO's
  port skew step found no clock net for within 700 um (FLW-0962), and in shift mode 0.792 ns on 33
  of the register port's 135 port registers of ``shift_clk3``, the same cause as the shift hold.
* electrical: the A_MEN pins of ``u_pin_pair0``'s two macros at 0.6096 ns slew against 0.5952 ns,
  which the ECO's last extraction also showed (0.610 ns).
* goals: ``setup_slack_ns`` is the shift mode's -0.666 ns. The ECO's sizing rounds stopped at
  +0.060 ns in func mode, against the 0.15 ns margin they size to.

A sign-off of r28-a3's first ECO round with commit 8a20b76 (``--only slack,clocks``, 5 threads, 20
minutes; the later rounds did not run) gave shift hold -0.028 ns at slow and -0.039 ns at fast on one
endpoint (``u_reg_file.ack_rdata[5]`` to ``u_reg_if.request_we``, against 44 and 79 before the ECO),
no shift port skew miss, the shift means 3.767, 3.726, 3.742 and 3.768 ns at slow (0.042 ns apart)
and 1.575, 1.575, 1.624 and 1.627 ns at fast (0.052 ns apart), shift setup -0.610 ns on the macro
crossings, func setup -0.034 ns on one endpoint, and func port skew 0.538 ns on the same register.

Clock breakdown of r29
----------------------

``make signoff``'s breakdown stopped at once on a relative path to the sign-off folder. Run by hand
afterwards on r29's sign-off folder (``scripts/clock_breakdown.py``, 4 threads, 11 minutes), its
parts add up to sign-off's 30.607 mW, and its register means lie within 1.2 ps of sign-off's:

.. list-table:: Clock power by part, r29 against release 1.1 (r25), mW
   :header-rows: 1

   * - Part
     - Release 1.1
     - r29
   * - Leaf buffers
     - 25.0
     - 11.06 (987 sg13g2_buf_4, 179 sg13g2_buf_16)
   * - Group tree buffers
     - 15.4
     - 11.15 (205)
   * - Gated tree buffers
     - 3.8
     - 3.05 (192)
   * - Split buffers
     - 8.4
     - 2.30 (329)
   * - Tree delay buffers
     -
     - 1.88 (65)
   * - Macro clock tree and its root stages
     - 3.2 (chains)
     - 0.74 (28)
   * - Dummy loads
     - 2.9
     - none
   * - Everything else
     -
     - 0.43
   * - Sum
     - 64.77
     - 30.61

``scripts/check_clock_spread.py`` on its path tables:

::

      slow: 7416 registers, mean 3.231 ns, 2.698 to 4.109 ns, spread 1.411 ns
      fast: 7416 registers, mean 1.388 ns, 1.181 to 1.987 ns, spread 0.806 ns
    CLOCK_SPREAD FAIL registers spread over 1.411 ns at slow, more than 1.000 ns

Not run or not checked
----------------------

* A full sign-off of a layout with commit 8a20b76's ECO: r28-a3's later ECO rounds were stopped and
  only its first round's slack and clocks were signed off.
* r29's ``signoff run --release`` was still running when this record was written (18 checks done
  in 24 minutes), so its verdict is not given here. It cannot pass, since the record run failed.
* The stricter antenna deck on either GDS, ``make handoff`` and the hand-over excerpts of release
  1.2.
