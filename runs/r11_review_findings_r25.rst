Review of release 1.1, run time and weak drivers on run r25
===========================================================

Two findings of the review of release 1.1 were looked into on run r25's logs and layouts: why
``make signoff`` grew from 2 h 26 min in run r22 to 3 h 56 min in run r23, and why the worst func
paths keep ``sg13g2_buf_1`` drivers. Nothing in the flow was changed. The only new runs are
read-only OpenROAD runs at 4 threads on copies of r25's databases.

Run time from r22 to r23
------------------------

Cause
~~~~~

The flow to GDS did the same work in r22, r23 and r25, and took about 1.5 times longer on the
machine that r23 and r25 ran on. The timing ECO grew for two reasons. The later rounds on extracted
parasitics (commits ce15852 and 8790724) add 25 to 26 minutes by design, and the rest of the ECO
is slower by the same factor of about 1.5 as the flow.

Between fe58722 (r22) and 0cf0d76 (r23), ``git diff`` changes nothing in ``constraints/``,
``flow/config.mk`` or the scripts of the stages up to routing but comments and messages. The
changes that run are in the ECO (``flow/eco.tcl``, ``flow/eco_size.tcl``, ``flow/eco_route.tcl``,
``flow/eco_common.tcl`` and the ``flow-eco`` target). r23 and r25 wrote identical databases: the
flow's digests of ``3_3_place_gp``, ``3_4_place_resized``, ``3_5_place_dp``, ``4_1_cts`` and
``5_2_route`` are the same in both make logs (``5_2_route`` is ``da873e70cce517c4633b``). The
detailed router went through the same iterations with the same violation counts (26,567, 6,766,
5,445, 62 and 0, then four antenna rounds of 124, 6, 2 and 2 diodes), and the repair after the
clock tree repaired the same 1,069 endpoints in 1,351 iterations. The run records of r22 and r23
show the same for r22. Its ECO repeated r22eco4 on r21's routed database, and r23's first ECO round
repeated r22eco5 on that database line for line, so r21, r22 and r23 routed the same layout.

r22 ran on the machine that was replaced before r23, in the build folder lost with it, so its
stage times do not exist. Its totals do. The flow with its checks took 77 minutes in r22, beside
the r22eco5 trial and a CI run, and 115 minutes in r23 (1.49 times). The parts of the ECO that r22
also had (extraction of the input, the first round, extraction of the result, final report and
GDS) took 36 minutes in r22 and 54.3 minutes in r23 (1.51 times). r23 started 15 minutes after
this machine booted. As far as the dates of the build folders show, only a CI run ran beside it,
during its synthesis and placement.

The work is CPU time, not waiting. Detailed route used 21,611 s of user CPU in r23 at 709% and
23,210 s in r25 at 707%, so it is bound by the speed of each of its 8 threads. The clock tree stage
is bound by one thread, mostly in the second ``repair_timing`` of ``flow/post_cts.tcl``.

.. list-table:: Stage times on this machine, same work in both runs (minutes, 8 threads)
   :header-rows: 1

   * - Stage
     - r23
     - r25
     - Where the time goes
   * - Global placement
     - 6.6
     - 6.6
     - two timing-driven placements
   * - Clock tree stage
     - 32.1
     - 37.1
     - ``repair_timing`` on global-route parasitics 859 s in r23, 1,187 s in r25
   * - Global route
     - 10.0
     - 11.0
     - global route 193 s and 228 s, pin access 164 s and 162 s
   * - Detailed route
     - 51.2
     - 55.1
     - first ``detailed_route`` 1,292 s and 1,484 s, then four antenna rounds
   * - ECO, first round
     - 45.5
     - 48.2
     - detailed route 15.6 and 16.4, antenna rounds 13.4 and 13.8, hold repair 7.2 and 6.5
   * - ECO, later rounds
     - 24.6
     - 26.2
     - detailed route of 42 nets 6.2 and 6.6, of 4 nets 6.2 and 6.4

.. list-table:: r22 against r23 (minutes)
   :header-rows: 1

   * - Part of make signoff
     - r22
     - r23
     - Growth
   * - Flow to GDS and placed-design checks
     - 77
     - 115
     - +38, same work
   * - ECO parts that r22 had
     - 36
     - 54.3
     - +18, first round also sizes once more after hold (0.2 min)
   * - ECO later rounds with their extraction
     - none
     - 24.6
     - +25, new
   * - Sign-off
     - 20
     - about 25
     - +5
   * - Own checks
     - 13
     - 16
     - +3

