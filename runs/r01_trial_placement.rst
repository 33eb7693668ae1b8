Trial placement and global route
================================

These runs place the LANES = 64 netlist on the fixed outline and judge it at global route, before
the clock tree exists, with the flow's ``flow-grt`` step. Runs r2 to r5 followed the RTL as it
changed. Runs r6 to r9 all place the synthesis of the RTL of 00:40 (50,697 logic cells), so that
they differ only in the floorplan and the flow settings. Timing is for the ``func`` mode at the slow
corner on global-route parasitics, and hold is with ideal clocks at either corner, so the hold
figures before the tree show the macros' input hold that the tree's clock advance is meant to cover.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Overflow
     - Global route WNS / TNS (ns)
     - Utilization
   * - r2
     - first floorplan, 90 um channels
     - -0.55 / -30.1
     - 1,712
     - -1.12 / -42.5, no repair
     -
   * - r3
     - 60 um east margin
     - -1.56 / -30.1
     - 186
     - -3.77 / -458, no repair
     - 50.8%
   * - r5
     - RTL of 00:40
     - -0.67 / -31.5
     - 916
     - -3.80 / -496, no repair
     - 53.3%
   * - r6
     - placer reserve, mouth blockages, north pin spans
     - -0.02 / -0.02
     - 902
     - +0.020 / 0
     - 52.3%
   * - r7
     - channels 110 um
     - -0.94 / -2.93
     - 100
     - -0.585 / -1.39
     - 52.3%
   * - r8
     - channels 120 um, footprint matching off
     - 0.00 / 0.00
     - 736
     - -0.250 / -0.44
     - 52.6%
   * - r9
     - channels 120, 110, 110 um
     - -0.18 / -0.18
     - 0
     - +0.017 / 0
     - 52.3%

From r6 on, the global-route step repairs slew, load and setup before it reports, as the flow's own
global-route stage will. The overflow is the global route's, before that repair. The repair's
buffers are routed incrementally, which left 893 (r6), 119 (r7), 776 (r8) and 3 (r9).

Cause
-----

Two things made the overflow of r5. The placer reads the router's layer adjustments, which are
stored in the database from the floorplan on. With 65% of Metal2 and 50% of Metal3 reserved, its
estimate put a third of the core over capacity, so it inflated the cells by 62% and packed the
placement to a density of 0.90 to 0.96::

   [INFO GPL-1012] Total routability artificial inflation: 604115.02 (+62.29%)
   [INFO GPL-0057] Target density at minimum routing congestion: 0.9046

The second cause is the channel mouths. Every wire between a pair of macros and the central region
leaves through the inner end of its pin channel, between macros that block Metal2 to Metal4. At
90 um the two horizontal layers give about 290 tracks after the reserve, against 250 to 315 nets
through each mouth. Two thirds of the 916 overflow lay in cells of zero capacity over the macros'
inner ends, where the router had pushed wires around the full mouths.

Fix
---

The placer now gets a flat 30% reserve on every layer (``flow/routing_layers.tcl``), and the
router's own reserve is set before global routing (``flow/route_capacity.tcl``). Inflation fell to
14% in r6 and placed timing to -0.02 ns, but the overflow stayed at 902, nearly all at the mouths.
Soft placement blockages over the mouths and caps on the channel rows did not change that, nor did
spreading the north pins, which only cleared the north-west corner (81 to 12).

The channels were then widened. At 110 um (r7) the overflow fell to 100, all at the inner ends of
the two southern channels (hd pairs 0 and 2), which carry the most nets. At 120 um for all three
(r8) the north strip shrank to 122 um and crowded at its west end above payload macro 0, with 736.
With 120 um for the southern channels and 110 um for the others (r9), global route has no overflow::

   Metal2          203100        124669           61.38%             0 /  0 /  0
   Metal3          346837        243698           70.26%             0 /  0 /  0
   Metal4          493525        185569           37.60%             0 /  0 /  0
   Metal5          612666        277068           45.22%             0 /  0 /  0
   Total          1656128        831004           50.18%             0 /  0 /  0

r7 showed a second limit. Its repair left an xnor2_1 on 0.13 pF in the BM solver's syndrome select
(-0.585 ns). The platform lets the repairs swap a cell only for one of the same footprint, and the
kit's Liberty gives nearly every drive strength a footprint of its own. With that limit lifted,
r9 repaired from -3.14 / -138 ns to +0.017 ns::

   worst slack max 0.017
   worst slack min -0.558
   tns max 0.000

Clock tree
----------

A first tree on r9 came out 4.32 ns deep on the registers' mean at slow. The tree builder balances
the macros' clock pins, which hang on the ``core_clk`` root, against the registers behind the scan
clock muxes and the clock gates with chains of up to 34 delay buffers, so the macros came 0.37 to
0.50 ns after the registers instead of 1 ns ahead. The read paths then failed (-0.944 / -180 ns
after repair). ``flow/clock_advance.tcl`` shortens the chains that clock macros alone and moves the
four macro clock pins that shared a chain with registers to the nearest earlier net::

   [INFO FLW-0971] Clock at slow, as built: registers 4.317 ns on the mean, macros 4.687 to 4.818 ns, so -0.501 to -0.370 ns ahead.
   [INFO FLW-0973] Removed 74 delay buffers ahead of the macros.
   [INFO FLW-0971] Clock at slow, advanced: registers 4.319 ns on the mean, macros 3.308 to 3.415 ns, so 0.904 to 1.011 ns ahead.

Hold repair then stalled at -1.36 ns on paths from ``reg_clk`` into the register file, because the
SDC kept the hold check on the held request and read words and the two trees differ by several ns.
Those checks are now dropped with the rest of the crossing. After repair at both corners, on
placement parasitics, setup is -0.025 ns at one endpoint (``u_hd_pair1.u_mbist_pair.fail[1]``) and
hold +0.011 ns, with 539 hold buffers, 0.82% of the cell area. Cell area is 1.079 mm2 (58.6% of the
free area).

Not checked
-----------

No run reached detailed routing, so there is no DRC figure. Every run of the table uses the netlist
before the RTL changes for the long paths, and placed timing moved by up to 0.9 ns between runs of
the same netlist. The 3 overflow left by r9's incremental reroute after repair were not removed.
The tree was not judged by sign-off: its slew, skew at the port registers and the balance of the
four scan group trees in shift mode are unmeasured, and its insertion delay of 4.3 ns is long.
