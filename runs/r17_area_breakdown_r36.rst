Standard-cell area by class of release 1.2, run r36
===================================================

Release 1.2's final layout (run r36, ``eco/6_final``) holds 1,116,200.7 um2 of standard cells, the
figure that sign-off reports as ``cell_area_um2``, and 1,006,023.1 um2 stood at placement
(``base/3_place``). This record breaks both down by class: logic and flip-flops by unit, tie cells,
the buffers of each flow step, hold cells, the timing ECO's cells and antenna diodes, with fillers
and macros apart, and says which classes hold area that could be recovered. Every figure comes
from one run of ``scripts/area_breakdown.tcl`` on r36's stage databases in
``/var/cache/chimaera/c21build`` unless another run is named.

What ran
--------

::

  AREA_RESULTS=/var/cache/chimaera/c21build/flow/results/ihp-sg13g2/chimaera_ecc \
  AREA_CSV=/var/cache/chimaera/area/r36/area_breakdown.csv \
  AREA_SIGNOFF_JSON=/var/cache/chimaera/c21build/signoff/chimaera_ecc/report.json \
  openroad -exit -no_init -threads 4 scripts/area_breakdown.tcl

The script read 14 databases in flow order, each into a database of its own that it dropped
before the next: ``base/`` 1_synth, 2_floorplan, 3_3_place_gp, 3_4_place_resized, 3_place, 4_cts,
5_1_grt and 5_route, then ``eco/`` 5_eco_in, 5_eco_1, 5_eco_2, 5_eco_3, 6_1_fill and 6_final. The
two placement steps' own databases (3_3_place_gp, 3_4_place_resized) are in the list so that the
placement stage's buffers are told apart by the database they first appear in. The other step
databases add nothing: 2_1_floorplan, 3_2_place_iop and 3_5_place_dp hold the same instances as
the database before them. ``eco/6_final.odb`` has the SHA-256 that sign-off's ``report.json``
lists for its layout (``47c58989...``).

It took 61.2 s by its own clock (61.6 s wall for the process, 59.3 s user, 1.9 GB at most) at 4
threads: 37.4 s to read and compare the 14 databases, 11.1 s for the breakdown of
``base/3_place`` and 12.7 s for ``eco/6_final``. Four runs of earlier versions of the script on
the same inputs, with the same classes and figures (they differed in the tie tables and in how a
failed run ends), took 52.3 s to 67.5 s. It printed ``AREA BREAKDOWN PASS`` and wrote 343 lines
of CSV.

How a cell gets its class
~~~~~~~~~~~~~~~~~~~~~~~~~

A cell's origin is the first database of the unbroken run of databases, up to the one broken
down, that holds an instance of that name with a compatible master. A change of drive strength
within a kind, or a delay cell sized to a buffer, is sizing; one from ``sg13g2_df*`` to
``sg13g2_sdf*`` is the scan replacement of ``flow/scan_replace.tcl``; any other change of master
would count as a new cell under a reused name (none in r36). The class then follows from the
origin, the master and the nets:

- ``sg13g2_tiehi``, ``sg13g2_tielo``: tie cells; LEF class ``CORE ANTENNACELL``: antenna diodes;
  ``sg13g2_sdf*`` and ``sg13g2_df*``: flip-flops, whatever their origin.
- From synthesis: logic, by the first component of the instance name.
- From global placement or its repair (3_3, 3_4): placement repair buffers. A master other than a
  one-input, one-output cell fails the run.