A later round costs about 11 minutes whatever it changes, because ``flow/eco_route.tcl`` runs the
detailed router over the whole die. For the 4 nets of r25's second later round, pin access took
2.4 minutes and the router's iterations over the whole die 3.2 minutes. A round whose input meets timing costs 2.5 minutes (reading and extraction).

Between r23 and r25 the same databases took up to 38% longer in a single-threaded step (859 s and
1,187 s for the same ``repair_timing``), with more CPU seconds for the same work (2,990 s and
3,286 s of user time in the clock tree stage). Stage times on this machine therefore vary by
10 to 15% from run to run, and what ran beside r25 is not recorded.

Not settled
~~~~~~~~~~~

- The cause of the factor of 1.5 is put on the machine by elimination, from identical work and a
  uniform ratio over the flow and the ECO. The CPU model and load of r22's machine are not
  recorded, and no stage time of r22 exists to compare stage by stage. A single stage of r25's
  flow (the clock tree stage from ``3_place.odb`` at 8 threads, about 35 minutes here) run on a
  machine of r22's kind would decide it. It was not run.
- To shorten the ECO, the later rounds could route their few changed nets with the detailed
  router limited to the area of those nets. This was not tried.

Weak drivers on the worst paths of release 1.1
----------------------------------------------

Cause
~~~~~

The buffers are made by ``repair_design``, which takes the smallest buffer that meets the
electrical limits. Only the kit's fanout limit of 8 binds there. The setup repairs then work only
on endpoints below their margin, and no later step sizes a path that has positive slack. The worst
func path of release 1.1 (+0.090 ns at slow) already lies above the last rounds' margin of 0.05 ns,
so its four ``sg13g2_buf_1`` buffers have been left as they were built at placement.

Which step makes which buffer was read from r25's databases at each stage:

.. list-table:: Buffers by name prefix and the step that creates them
   :header-rows: 1

   * - Prefix
     - Step
     - Count and drive
   * - ``place``
     - ``repair_design`` within timing-driven global placement, kept by the placer (GPL-0100, RSZ-0038)
     - 7,808 after placement, 6,413 of them ``sg13g2_buf_1``, 7,784 at the end
   * - ``fanout``
     - ``repair_design`` of the placement stage (``3_4_place_resized``), fanout repair
     - 1,461, all ``sg13g2_buf_1``, of which 3 were sized to ``sg13g2_buf_2`` after the clock tree, and 1,505 in release 1.1
   * - ``wire``, ``load_slew``, ``max_cap``
     - ``repair_design`` for long wires, slew and load, at placement, after the clock tree and in the ECO
     - 652 and 76 in release 1.1, and 3 after the clock tree. ``wire`` buffers are mostly ``sg13g2_buf_4`` and larger
   * - ``rebuffer``
     - buffering move of ``repair_timing -setup``, after the clock tree and in the ECO's first round
     - 137 after the clock tree, 256 in release 1.1
   * - ``hold``
     - ``repair_timing -hold``
     - 1,492 after the clock tree, 2,466 in release 1.1
   * - ``split``
     - load-splitting move of ``repair_timing -setup``
     - none at any stage

``sg13g2_buf_1`` may drive 300 fF at slow, and the library's transition limit is 2.507 ns. The
constraints set no ``set_max_transition``, and ``repair_design`` runs without ``-buffer_gain``, so
a ``sg13g2_buf_1`` driving 8 loads and 101 fF at 0.64 ns is legal. ``MATCH_CELL_FOOTPRINT = 0``
and the platform's dont_use list (``sg13g2_lgcp_1``, ``sg13g2_sighold``, ``sg13g2_slgcp_1``,
``sg13g2_dfrbp_2``) do not hold buffers back. The ECO's first round sized 260 cells up.

The setup repairs and their stopping points in r25:

.. list-table:: Setup repairs of release 1.0's flow and ECO (r25)
   :header-rows: 1

   * - Repair
     - Margin (ns) and moves
     - Violating endpoints at start
     - Sized up
     - Result
   * - After the clock tree, global-route parasitics
     - 0, every move
     - 1,069 (-2.012 ns)
     - 110
     - +0.004 ns after 1,351 iterations
   * - ECO first round, placement estimate
     - 0.3, size, swap, buffer
     - 1,550 (-1.396 ns)
     - 260
     - +0.035 ns, RSZ-0062 with 150 endpoints under the margin
   * - ECO later rounds, extraction
     - 0.05, size only
     - 18 in capture mode
     - 13 and 2
     - +0.090 func, +0.076 capture

