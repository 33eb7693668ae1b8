Clock tree of release 1.2, trials and first attempts (runs r26 to r28)
=====================================================================

This record follows the plan in the physical design document, section "Clock tree of release 1.2",
from the first trial trees to the clock tree stages of release 1.2's first two placements. Every
figure here comes from the flow's own estimates at the slow corner unless a sign-off run is named.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - r26
     - Synthesis and placement of commit 9dfb8d5 (release 1.1's function folded into the RTL, release
       1.1's clock structure with the group clock muxes), 4 threads. Trial trees t0 to t4 on it.
   * - r27
     - Synthesis and placement of release 1.2's clock structure (no muxes, the scan clock unit at the
       registers' centre at (1172.9, 823.2) um), 4 threads. Trial trees t6 to t9 on it, and the first
       clock tree stage (attempt 1), stopped.
   * - r28
     - As r27 with every clock gate at the centre beside the scan clock unit, and ``sg13g2_or2_2`` as
       the OR gate of the group clocks.

A trial tree is the tree builder alone on a run's ``3_place.odb`` (3 threads, 30 to 45 s), followed by
the flow's constraints with propagated clocks on placement parasitics. It has none of the flow's later
steps (split, group balance, macro advance, repairs). Its clock power is OpenSTA's clock group at the
slow corner with a default activity of 0.1 on the inputs, so it only compares trials with each other.

Trial trees
-----------

.. list-table:: Trial trees (slow corner, placement parasitics)
   :header-rows: 1

   * - Trial
     - Placement
     - Settings beyond release 1.1's
     - sg13g2_buf_16 / buf_8 / buf_4
     - Tree delay buffers
     - Register mean (ns)
     - Clock power (mW)
   * - t0
     - r26
     - none (release 1.1's settings)
     - 2,186 / 69 / 0
     - 291
     - 4.105
     - 36.7
   * - t1
     - r26
     - buffer list ``sg13g2_buf_2`` to ``sg13g2_buf_16``, ``sg13g2_buf_4`` leaves
     - 1,161 / 69 / 1,051
     - 312
     - 4.297
     - 27.1
   * - t2
     - r26
     - t1 with ``sg13g2_buf_8`` tree buffers
     - 660 / 605 / 1,051
     - 347
     - 4.641
     -
   * - t3
     - r26
     - t1 with a buffer every 400 um
     - 930 / 69 / 1,077
     - 259
     - 4.147
     - 23.7
   * - t4
     - r26
     - t1 with a buffer every 600 um
     - 897 / 69 / 1,077
     - 228
     - 3.922
     - 23.1
   * - t6
     - r27
     - t4 without dummy loads (attempt 1's settings)
     - 791 / 0 / 989
     - 200
     - 3.512
     - 18.6
   * - t8
     - r27
     - t6 with a buffer every 200 um
     - 1,083 / 0 / 989
     - 292
     - 3.906
     - 22.9
   * - t9
     - r27
     - t6 without the macros' insertion delay (``-no_insertion_delay``)
     - 575 / 0 / 994
     - 0
     - 2.978
     - 14.5

The buffer list and the ``sg13g2_buf_4`` leaves took a quarter off the tree's power (t0 to t1), and
the longer spacing another 15% with a lower mean (t1 to t4). ``-delay_buffer_derate 0`` changed
nothing (t7 equalled t6). In t9 the tree builder inserted no delay buffers at all. Its registers
spread from 2.407 to 3.621 ns (tenth and ninetieth percentiles 2.635 and 3.360 ns) and the macros sat
near 1.1 ns, against 3.175 to 3.914 ns in t6, where the tree builder padded the registers up to the
macros' branches. The registers' mean therefore follows the deepest paths, and the deepest paths are
those through a functional clock gate, whose own tree starts at a leaf of its group's tree.

Trials with the global route
----------------------------

After attempt 1 (below) the trials also routed globally (30 iterations, congestion allowed) and
measured again on the global route's parasitics, without any repair. The worst setup and hold slack
are those of the unrepaired design and only compare the trials.

.. list-table:: Trials on placement and global-route parasitics (slow corner)
   :header-rows: 1

   * - Trial
     - Placement
     - Settings
     - Registers, placement: mean (min to max)
     - Registers, global route: mean (min to max)
     - Macros, global route
     - Setup / hold, global route
   * - g6
     - r27
     - t6 (buffer every 600 um)
     - 3.512 (3.175 to 3.914)
     - 3.677 (3.260 to 5.146)
     - 3.868 to 4.356
     - -6.409 / -1.874
   * - g8
     - r27
     - t6 with a buffer every 200 um
     - 3.906 (3.507 to 4.366)
     - 4.119 (3.683 to 5.140)
     - 4.272 to 4.596
     - -7.018 / -1.433
   * - g12
     - r27
     - t6 with a buffer every 300 um
     - 3.827 (3.461 to 4.195)
     - 4.068 (3.622 to 5.269)
     - 4.138 to 4.517
     - -7.206 / -1.725
   * - g13
     - r27
     - t9 (no macro insertion delay)
     - 2.978 (2.407 to 3.621)
     - 3.142 (2.501 to 4.127)
     - 1.166 to 1.498
     - -5.040 / -1.059
   * - h10
     - r28
     - t6
     - 3.319 (3.026 to 4.034)
     - 3.469 (3.028 to 4.131)
     - 3.587 to 4.085
     - -3.771 / -1.535
   * - h13
     - r28
     - t9
     - 2.955 (2.294 to 4.226)
     - 3.116 (2.462 to 3.994)
     - 1.112 to 1.622
     - -3.192 / -0.662

The buffer spacing barely changed the tree's behaviour on the global route: 200, 300 and 600 um all
left a few registers near 5.1 to 5.3 ns. With the clock gates at the centre (r28), the same settings
lowered the mean by 0.19 ns on placement parasitics and kept the latest register at 4.131 ns on the
global route, and the unrepaired setup slack on the global route went from -6.409 to -3.771 ns,
about release 1.1's -3.319 ns before its repair (run r25). Without the macros' insertion delay (h13)
the tree builder balances nothing: the mean is 0.35 ns lower, but the registers spread over 1.5 ns
and the macros come 2 ns ahead of the registers. Attempt 2 therefore keeps t6's settings on r28.

Attempt 1: clock tree stage on r27
----------------------------------

The clock tree stage ran at 8 threads with t6's settings, the new split rule and the group balance in
``sg13g2_buf_4`` stages. Its log lines:

.. code-block:: text

   [INFO FLW-0955] Clock nets split: 127, with 238 added buffers.
   [INFO FLW-0982] Scan group means at slow as built: 3.605 3.711 3.738 3.658 ns, spread 0.133 ns.
   [INFO FLW-0983] Scan group delay buffers: 4 0 0 2.
   [INFO FLW-0984] Scan group means at slow balanced: 3.739 3.711 3.738 3.689 ns, spread 0.050 ns.
   [INFO FLW-0987] Register port branch: 4 stages added, 1.080 ns against a gap of 1.089 ns.
   [INFO FLW-0971] Clock at slow, advanced: registers 3.730 ns on the mean, macros 2.739 to 3.206 ns, so 0.524 to 0.991 ns ahead.
   [INFO FLW-0977] Before repair on global-route parasitics: setup -8.841 ns, hold -0.836 ns.

On placement parasitics the repair met setup (+0.009 ns) and hold (+0.050 ns). On the global route's
parasitics setup read -8.841 ns (r25: -3.319 ns) and hold -0.836 ns (r25: -0.781 ns). The setup
repair ended at -0.397 ns with 116 endpoints failing and 308.8 ns of total negative slack (r25:
+0.001 ns), and the hold repair found 1,039 endpoints (r25: 540), at macro inputs of ``u_hd_pair2``
and ``u_hd_pair3`` and between registers such as ``u_egress.word_bits``. It fixed 10 iterations in
about 2.5 minutes, and after 90 iterations the worst hold slack was -0.564 ns. The stage was stopped
38 minutes in, because at that rate the hold repair alone would have taken over an hour and the setup
repair had not converged.

The tree's last level explains both. With a buffer every 600 um the tree builder left the nets that
join a group tree's last branch to its leaf buffers long: in t6 the latest register's leaf buffer
took 0.76 ns because its input net carried 0.24 pF, about 1,650 um of wire. The flow's clock wire
estimate (2.49 ohm/um) and the global route's layers then disagree most on such nets, so a tree
balanced on the placement estimate came apart on the global route.

Not measured in attempt 1: sign-off's clock power and arrivals (no routed layout), the shift groups'
means, and the capture mode mean.

Attempt 2: clock tree stage on r28
----------------------------------

The clock tree stage ran at 8 threads on r28 with attempt 1's settings. The clock gates at the centre
put the tree's groups within 25 ps of each other as built, so the group balance added nothing:

.. code-block:: text

   [INFO CTS-0036]  inserted 182 delay buffers
   [INFO FLW-0955] Clock nets split: 155, with 332 added buffers.
   [INFO FLW-0982] Scan group means at slow as built: 3.469 3.467 3.484 3.492 ns, spread 0.025 ns.
   [INFO FLW-0983] Scan group delay buffers: 0 0 0 0.
   [INFO FLW-0987] Register port branch: 3 stages added, 0.991 ns against a gap of 0.998 ns.
   [INFO FLW-0971] Clock at slow, advanced: registers 3.502 ns on the mean, macros 2.448 to 2.816 ns, so 0.686 to 1.053 ns ahead.
   [INFO FLW-0977] Before repair on global-route parasitics: setup -3.271 ns, hold -0.942 ns.

On placement parasitics the repair met setup (+0.012 ns) with 11 buffers and 10 resized cells, and
hold (+0.048 ns) with 303 hold buffers. On the global route the figures before repair were close to
release 1.1's (setup -3.271 ns against -3.319 ns in r25), and the repair of slew, load and fanout
added 165 buffers. The setup repair ended with 4 endpoints failing (worst -0.592 ns at
``u_egress.beat_data[63]``). The hold repair then found 1,127 endpoints (r25: 540), most of them
macro inputs of ``u_hd_pair0`` to ``u_hd_pair3`` (worst -1.078 ns at a BIST data input), and it
gained about 3 ns of total slack every 10 iterations: after 300 iterations the worst was -0.396 ns
and the total -109.4 ns.

The hold repair ran to its end: 1,150 iterations, 63 cells resized and about 1,000 hold buffers,
with 0.9% more cell area. The stage took 1 h 34 min (r25's: 37 min) and ended with:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0978] After repair on global-route parasitics: setup -0.592 ns, total -1.366 ns, hold -0.295 ns.
   [INFO FLW-0976] Scan group means at slow after repair: 3.672 3.736 3.684 3.684 ns, spread 0.063 ns.

r25's stage ended at setup +0.001 ns and hold +0.050 ns, with its group means at 4.893, 4.922, 4.883
and 4.814 ns. The macros are clocked 0.69 to 1.05 ns ahead of the registers on the placement estimate, but the
hold misses at their inputs say that they are late on the global route. The macro clock advance
moved 30 of the 56 macro clock pins to the nearest net that reached another macro pin early enough,
and that net can stand a column's height away.

A tree of the macros' own (trial m3)
------------------------------------

Trial m3 took the 56 macro clock pins off ``core_clk`` before the tree builder ran on r28 and built
the macros' tree afterwards with ``flow/macro_clock.tcl`` (physical design, section "Clock tree
stage"). Without the macros the tree builder inserted 65 delay buffers instead of 182, and the
macro tree needed five ``sg13g2_buf_4`` stages at its root to sit 1 ns ahead:

.. code-block:: text

   [INFO FLW-0907] Macro clock pins taken off core_clk for the tree: 56.
   [INFO CTS-0036]  inserted 65 delay buffers
   [INFO FLW-0971] Clock at slow: registers 2.985 ns on the mean, macros 2.003 ns on the mean after 5 delay stages, so 0.982 ns ahead.

.. list-table:: Trial m3 against h10 (r28, slow corner)
   :header-rows: 1

   * - Figure
     - h10
     - m3
   * - Registers, placement: mean (min to max)
     - 3.319 (3.026 to 4.034)
     - 2.985 (2.661 to 3.658)
   * - Registers, global route: mean (min to max)
     - 3.469 (3.028 to 4.131)
     - 3.193 (2.748 to 4.024)
   * - Macros (A_CLK and B_CLK), placement
     - 3.427 to 3.874
     - 1.878 to 2.110
   * - Macros (A_CLK and B_CLK), global route
     - 3.587 to 4.085
     - 2.062 to 2.803
   * - Unrepaired setup / hold, global route
     - -3.771 / -1.535
     - -3.948 / -1.357
   * - Tree power (slow, default activity)
     - 21.2 mW
     - 18.5 mW

On the global route the macros spread over 0.74 ns, because each column buffer drives its seven
macro buffers through one net the height of the column. The macros nearest the column's centre
(``u_hd_pair3``, ``u_hd_pair1``) come first and the end macros (``u_pin_pair0``,
``u_egress.u_payload_ram0``) last, 0.40 to 1.14 ns ahead of the registers' mean.

Attempt 2 against release 1.1 after the clock tree stage
--------------------------------------------------------

The same script measured both ``4_1_cts.odb`` files after the whole clock tree stage, on placement
parasitics at slow with a default activity of 0.1 on the inputs (release 1.1's from r25's build,
with that commit's constraints). It is the flow's estimate, not sign-off's figure, which for release
1.1 was 64.8 mW of clock power at the typical corner and the sign-off workload.

.. list-table:: End of the clock tree stage, flow estimate at slow
   :header-rows: 1

   * - Figure
     - Release 1.1 (r25)
     - Release 1.2, attempt 2 (r28)
     - Release 1.2, attempt 3 (r28)
   * - Clock group power
     - 40.0 mW
     - 20.0 mW
     - 18.0 mW
   * - Total power
     - 198 mW
     - 173 mW
     - 170 mW
   * - ``sg13g2_buf_16`` cells
     - 2,171
     - 764
     - 671
   * - Registers' mean arrival, slow
     - 4.794 ns
     - 3.503 ns
     - 3.116 ns
   * - Registers' earliest and latest, slow
     - 4.229 and 5.491 ns
     - 3.146 and 4.363 ns
     - 2.684 and 3.884 ns
   * - Registers' mean arrival, fast
     - 2.339 ns
     - 1.830 ns
     - 1.571 ns
   * - Setup and hold after the repair on the global route
     - +0.001 and +0.050 ns
     - -0.592 and -0.295 ns
     - -0.020 and -0.166 ns
   * - Clock tree stage, 8 threads (attempt 3: 6)
     - 37 min
     - 1 h 34 min
     - 28 min

Attempt 3 on r28
----------------

Attempt 3 is attempt 2 with the macros' own tree (flow variant ``a3``, started from r28's placement
at 6 threads). Its log so far:

.. code-block:: text

   [INFO FLW-0982] Scan group means at slow as built: 2.978 3.073 3.033 2.980 ns, spread 0.095 ns.
   [INFO FLW-0983] Scan group delay buffers: 2 0 0 2.
   [INFO FLW-0984] Scan group means at slow balanced: 3.099 3.073 3.033 3.122 ns, spread 0.088 ns.
   [INFO FLW-0987] Register port branch: 5 stages added, 1.275 ns against a gap of 1.267 ns.
   [INFO FLW-0971] Clock at slow: registers 3.111 ns on the mean, macros 2.123 ns on the mean after 6 delay stages, so 0.988 ns ahead.
   [INFO FLW-0977] Before repair on global-route parasitics: setup -2.942 ns, hold -0.857 ns.

The group balance overshot: each ``sg13g2_buf_4`` stage added about 60 ps, and groups 0 and 3 ended
26 and 49 ps past the target, and the spread only fell from 0.095 to 0.088 ns. The repair on
placement parasitics found 544 hold endpoints (attempt 2: 649) and added 629 hold buffers. On the
global route the hold repair found 1,258 endpoints but needed only 7 more buffers, and the stage
ended in 28 minutes:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0978] After repair on global-route parasitics: setup -0.020 ns, total -0.046 ns, hold -0.166 ns.
   [INFO FLW-0976] Scan group means at slow after repair: 3.376 3.355 3.193 3.404 ns, spread 0.210 ns.

The worst hold endpoint is ``u_pin_pair1.u_pin_ram0.u_macro/B_BM[29]``, a macro input at the end of
the east column. On the global route's parasitics group 2 is 0.2 ns ahead of the others, so the
shift groups, balanced on the placement estimate, are not balanced on the routes. Attempt 3's
layout then went on to the route stage (flow variant ``a3``, 8 threads). Its global route ended with
no overflow and 7,639,934 um of wire (r25's clock tree stage: 7,380,547 um) in 10 min 41 s, and
detailed routing was stopped after its pin access, unfinished, when the session's time ran out.

A trial after attempt 3 (m4, not committed) split each column into two halves with a buffer each.
On the placement estimate the macros then spread over 0.14 ns instead of 0.23 ns, but on the global
route they came 0.6 to 1.1 ns later than estimated (2.555 to 3.192 ns against the registers' 3.176
ns), as in m3. The root delay chain of the macro tree is sized on the placement estimate, and its
long repeater chains to the columns are where the estimate and the global route disagree most, so
the chain has to be sized on the global route's parasitics instead.

Equivalence with release 1.1
----------------------------

``make release-1v1-synth`` synthesized release 1.1's RTL from commit db66d0f with its patches (about
3 minutes). Sign-off's equivalence check with ``signoff/chimaera_ecc_1v1_equiv.toml``, pointed at
attempt 3's ``4_1_cts.odb`` in a scratch copy because no final layout exists, passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 78 s
           note: compared only with scan_en = 0

The same check against release 1.0's synthesized netlist (r25) failed, as it must, on the 64
counter registers that release 1.1 changed. It also failed its clocks item on 7,474 of 7,478
registers there, which the run against release 1.1's netlist did not, and that difference was not
looked into:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 67 s
           fail registers: 64 of 7488 registers' next states differ from the synthesised netlist: u_reg_file.codewords[0], ...
           fail clocks: 7474 of 7478 registers' clocks and edges differ from the synthesised netlist: u_bch_bm.auxiliary_queue[0][0], ...

Not checked
-----------

No run has been routed, so there is no sign-off figure of release 1.2's clock power, insertion
delay, spread, shift spacing, slack or IR drop. The trials' power is OpenSTA's estimate at slow with
a default activity and says nothing absolute. The hold repair at the global route, slow in every
attempt, was not looked into beyond its endpoints.