- From the clock tree stage (4_cts): on the clock network, the clock tree; off it, hold cells when
  named ``hold<N>`` (the resizer's name) or a delay cell; other buffers are the repairs of
  ``flow/post_cts.tcl`` after the tree.
- From the ECO variant: hold cells (``hold<N>``, ``shift_hold_delay_<N>`` or a delay cell off the
  clock network), else the timing ECO's cells.
- From the floorplan (other than ties) or from routing (other than diodes): no class, and the run
  fails.

A net is on the clock network when its type is ``CLOCK`` or it drives a clock pin, and so is the
input net of any one-input, one-output cell (buffer, inverter, delay cell) that drives such a net.
A cell is on it when its output net is. This takes in the ECO's shift branch delay cells
(``clk_shift*_slow_0``), whose nets the ECO created as ``SIGNAL``, and the clock tree stage's one
``wire*`` buffer on a clock net. Names only choose the row within a class. One group fits none of
the other classes: the 217 buffers of the setup and electrical repairs after the tree
(``flow/post_cts.tcl``); they have a class of their own.

Fillers (``sg13g2_fill_*``, ``sg13g2_decap_*``; r36 has no decap) and the 14 macros are counted
apart. The run checks that the classes add up to the cell area, that the area of each database
equals the one before plus the cells added, less those gone, plus the sizing, and, on the last
database, that the total equals ``cell_area_um2`` in sign-off's report.

Area by class
-------------

Shares are of the standard-cell area of the same database.

.. list-table:: Standard-cell area by class, placement (``base/3_place``) and final (``eco/6_final``)
   :header-rows: 1

   * - Class
     - Cells, placement
     - um2
     - Share
     - Cells, final
     - um2
     - Share
   * - Logic (synthesis cells other than flip-flops and ties)
     - 43,620
     - 406,354.8
     - 40.39 %
     - 43,619
     - 406,815.7
     - 36.45 %
   * - Flip-flops, scan (``sg13g2_sdf*``)
     - 7,470
     - 474,409.4
     - 47.16 %
     - 7,470
     - 474,492.8
     - 42.51 %
   * - Flip-flops, other (``sg13g2_df*``)
     - 8
     - 391.9
     - 0.04 %
     - 8
     - 391.9
     - 0.04 %
   * - Tie cells
     - 5,844
     - 42,413.4
     - 4.22 %
     - 5,844
     - 42,413.4
     - 3.80 %
   * - Placement repair buffers
     - 10,022
     - 82,453.6
     - 8.20 %
     - 10,006
     - 83,066.9
     - 7.44 %
   * - Clock tree (clock tree stage and its hooks)
     - 0
     - 0
     - 
     - 2,004
     - 52,243.8
     - 4.68 %
   * - Repair buffers after the tree (``flow/post_cts.tcl``)
     - 0
     - 0
     - 
     - 217
     - 4,106.0
     - 0.37 %
   * - Hold buffers and delay cells
     - 0
     - 0
     - 
     - 2,312
     - 37,636.1
     - 3.37 %
   * - Timing ECO cells
     - 0
     - 0
     - 
     - 606
     - 10,783.0
     - 0.97 %
   * - Antenna diodes
     - 0
     - 0
     - 
     - 781
     - 4,251.1
     - 0.38 %
   * - **Standard cells**
     - 66,964
     - 1,006,023.1
     - 100 %
     - 72,867
     - 1,116,200.7
     - 100 %
   * - Fillers, apart (``sg13g2_fill_*``; no decap)
     - 0
     - 0.0
     - 
     - 204,409
     - 703,678.8
     - 
   * - Macros, apart
     - 14
     - 1,347,732.8
     - 
     - 14
     - 1,347,732.8
     -

Logic and flip-flops come from synthesis (51,098 cells at placement, 51,097 final: one inverter,
``_196196_``, was replaced by two clones in the clock tree stage). The placement classes shrink from
10,022 to 10,006 cells after placement, because the clock tree stage and the ECO removed 16 of
their buffers (``wire*``, one ``place*``); their area still grows by sizing.

.. list-table:: Cells by the database they first appear in
   :header-rows: 1

   * - Database
     - Step
     - Placement, cells / um2
     - Final, cells / um2
   * - ``base/1_synth``
     - synthesis
     - 51,098 / 881,156.1
     - 51,097 / 881,700.4
   * - ``base/2_floorplan``
     - floorplan (ties)
     - 5,844 / 42,413.4
     - 5,844 / 42,413.4
   * - ``base/3_3_place_gp``
     - global placement
     - 8,315 / 68,404.7
     - 8,314 / 69,166.7
   * - ``base/3_4_place_resized``
     - repair_design after placement
     - 1,707 / 14,048.9
     - 1,692 / 13,900.1
   * - ``base/4_cts``
     - clock tree stage
     - 
     - 4,056 / 86,222.1
   * - ``base/5_1_grt``
     - global route (diodes)
     - 
     - 398 / 2,166.4
   * - ``base/5_route``
     - detailed route (diodes)
     - 
     - 133 / 723.9
   * - ``eco/5_eco_1``
     - timing ECO, first round
     - 
     - 1,333 / 19,907.6

.. list-table:: Rows within the classes, eco/6_final
   :header-rows: 1

   * - Class
     - Row
     - Cells
     - um2
     - Share
     - Masters
   * - Tie cells
     - sg13g2_tiehi
     - 4,882
     - 35,431.6
     - 3.17 %
     - tiehi 4,882
   * - 
     - sg13g2_tielo
     - 962
     - 6,981.8
     - 0.63 %
     - tielo 962
   * - Placement repair buffers
     - base/3_3_place_gp: timing-driven global placement (``place*``)
     - 8,066
     - 67,268.9
     - 6.03 %
     - buf_1 6,170, buf_2 1,222, buf_4 505, buf_8 165, 1 more (sizing +729.4)
   * - 
     - base/3_4_place_resized: repair_design, fanout (``fanout*``)
     - 1,473
     - 10,705.0
     - 0.96 %
     - buf_1 1,468, buf_2 4, buf_4 1 (sizing +14.5)
   * - 
     - base/3_4_place_resized: repair_design, long wires (``wire*``)
     - 200
     - 2,964.7
     - 0.27 %
     - buf_4 190, buf_8 8, buf_2 2 (sizing +54.4)
   * - 
     - base/3_3_place_gp: port buffers, outputs (buffer_ports, ``output*``)
     - 129
     - 936.2
     - 0.08 %
     - buf_1 129
   * - 
     - base/3_3_place_gp: port buffers, inputs (buffer_ports, ``input*``)
     - 87
     - 671.3
     - 0.06 %
     - buf_1 73, buf_2 13, buf_8 1 (sizing +39.9)
   * - 
     - base/3_3_place_gp: scan chain port buffers (``flow/scan_stitch.tcl``)
     - 32
     - 290.3
     - 0.03 %
     - buf_2 32
   * - 
     - base/3_4_place_resized: repair_design, slew (``load_slew*``)
     - 17
     - 183.3
     - 0.02 %
     - buf_2 9, buf_4 6, buf_1 2
   * - 
     - base/3_4_place_resized: repair_design, load (``max_cap*``)
     - 2
     - 47.2
     - 0.00 %
     - buf_8 2
   * - Clock tree
     - tree buffers (clock_tree_synthesis, ``clkbuf_*``)
     - 576
     - 26,127.4
     - 2.34 %
     - buf_16 576
   * - 
     - tree leaf buffers (clock_tree_synthesis, ``clkbuf_leaf_*``)
     - 992
     - 14,399.1
     - 1.29 %
     - buf_4 992
   * - 
     - clock net split (``flow/clock_leaves.tcl``)
     - 329
     - 7,803.7
     - 0.70 %
     - buf_8 327, buf_16 2
   * - 
     - tree delay buffers (clock_tree_synthesis, ``delaybuf_*``)
     - 65
     - 2,948.4
     - 0.26 %
     - buf_16 65
   * - 
     - macro clock tree (``flow/macro_clock.tcl``)
     - 28
     - 653.2
     - 0.06 %
     - buf_4 20, buf_16 8
   * - 
     - register port branch (``flow/reg_branch.tcl``)
     - 5
     - 136.1
     - 0.01 %
     - buf_16 2, dlygate4sd1_1 2, dlygate4sd3_1 1
   * - 
     - clock gate clones (clock_tree_synthesis, ``clone_*``)
     - 2
     - 61.7
     - 0.01 %
     - slgcp_1 2
   * - 
     - scan group balance (``flow/group_balance.tcl``)
     - 4
     - 58.1
     - 0.01 %
     - buf_4 4
   * - 
     - clock wire buffers (clock_tree_synthesis -repair_clock_nets, ``wire*``)
     - 1
     - 45.4
     - 0.00 %
     - buf_16 1
   * - 
     - clock inverter clones (repair_clock_inverters)
     - 2
     - 10.9
     - 0.00 %
     - inv_1 2
   * - Repair buffers after the tree
     - repair_design, long wires (``wire*``)
     - 149
     - 2,879.5
     - 0.26 %
     - buf_8 81, buf_4 65, buf_2 2, buf_1 1
   * - 
     - setup repair, rebuffering (``rebuffer*``)
     - 48
     - 852.8
     - 0.08 %
     - buf_1 18, buf_8 13, buf_4 8, buf_16 6, 1 more
   * - 
     - repair_design, slew (``load_slew*``)
     - 13
     - 225.0
     - 0.02 %
     - buf_8 6, buf_4 4, buf_2 2, buf_1 1
   * - 
     - repair_design, load (``max_cap*``)
     - 6
     - 141.5
     - 0.01 %
     - buf_8 6
   * - 
     - repair_design, fanout (``fanout*``)
     - 1
     - 7.3
     - 0.00 %
     - buf_1 1
   * - Hold buffers and delay cells
     - base/4_cts: repair_timing -hold (``hold*``)
     - 1,835
     - 29,872.3
     - 2.68 %
     - dlygate4sd3_1 1,762, buf_1 26, buf_4 21, buf_2 11, 2 more (sizing -308.4)
   * - 
     - eco/5_eco_1: repair_timing -hold (``hold*``)
     - 463
     - 7,558.8
     - 0.68 %
     - dlygate4sd3_1 462, buf_4 1
   * - 
     - eco/5_eco_1: shift mode hold delays (``flow/eco_shift_endpoints.tcl``)
     - 14
     - 205.0
     - 0.02 %
     - dlygate4sd1_1 13, dlygate4sd3_1 1
   * - Timing ECO cells
     - eco/5_eco_1: repair_design, long wires (``wire*``)
     - 289
     - 5,563.0
     - 0.50 %
     - buf_8 161, buf_4 111, buf_2 17
   * - 
     - eco/5_eco_1: SRAM pin buffers (``flow/macro_pins.tcl``)
     - 113
     - 1,640.2
     - 0.15 %
     - buf_4 113
   * - 
     - eco/5_eco_1: setup repair, rebuffering (``rebuffer*``)
     - 86
     - 1,349.9
     - 0.12 %
     - buf_1 30, buf_4 24, buf_8 19, buf_2 7, 1 more
   * - 
     - eco/5_eco_1: clock network, shift group branches (``flow/eco_shift_balance.tcl``)
     - 32
     - 919.9
     - 0.08 %
     - buf_16 14, buf_4 13, dlygate4sd3_1 3, buf_8 2
   * - 
     - eco/5_eco_1: repair_design, slew (``load_slew*``)
     - 47
     - 849.1
     - 0.08 %
     - buf_4 27, buf_8 19, buf_2 1
   * - 
     - eco/5_eco_1: repair_design, fanout (``fanout*``)
     - 33
     - 275.8
     - 0.02 %
     - buf_1 27, buf_2 3, buf_4 2, buf_8 1
   * - 
     - eco/5_eco_1: clock network, register port shift offset (``flow/reg_shift_offset.tcl``)
     - 2
     - 90.7
     - 0.01 %
     - buf_16 2
   * - 
     - eco/5_eco_1: repair_design, load (``max_cap*``)
     - 3
     - 70.8
     - 0.01 %
     - buf_8 3
   * - 
     - eco/5_eco_1: clock network, clock gate buffers (``flow/eco.tcl``)
     - 1
     - 23.6
     - 0.00 %
     - buf_8 1
   * - Antenna diodes
     - base/5_1_grt, repair_antennas
     - 398
     - 2,166.4
     - 0.19 %
     - antennanp 398
   * - 
     - eco/5_eco_1, repair_antennas
     - 250
     - 1,360.8
     - 0.12 %
     - antennanp 250
   * - 
     - base/5_route, repair_antennas
     - 133
     - 723.9
     - 0.06 %
     - antennanp 133

By unit
~~~~~~~

Only the clock gates and the scan clock unit's cells kept a unit prefix after the flat synthesis:
43,569 logic cells (405,373 um2, 36.3% of the final cell area) are named ``_<N>_``. The script gives
each of them the unit of the cells it drives, following its output through other unprefixed cells
and through every buffer added after synthesis, up to the first flip-flop, prefixed cell, macro or
port. A cell that reaches more than one unit counts as "several units".

.. list-table:: Flip-flops and logic by unit, final (cells / um2)
   :header-rows: 1

   * - Unit
     - Scan flip-flops
     - Other flip-flops
     - Logic with the unit prefix
     - Logic without a prefix, by the one unit it drives
   * - u_bf_array
     - 2,093 / 132,937.5
     - 
     - 8 / 246.8
     - 19,242 / 177,141.7
   * - u_load_syndrome
     - 1,223 / 77,687.2
     - 
     - 4 / 123.4
     - 10,705 / 101,060.3
   * - u_egress
     - 1,006 / 63,901.4
     - 
     - 2 / 61.7
     - 3,260 / 28,424.4
   * - u_bch_syndrome
     - 454 / 28,830.8
     - 
     - 10 / 308.4
     - 941 / 12,835.1
   * - u_bch_bm
     - 198 / 12,575.6
     - 
     - 1 / 30.8
     - 1,709 / 15,772.6
   * - u_bch_chien0
     - 171 / 10,859.2
     - 
     - 2 / 61.7
     - 1,381 / 15,079.5
   * - u_bch_chien1
     - 171 / 10,859.2
     - 
     - 2 / 61.7
     - 1,370 / 14,841.8
   * - u_ingress
     - 279 / 17,726.7
     - 
     - 
     - 507 / 4,013.5
   * - u_hd_pair2
     - 255 / 16,193.5
     - 
     - 1 / 30.8
     - 469 / 3,772.1
   * - u_hd_pair3
     - 255 / 16,193.5
     - 
     - 1 / 30.8
     - 466 / 3,752.2
   * - u_hd_pair1
     - 255 / 16,202.6
     - 
     - 1 / 30.8
     - 461 / 3,734.0
   * - u_hd_pair0
     - 255 / 16,199.0
     - 
     - 1 / 30.8
     - 467 / 3,734.0
   * - u_pin_pair0
     - 239 / 15,202.9
     - 
     - 1 / 30.8
     - 151 / 1,458.8
   * - u_pin_pair1
     - 239 / 15,177.5
     - 
     - 1 / 30.8
     - 151 / 1,442.4
   * - u_decode_ctrl
     - 151 / 9,590.9
     - 
     - 
     - 479 / 4,153.2
   * - u_reg_file
     - 110 / 6,985.4
     - 2 / 98.0
     - 
     - 452 / 3,991.7
   * - (several units)
     - 
     - 
     - 
     - 1,034 / 7,168.7
   * - u_mbist
     - 54 / 3,432.8
     - 
     - 
     - 239 / 2,012.2
   * - u_reg_if
     - 54 / 3,429.2
     - 2 / 98.0
     - 
     - 81 / 958.0
   * - u_scan_clock
     - 
     - 4 / 196.0
     - 15 / 362.9
     - 3 / 18.1
   * - u_core_reset_sync
     - 2 / 127.0
     - 
     - 
     - 
   * - u_hd_select
     - 2 / 127.0
     - 
     - 
     - 
   * - u_reg_reset_sync
     - 2 / 127.0
     - 
     - 
     - 
   * - (no unit prefix)
     - 1 / 63.5
     - 
     - 
     - 1 / 9.1
   * - u_pin_select
     - 1 / 63.5
     - 
     - 
     -

``u_bf_array`` holds 310,326 um2 (27.8%) with its flip-flops, its clock gates and the logic that
drives only it, and ``u_load_syndrome`` 178,871 um2 (16.0%).

Cell area and utilization
-------------------------

- Utilization at placement, as ``scripts/check_floorplan.tcl`` computes it (every instance that
  is neither a macro nor a filler, by its box, over the core less the hard placement blockages,
  which are the macros with their halos): 1,006,023 um2 over 1,839,930 um2, 54.7%, as in r29 and
  r36's flow check.
- Final cell area: the classes add up to 1,116,200.736 um2. Sign-off's ``placement`` check counts
  every instance of LEF class ``CORE`` that has a signal pin, by its box, which takes in the tie
  cells and the 781 antenna diodes (4,251.1 um2) and leaves out the fillers: 1,116,200.736 um2
  by the script's own count and in ``report.json`` (1,116,201 um2 in run record r15). The
  difference is 0.000 um2.
- ``scripts/check_hold_buffers.tcl`` leaves the antenna diodes out, so its cell area is
  1,111,949.6 um2, and its 3.37% counts the 2,298 ``hold<N>`` cells (37,431.1 um2) without the 14
  shift mode hold delays.
- ``check_floorplan.tcl``'s definition applied to the final layout gives 60.7%.

Tie cells
---------

r36 has 4,882 ``sg13g2_tiehi`` and 962 ``sg13g2_tielo``, 7.2576 um2 each (the size of a
``sg13g2_buf_1``), 42,413.4 um2 in all: 4.22% of the cell area at placement and 3.80% final. The
floorplan step's ``repair_tie_fanout`` (ORFS, ``TIE_SEPARATION`` 0) gives every tied pin a tie of
its own: its log shows 978 ``tielo`` and 4,882 ``tiehi`` inserted, and ``flow/scan_stitch.tcl``
then removed the 16 ``tielo`` that drove the ``scan_out`` ports.

.. list-table:: Loads per tie cell
   :header-rows: 1

   * - Tie
     - Ties, placement
     - Loads per tie, placement
     - Ties, final
     - Loads per tie, final
   * - ``sg13g2_tiehi``
     - 4,882
     - 1 (all 4,882)
     - 4,882
     - 1 (all 4,882)
   * - ``sg13g2_tielo``
     - 962
     - 1 (all 962)
     - 962
     - 1 (all 962); one net also carries an antenna diode

.. list-table:: What the ties drive, final (placement where it differs)
   :header-rows: 1

   * - Tie
     - Load pin
     - Loads
   * - ``sg13g2_tiehi``
     - ``RESET_B`` of ``sg13g2_sdfrbpq`` flip-flops without a reset
     - 3,892
   * -
     - SRAM ``A_BIST_BM``, ``B_BIST_BM`` (bist bit masks, 32 a port)
     - 446 and 448 (448 and 448)
   * -
     - SRAM ``B_BM``
     - 64
   * -
     - SRAM ``A_DLY``, ``B_DLY``
     - 14 and 14
   * -
     - ``D`` of two ``sg13g2_sdfrbpq``
     - 2
   * -
     - ``macro_pin_buffer_*`` ahead of SRAM ``A_BIST_BM`` pins (ECO)
     - 2 (0)
   * - ``sg13g2_tielo``
     - SRAM ``A_DIN``, ``A_BM``
     - 446 and 445 (448 and 448)
   * -
     - SRAM ``A_WEN``, ``B_REN``
     - 14 and 14
   * -
     - SRAM ``A_ADDR``, ``B_ADDR``
     - 12 and 12
   * -
     - ``SCE`` of the scan clock unit's clock gates
     - 10
   * -
     - output ports
     - 4
   * -
     - ``macro_pin_buffer_*`` ahead of SRAM ``A_DIN`` and ``A_BM`` pins (ECO)
     - 5 (0)

The kit's D flip-flops (``sg13g2_dfrbp*``, ``sg13g2_sdfrbp*``, ``sg13g2_sdfbbp_1``) all have a
reset pin, so each flip-flop without a reset ties its ``RESET_B`` high. The SRAM pins take 1,936
ties, about 138 per macro. In the ECO, ``flow/macro_pins.tcl`` put seven of its 113 SRAM pin
buffers (``sg13g2_buf_4``, 101.6 um2) on tie nets, between a tie and an SRAM pin.

.. list-table:: Fewest ties at 8 loads a tie (the kit's fanout limit), final
   :header-rows: 1

   * - Ties shared
     - ``tiehi``
     - ``tielo``
     - Area fewer than now
   * - Over the block
     - 611
     - 121
     - 37,100.8 um2
   * - Within each unit
     - 617
     - 123
     - 37,042.8 um2
   * - Within each load cell (only the SRAMs gain)
     - 4,030
     - 140
     - 12,149.2 um2

These bounds count loads only; how far apart the loads sit was not considered.

Placement-stage buffers
-----------------------

The placement stage added 10,022 buffers (82,453.6 um2, 8.20% at placement), all of them
``sg13g2_buf_*``:

.. list-table:: Buffers of the placement stage, at placement and final
   :header-rows: 1

   * - Step and cells
     - Placement
     - Final
     - Masters, placement
   * - Global placement (3_3): timing-driven repair, ``place*``
     - 8,067, 66,546.7 um2
     - 8,066, 67,268.9 um2
     - buf_1 6,345, buf_2 1,114, buf_4 445, buf_8 159, buf_16 4
   * - Global placement (3_3): port buffers, ``input*`` and ``output*`` (``buffer_ports``)
     - 216, 1,567.6 um2
     - 216, 1,607.5 um2
     - buf_1 216
   * - Global placement hook: scan chain port buffers, ``scan_in_buffer_*``, ``scan_out_buffer_*``
       (``flow/scan_stitch.tcl``)
     - 32, 290.3 um2
     - 32, 290.3 um2
     - buf_2 32
   * - repair_design (3_4): ``fanout*``
     - 1,473, 10,690.4 um2
     - 1,473, 10,705.0 um2
     - buf_1 1,473
   * - repair_design (3_4): ``wire*``
     - 215, 3,128.0 um2
     - 200, 2,964.7 um2
     - buf_4 211, buf_8 2, buf_2 2
   * - repair_design (3_4): ``load_slew*``, ``max_cap*``
     - 19, 230.5 um2
     - 19, 230.5 um2
     - buf_2 9, buf_4 6, buf_1 2, buf_8 2

The ``place*`` buffers are the timing-driven global placement's ``repair_design``. Both global
placements of the stage (ORFS's, and the second one in ``flow/post_global_place.tcl`` after the
port flops and the scan clock unit are fixed) ran two timing-driven iterations that keep the
resizer's changes (``virtual: false``, ``keep resizer changes at: 1`` in ``3_3_place_gp.log``); the
four repairs inserted 6,871, 600, 352 and 515 buffers, each removing the buffers of the one before,
and 8,067 were left. ``repair_design`` after placement (3_4) then inserted 1,707 more, 1,473 of
them ``sg13g2_buf_1`` fanout buffers. By the final layout, sizing had added 838.3 um2 to these
classes (``place*`` 729.4 um2: 175 fewer ``buf_1``, 108 more ``buf_2``, 60 more ``buf_4``).

Sizing and the steps
--------------------

.. list-table:: Cells added, removed and resized at each step (cells / um2; fillers and macros left out)
   :header-rows: 1

   * - Step
     - Added
     - Gone
     - Resized
     - Scan replaced
     - Cell area after
   * - base/1_synth to base/2_floorplan
     - 5,860 / 42,529.5
     - 56,423 / 708,766.3
     - 0 / +0.0
     - 7,470 / +108,428.5
     - 922,762.1
   * - base/2_floorplan to base/3_3_place_gp
     - 8,315 / 68,404.7
     - 16 / 116.1
     - 142 / +858.2
     - 0 / +0.0
     - 991,908.9
   * - base/3_3_place_gp to base/3_4_place_resized
     - 1,707 / 14,048.9
     - 0 / 0.0
     - 9 / +65.3
     - 0 / +0.0
     - 1,006,023.1
   * - base/3_4_place_resized to base/3_place
     - 0 / 0.0
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,006,023.1
   * - base/3_place to base/4_cts
     - 4,070 / 86,733.8
     - 11 / 143.3
     - 106 / +342.9
     - 0 / +0.0
     - 1,092,956.5
   * - base/4_cts to base/5_1_grt
     - 398 / 2,166.4
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,095,122.9
   * - base/5_1_grt to base/5_route
     - 133 / 723.9
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,095,846.8
   * - base/5_route to eco/5_eco_in
     - 0 / 0.0
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,095,846.8
   * - eco/5_eco_in to eco/5_eco_1
     - 1,333 / 19,907.6
     - 20 / 290.3
     - 343 / +718.5
     - 0 / +0.0
     - 1,116,182.6
   * - eco/5_eco_1 to eco/5_eco_2
     - 0 / 0.0
     - 0 / 0.0
     - 5 / +18.1
     - 0 / +0.0
     - 1,116,200.7
   * - eco/5_eco_2 to eco/5_eco_3
     - 0 / 0.0
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,116,200.7
   * - eco/5_eco_3 to eco/6_1_fill
     - 0 / 0.0
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,116,200.7
   * - eco/6_1_fill to eco/6_final
     - 0 / 0.0
     - 0 / 0.0
     - 0 / +0.0
     - 0 / +0.0
     - 1,116,200.7

The floorplan step removed 56,421 synthesis buffers (``remove_buffers``) and the two tie cells of
synthesis, added the 5,860 ties, and the scan replacement made 7,470 flip-flops 14.5152 um2 larger
each (108,428.5 um2). Sizing added 2,003.0 um2 over the whole flow: 858.2 um2 in global placement,
65.3 um2 after it, 342.9 um2 in the clock tree stage, 718.5 um2 in the ECO's first round (which
also sized 37 hold delay cells down to buffers) and 18.1 um2 in its second. By class, since each
cell appeared: logic +1,355.4 um2, placement buffers +838.3 um2, scan flip-flops +117.9 um2, hold
cells -308.4 um2.

Area that could be recovered
----------------------------

- Tie cells, 42,413.4 um2 (3.80%): one tie per load, 5,844 ties for 5,844 loads, where a tie
  could drive up to the kit's fanout limit of 8. At 8 loads a tie, 732 ties over the block
  (740 if shared only within a unit) would drive the same pins, 37,100.8 um2 (3.32%) less. Of
  the loads, 3,892 are ``RESET_B`` pins of flip-flops without a reset, which the kit's flip-flops
  all have, and 1,936 are SRAM pins, about 138 per macro; sharing ties only among the pins of one
  SRAM would save 12,149.2 um2. Seven SRAM pin buffers of the ECO sit on tie nets.
- Placement repair buffers, 83,066.9 um2 (7.44%): 8,066 ``place*`` buffers of the timing-driven
  global placement (6.03%, 6,170 of them ``sg13g2_buf_1``) and 1,473 ``fanout*`` ``sg13g2_buf_1``
  of the repair after it stay to the final layout; whether timing needs them there was not measured.
- Hold cells, 37,636.1 um2 (3.37%): 1,835 from the clock tree stage's hold repair, made before
  routing on placement and global-route estimates (1,762 ``sg13g2_dlygate4sd3_1``, 16.3296 um2
  each), and 477 from the ECO on extracted parasitics. Sign-off's worst hold slack is +0.009 ns
  (shift, fast); how many of the clock tree stage's cells the final parasitics still need was not
  measured.
- Clock tree, 52,243.8 um2 (4.68%): 576 ``sg13g2_buf_16`` tree buffers (45.36 um2 each, 26,127.4
  um2), 992 ``sg13g2_buf_4`` leaf buffers, 329 split buffers (``sg13g2_buf_8``) and 65 delay
  buffers. Nothing here measured whether smaller buffers would keep the tree's figures.
- Antenna diodes (0.38%), the ECO's cells (0.97%) and the repairs after the tree (0.37%) are each
  under 1% of the cell area.

Checks on bad inputs
--------------------

Each check was seen to fail once. The first two inputs were copies of r36's results folder made
of links under ``/var/cache/chimaera/area/bad``, with one database taken out or cut short; the
third was r36's own databases with one left out of ``AREA_STAGES``. Each failed run left no CSV.

.. list-table:: Failure checks
   :header-rows: 1

   * - Input
     - Output (after OpenROAD's banner)
     - Status, time
   * - ``base/4_cts.odb`` missing
     - ``AREA BREAKDOWN FAIL: missing database /var/cache/chimaera/area/bad/missing/base/4_cts.odb``
     - 1, 0.13 s
   * - ``base/4_cts.odb`` cut to its first 20,000,000 bytes
     - ``AREA BREAKDOWN FAIL: cannot read database /var/cache/chimaera/area/bad/trunc/base/4_cts.odb:
       odb file /var/cache/chimaera/area/bad/trunc/base/4_cts.odb is invalid: basic_ios::clear:
       iostream error: iostream error``, after the placement breakdown
     - 1, 17.8 s
   * - ``AREA_STAGES`` without ``base/4_cts``, ``AREA_REPORT=base/5_route``
     - ten lines such as ``unclassified: hold46571 (sg13g2_dlygate4sd3_1, from base/5_1_grt, off the
       clock network)``, then ``AREA BREAKDOWN FAIL: base/5_route: 4070 cells fall into no class, such
       as hold46571 (sg13g2_dlygate4sd3_1, from base/5_1_grt, off the clock network)``
     - 1, 17.4 s

The third case shows why the origin comes from the databases and not from the names: without the
clock tree stage's database, its 4,070 cells first appear at global route, where only diodes
belong. The run also fails when a database has no block, when ``AREA_CSV`` cannot be written, when
an area does not follow from the database before, and when the total differs from sign-off's report
named in ``AREA_SIGNOFF_JSON``. The third case first stopped on an error in the script's own message
(``invalid bareword "the"``), which still ended in a FAIL line; that was fixed before the runs above.

Not measured
------------

- Whether the placement buffers, the clock tree stage's hold cells or the tree's ``sg13g2_buf_16``
  could go or shrink without losing timing.
- Where shared tie cells would stand, and the wire they would add.
- Flip-flops by scan group, and the logic that drives several units, split further.
