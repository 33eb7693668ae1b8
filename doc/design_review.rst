Chimaera-ECC design review
==========================

The plan was reviewed against the requirements before design work began (DR-1 to DR-10). A second
review of the decoding rules and the register crossing (R2-1 to R2-4) led to changes in the RTL. The
architecture changes made after the first review were reviewed once the first routed layout, run r16,
existed (DR-11 and DR-12), the clock structure of release 1.2 before its first layout run
(DR-13), and the spare cell plan of release 1.3 (DR-18 to DR-22, SP-1 to SP-3). RP-1 is a fault
found in release 1.2's register port. Runs named in the last column are the testbench runs of the document "Chimaera-ECC
interface", section "Bench runs". Unit benches are those that ``tb/unit/run_units.sh`` runs.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A BCH word with five errors gives a degree-4 locator with one to three roots in range. A single
       search flips and pins each root as it finds it and rejects the locator only at the end, leaving
       more errors than before, some of them pinned.
     - high
     - Each locator is searched twice. The count pass writes nothing, and only an accepted locator gets
       the locate pass that issues corrections.
     - dr1 run (dr1 set). The model's self-test plants a single-pass search and sees it fail.
   * - DR-2
     - Clock muxes switched by scan_en swing from a low core_clk to a shift clock resting high and give
       half the flops an extra edge while their SE pins change. No STA mode sees it.
     - high
     - Group clock muxes select by test_mode alone. Each group clock is the OR of a functional clock gated
       open while scan_en is low and its shift clock gated open while scan_en is high. The divider rests
       with every shift clock low while scan_en is low, and scan_en changes only while core_clk and
       reg_clk are stopped low.
     - Gate-level scan simulation of load, capture and unload for two patterns, counting edges at one flop
       of each group, and the scan shift simulation through every chain. The scan clock unit bench counts
       the edges of every group clock across scan_en changes, with scan_clk stopped at either level.
   * - DR-3
     - BIST started while a codeword decodes accesses the banks around the BIST_EN change, which the
       datasheet forbids. March data leaves under pl_valid, and beats accepted meanwhile are written
       nowhere.
     - high
     - A BIST start first drains the datapath, then holds every MEN and BIST_MEN low for one cycle on
       each side of each BIST_EN change. The decoder restarts with empty banks. A core reset during BIST
       drops BIST_EN one edge after the enables.
     - mbist run, with BIST started mid-load, mid-decode and with pl_ready low, on RTL and on the final
       netlist. resets run, with resets of both domains during BIST. An assertion in the SRAM wrapper
       checks the guard cycles.
   * - DR-4
     - After an odd number of accesses both toggles are 1. A core reset alone clears the acknowledge
       toggle, and the core then performs an access that nobody requested, with whatever the bus shows.
     - high
     - Each reset reaches the other domain through a synchronizer and clears every handshake flop there,
       so the toggles are equal after either reset. reg_if holds the request fields from issue to
       acknowledge.
     - resets run: each reset alone at each phase of the handshake and just after reg_ack rises, an
       access in the first cycle after each reset, both resets together from a random state.
   * - DR-5
     - Codeword N pins column 9, lane 40. Codeword N + 1 corrects column 9, lane 77 with a one-hot write,
       and lane 40 stays pinned although it was never corrected there. After power-up or BIST the first
       correction in a column pins random lanes.
     - high
     - Pin words are cleared in each codeword's first iteration. The array takes the pin word as zero and
       writes zeros to it at every step.
     - bch run (codewords 0 to 2 of the bch set, back to back) and mbist run (bch set traffic decoded
       after BIST). The array unit bench compares every pin write and the final pin words with the
       model.
   * - DR-6
     - With update delay 3 and no gap between iterations, column 0 of the next iteration reads and toggles
       before the decision on the last one is registered. A stall is declared, but column 0 has already
       flipped a bit, and the BCH round works from stale syndromes.
     - high
     - The store's next state after the last step's toggles is zero-checked into flags, the decision is
       taken from them one cycle later, and the four steps issued after the last one are squashed. The
       model stops at the same point.
     - dr6 run (dr6 set, whose last flips share two checks with a column-0 bit). The array unit bench, on
       the dr6 and dr1 cases at both lane counts, checks that no step after a stop writes a bank, changes
       the store or feeds the BCH syndromes.
   * - DR-7
     - With the clock pin on the north edge and a 2.4 ns tree, ch_ready would leave its flop 0.8 ns too
       late for the 2.24 ns left by the 4.55 ns output delay.
     - medium
     - No change. Port budgets count from the mean clock arrival at the registers, so the insertion delay
       cancels and only the 5% derate on the launch path remains, about 0.12 ns.
     - Post-route port budget and slack checks of sign-off in func mode at the slow corner.
   * - DR-8
     - The first floorplan put the array in a channel about 400 um tall between macro rows. Its rotators
       and the load syndrome unit put about 2,100 wires across the channel's midline against about 1,900
       tracks.
     - high
     - The macros stand in two columns along the west and east edges, and the array has a near-square
       central region between them (document "Physical design", section "Floorplan").
     - Global route of the trial netlist on the designed floorplan with zero overflow, recorded with the
       congestion map in the run table.
   * - DR-9
     - The MBIST broadcast, Chien results, status, configuration, bank addresses and scan lines brought the
       gap between macro rows to about 610 wires against about 630 tracks.
     - high
     - The column floorplan removes the gap. BIST patterns are made and compared beside each macro pair
       from a short pattern code, and a correction travels as a column and lane index.
     - The same global route, with no overflow in the macro channels.
   * - DR-10
     - With the SRAM clock pins balanced to the registers, the macros' input hold of about 1.0 ns at slow
       needs two delay cells on each of about 1,100 pins, about 60,000 um2, the whole hold-buffer budget.
     - medium
     - The SRAM clock pins are clocked about 1 ns ahead of the registers' mean arrival at slow.
     - Post-CTS hold on the macro pins at slow and fast, and the hold-buffer area script against 10%.
   * - R2-1
     - A BCH word with five errors gives a degree-4 locator with four roots in range. The round writes
       four wrong bits, the word becomes another BCH codeword, and the codeword was reported as success
       with a wrong payload because every BCH word counted as corrected.
     - high
     - Success after a round also needs the LDPC syndrome to be zero after the correction toggles.
     - decode run (r2_1 set). The self-test plants the old success rule and sees it fail.
   * - R2-2
     - A reset of one domain alone during a write reached the handshake flops and the held request fields
       asynchronously, so the core could perform the write with an address or data that changed under
       it.
     - high
     - The other domain's reset reaches the handshake as a level through a synchronizer and clears it
       synchronously. Each toggle passes one more flop after its synchronizer, so that level arrives
       before a toggle cleared by the same reset. The held request fields have no reset. reg_ack comes
       from a reg_clk flop, falls as either reset asserts and stays low until both are released
       (RP-1).
     - resets run, with each reset at its minimum length in each cycle of a write crossing. The register
       port unit bench, with a synchronizer model that resolves late.
   * - R2-3
     - After a false acceptance has pinned wrong bits and the array has removed the other errors, a later
       round locates exactly those pinned bits. Writing them flips bits that are pinned, against the rule
       that pinned bits never change, so one round can undo the corrections of an earlier one.
     - medium
     - The count pass reads the pin flag of every root, and a pinned root rejects the locator.
     - bch run (r2_3 set). The self-test plants acceptance of pinned roots and sees it fail.
   * - R2-4
     - A threshold or limit written while a codeword decodes took effect in mid-iteration, at a point set
       by the clock crossing, so no model could predict the result. A threshold of 0 would flip every
       unpinned lane at every step.
     - medium
     - Threshold and limit are copied when a codeword starts decoding and used until it ends. A value of
       0 acts as 1.
     - registers run, with writes during decoding, thresholds 0, 1 and 7, and limit 0.
   * - DR-11
     - In shift mode the register port's flops take shift_clk3 through their own clock mux, whose branch
       reached them near 1.4 ns at slow against about 4.4 ns for group 3's core flops. The last register
       port flop of a group 3 chain changed before the next core flop sampled, so those chains lost a bit
       (r16: shift hold -2.884 ns), reg_ack and reg_rdata missed output hold by about 2.9 ns, and the
       branch's edges fell about 2 ns after group 2's, inside the 5 ns spacing. The flow's constraints
       cut hold between reg_clk and core_clk, so no repair step saw these paths.
     - high
     - The group balance step delays the register port's branch below its mux until its insertion is
       within 60 ps of group 3's core branch. The register port budgets count from reg_clk's own mean,
       so func mode loses nothing. The flow also buffers the five scan clock merge gates and sizes the
       branch against group 3's port registers. That balance is measured in func mode below the muxes,
       and group 3's path above its mux is longer in shift mode (run r21: shift hold -0.080 ns and
       reg_rdata output hold -0.056 ns at fast). The ECO on the routed layout therefore delays the
       register port's branch by two more buffer stages, inside the window that the short paths back
       from group 3 leave. Run r22: shift hold and output hold met at every corner, with 0.014 ns to
       spare at slow on the path back. Run r23 (signed off): 0.032 ns at slow on that path.
     - Shift hold and port skew in sign-off at slow, typical and fast, the flow's report of each
       branch's insertion below its mux (group balance step of the clock tree stage) and the ECO's
       report of the stages it adds (FLW-0969).
   * - DR-12
     - The TopMetal1 pattern ended with VDD at 2,284 um and VSS at 2,296 um, and a separate edge pair put
       VSS at 2,322.4 um and VDD at 2,334.4 um, so the east margin's VDD stacks were 50.4 um apart
       instead of 24 um (r16: 35.04 mV at 1.25 times the functional peak against 24 mV). The edge pair
       also ended 4 um short of the core edge and caused all TopVia1 and three of the four Metal5 markers
       of r16's DRC.
     - high
     - The grid lays a whole number of regular VDD and VSS pairs centred on the core (97 pairs, 9.2 um
       from each core edge) and no edge pair.
     - The own IR check at 1.25 times the functional peak and at shift power on the final layout, and
       DRC with no TopVia1 marker.
   * - DR-13
     - Release 1.2 takes out the group clock muxes (physical design, section "Clock tree of release
       1.2"). Each group clock is the OR of core_clk (or reg_clk) through a gate open unless test_mode
       and scan_en are both high, and its shift clock through a gate open only while both are high. A
       gate enable that changed while its clock was high, or both gates open at once, would give a
       group an extra or a short edge. In func and bist mode test_mode is low, so the functional gate
       stays open and the shift gate closed whatever scan_en does. In capture mode scan_en is low, so
       the same holds. The gates are the kit's latch-based sg13g2_slgcp_1, which take an enable change
       only while their clock is low. scan_en changes only while core_clk and reg_clk are stopped low,
       and the divider holds every shift clock low while scan_en is low, so at each scan_en change both
       inputs of the OR gate are low and stay so until the gate that opens gets its next rising edge.
       test_mode changes only while both resets are asserted. A test_mode change with scan_en low leaves
       both gates as they were, and one with scan_en high happens while the clocks are stopped low.
     - high
     - The RTL change above. A group clock equals release 1.1's at every input: with test_mode low it is
       core_clk (release 1.1's mux input A0), and with test_mode high it is release 1.1's OR gate
       output.
     - The scan clock unit bench counts every group clock's edges in functional mode with scan_en high
       and scan_clk running, across test_mode changes with the clocks stopped low, and across scan_en
       changes with scan_clk stopped at either level. It fails on a copy whose functional gates ignore
       test_mode (5 errors). The gate-level scan shift run through every chain and the sign-off bench
       and gate-level runs cover the modes on the netlists.
   * - DR-18
     - A spare flop with its clock tied stops the scan group step (FLW-942, a scan flop clocked
       from outside the scan groups). One outside the chains fails the scan chain check. A plain
       flop passes both, but a later change that uses it adds a register that no metal change can
       stitch. Spares added unevenly push the chains more than one flop apart.
     - high
     - Spare flops are ``sg13g2_sdfrbpq_1`` scan flops on the ungated root of their scan group's
       clock, stitched into that group's chains, five in every chain (physical design, section
       "Spare cells").
     - The scan chain check and the scan shift run on the final layout. The spare pool check
       traces each spare flop's clock to its group's OR gate through no clock gate, finds it in a
       chain of that group and fails on unequal counts. Its test moves a spare flop's clock to a
       gated net and sees it fail.
   * - DR-19
     - A spare flop set dont_touch stops the tree builder (ODB-0370), and one skipped by the tree
       stays on the root net. Hold repair must also reach the scan inputs of spare flops.
     - medium
     - Only gates, buffers, diodes and ties are dont_touch. Spare flops are free and placed FIRM
       only through the second global placement, so the tree, the clock net split and the hold
       repair treat them as any other chain flop.
     - The spare pool check's leaf and chain lines for all 80 flops on the final layout, and
       sign-off's hold check.
   * - DR-20
     - The sign-off goal on cell area stood at release 1.1's 1,179,135 um2, so about five pools
       would pass it, and the floorplan check failed only outside 52% within 3 points. Cells added
       after placement could not pay for placement's bar.
     - high
     - The goal moves to release 1.2's 1,116,201 um2. ``scripts/check_floorplan.tcl`` fails above
       54.7% at placement. Each source of area is assigned to the bar that it pays, and the
       transition limit's buffers count against both.
     - Sign-off goals and the floorplan check in ``make flow-check``.
   * - DR-21
     - A pool check run on every later release would fail the metal-only change that it serves,
       since used spares drive loads and their modules are no longer full, and it would miss an
       open spare input left by such a change.
     - medium
     - A spare is used when its output drives a load (a flop when its D is driven by anything but a
       spare tie or its output reaches more than scan inputs). The check fails on any open spare
       input in every release, and judges the cover and the 1% share with ``SPARE_JUDGE=1`` in
       release 1.3 only.
     - The spare pool test opens one spare input and sees the check fail.
   * - DR-22
     - With one cell of each kind, the 200 um cover leaves one or two gates of a kind within reach
       of any point, and a saturating 32-bit counter needs about 31 two-input gates. Taken from
       about 15 modules, its nets would run 600 to 800 um, as release 1.1's change did (up to
       0.466 pF and -3.702 ns after the edit), which a metal-only change cannot buffer.
     - medium
     - Module 0 beside the counters holds 36 ``nand2``, 18 ``nor2``, 2 ``and2`` and four group-3
       scan flops beyond a full module, and every module holds an ``sg13g2_buf_8`` and a diode.
     - The spare pool check counts the unused two-input gates and group-3 flops within 300 um of
       the counters and fails under 32 and 4.
   * - SP-1
     - A spare flop must keep every mode and the chains correct. Its D is tied low and its RESET_B
       high, so it holds an unknown value until its first clock.
     - medium
     - In func, bist and capture mode its output reaches only the next flop's scan input, which
       scan_en keeps unselected. In shift mode it is a chain stage. Every chain still ends on a
       flop with reset, so scan_out is known after reset.
     - The four-state reset run on the final netlist, the scan shift run through every chain and
       the sign-off bench and gate-level runs.
   * - SP-2
     - Tie cells and open outputs must pass layout and equivalence. A tie driving more than the
       kit's fanout limit of 8 breaks the electrical check, and a spare gate with an open input
       floats.
     - medium
     - Every spare input is on a tie net of at most 8 loads. Outputs stay open, which the
       equivalence proof ignores because no spare reaches a port or a register of the function.
     - Sign-off's electrical, LVS and equivalence checks on the final layout, and the spare pool
       check's open input rule.
   * - SP-3
     - A later metal-only change must keep the base layers. A step that moved, resized or removed
       a spare would change them.
     - medium
     - Spare gates, buffers, diodes and ties are FIRM and dont_touch, which placement repair, the
       timing ECO, antenna repair and fill respect, and their names begin with ``spare_m`` so that
       a ``[frozen]`` exception can name them.
     - The spare pool check finds every module full and every spare unused on the final layout.
   * - RP-1
     - After release 1.2, an acknowledge on its way when core_rst_n falls rose inside the reset.
       ``reg_if`` learned of a core reset two reg_clk edges late, through ``u_core_alive``, and an
       acknowledge toggle that left the core just before the reset still set reg_ack. A host that had
       dropped reg_req in the reset took it for its next access, which returned the abandoned
       access's data and was never performed.
     - high
     - The core reset port also clears ``u_core_alive`` as it asserts, and reg_ack takes
       core_alive as an asynchronous clear, so it falls as the core reset asserts and stays low until
       the release has been synchronized. The rest of the handshake clears on core_alive at the next
       edge, so an acknowledge that arrives in the reset is never taken. core_alive still rises in
       reg_clk, so reg_ack's release is timed. A reg reset already cleared reg_ack at once through
       ``u_reg_reset_sync``. In test mode only ``rst_n`` clears reg_ack, because ``core_alive``
       is then a scan flop, and a shifted 0 broke chain 12 in run r40's scan shift run. The core
       side learns of a
       reg reset two core_clk edges late in the same way and may then perform the interrupted
       access, which the interface allows (performed once or not at all), but its acknowledge is
       cleared there and never reaches reg_ack.
     - Register port unit bench, case ``ack_reset_sweep``: core_rst_n falls at 55 points 1.5 ns
       apart before the acknowledge, with reg_req dropped, held, or dropped with the next access
       raised at the following edge. It fails on the RTL without the clear in every pass.