The functional ECO of release 1.1 ran its sizing rounds on a layout that met timing, so they
copied their input.

What-if at slow
~~~~~~~~~~~~~~~

An OpenROAD timer at 4 threads on copies of release 1.1's ``final.odb`` and slow SPEF, with the
func constraints loaded as sign-off loads them, gave sign-off's +0.0901 ns on the reviewed path.
Cells were then swapped with ``replace_cell`` in memory only, on the same parasitics::

     8  100.6883    0.6357    0.6798    6.9098 ^ fanout42555/X (sg13g2_buf_1)
     7   32.6623    0.3064    0.4758    7.3856 v _145853_/Y (sg13g2_inv_1)
     5   34.4609    0.1873    0.3352    7.7208 v place39661/X (sg13g2_buf_1)
     8   45.7546    0.2417    0.3411    8.0619 v place39660/X (sg13g2_buf_1)
     6   32.0117    0.1744    0.3113    8.3733 v place39659/X (sg13g2_buf_1)

.. list-table:: Reviewed path, u_load_syndrome.entry_shift[10] to syndrome[782] (ns)
   :header-rows: 1

   * - Change
     - Reviewed path
     - Worst path to the endpoint
   * - None
     - +0.090
     - +0.090
   * - ``fanout42555`` alone as ``sg13g2_buf_4``
     - +0.562
     - +0.257
   * - ``place39661``, ``place39660`` or ``place39659`` alone as ``sg13g2_buf_4``
     - +0.198, +0.251, +0.198
     - same
   * - All four as ``sg13g2_buf_2``
     - +0.669
     - +0.257
   * - All four as ``sg13g2_buf_4``
     - +0.979
     - +0.257
   * - All four as ``sg13g2_buf_8``
     - +1.181
     - +0.257

With the four buffers sized up, the endpoint's worst path starts at ``entry_shift[7]`` and runs
through ``fanout42549`` and a chain of five ``place`` buffers (``place40911`` to ``place40906``),
the same pattern one level over.

The 100 worst func endpoints at slow (+0.090 to +0.301 ns) are 93 setup checks and 7 recovery
checks from the reset synchronizer into ``u_bf_array.store_group[0].row_q``. Of the 93 setup
paths, 69 have a ``sg13g2_buf_1`` driving 4 or more loads, and 40 have no data cell larger than
size 2. Each of the 7 recovery paths runs through 8 such buffers. Over all 100 paths, the 64
distinct buffers of this kind appear 205 times as ``place`` and 39 times as ``fanout``. With all 64
as ``sg13g2_buf_4``, the worst func setup at slow went from +0.090 to +0.141 ns, and the median
gain over the 100 endpoints was 0.101 ns (largest 3.008 ns, smallest -0.002 ns).

Proposed change
~~~~~~~~~~~~~~~

A sizing pass on the extracted parasitics with a margin of about 0.3 ns would reach these
buffers, for example ``repair_timing -setup -setup_margin 0.3 -sequence sizeup`` in the first
later round, which today copies its input when setup and hold are met. It would have to keep the
round's hold check and route the changed nets as the later rounds do. Earlier in the flow,
``repair_design -buffer_gain`` at placement, or a ``set_max_transition`` of about 0.5 ns in the
flow constraints, would build the fanout trees from stronger buffers. Either needs a full run and
is not tried here.

Not checked
~~~~~~~~~~~

- The what-if kept the routed parasitics of the old cells and did not legalize or route the
  larger ones. Hold, capture mode and the electrical checks were not compared with them.
- Why the first ECO round stopped 150 endpoints short of its margin (RSZ-0062) was not traced.
- The synthesized gates on the reviewed path are also size 1 (``sg13g2_nand3_1`` driving 82 fF in
  0.733 ns). Sizing them was not tried.

The scripts and reports of this review are in ``/var/cache/chimaera/review/`` (``weak_drivers.tcl``
and ``weak_drivers.log``, ``worst100.tsv``, ``reviewed_path*.rpt``). r23's build folder was removed
from this machine during the review, after its logs had been read. Its figures above come from
those logs and from r23's make log, which holds the same lines.
