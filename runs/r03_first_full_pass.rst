First full pass: scan, clock tree, grid, routing
================================================

These runs took the final RTL through scan stitching, the clock tree, global and detailed route to
the GDS. Each one started from the one before and changed what its reports showed.

Clock tree and global route of the old flow (r10, continued)
--------------------------------------------------------------

The tree was first built on run r10's placement with a buffer every 100 um and the tree builder's
doubled wire spacing on its upper levels. The registers' mean insertion delay at the slow corner was
4.78 ns, with four buffers in series on each level of the trunks across the 2.3 mm core. The first
global route of the built tree ended with two overflows (Metal3 and Metal5) at the east column's
middle channel after three rounds of 30 iterations, 22 minutes, and stopped::

    Metal3          346837        232258           66.96%             1 /  0 /  1
    Metal5          612666        267065           43.59%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The tree now buffers every 200 um without the doubled rule (mean insertion 3.84 ns on the next
netlist), and the router keeps 60% of Metal3 instead of 50%.

Scan stitching and group balance (r10b, r12)
----------------------------------------------

The first stitch (r10b) made chains of 377 to 591 flops, because the four scan groups of the RTL
held 1,802, 1,796, 1,511 and 2,361 flops. The egress now takes all four group clocks, which gives
1,868, 1,867, 1,868 and 1,867 flops and chains of 466 to 467 (r12). With ``scan_en`` free in the flow
constraints, the scan paths are repaired for hold with the rest.

The tree builder balances each group's branch on its own, and r12's group means were 3.973, 4.368,
3.664 and 3.860 ns. ``flow/group_balance.tcl`` adds buffer stages after the early groups' clock
muxes; on r14 it took the spread from 0.519 to 0.038 ns.

r12 routed globally without overflow, but its worst setup path at global route was -0.875 ns from
``ch_data[0]`` to its flop, which the placer had put 543 um from the pin::

    0.60    9.29 ^ hold29217/X (sg13g2_dlygate4sd3_1)
    1.44   10.72 ^ input5861/X (sg13g2_buf_1)          0.36 pF
    0.56   11.29 ^ u_ingress.in_data[0]$_DFF_P_/D
                -0.88   slack (VIOLATED)

Power grid (r10 placement, r13)
-------------------------------

``scripts/check_ir.tcl`` measured the old grid at 1.25 times the functional peak (612 mW) at
63.1 mV on VDD and 54.9 mV on VSS against 24 mV. The grid now has 8 um TopMetal1 straps at 24 um
pitch a net, 20 um TopMetal2 straps, and bar taps over five straps of their net, which gives 16.5
and 19.2 mV on the same placement. The rebuild also found that pdngen had laid a VDD TopMetal2
strap across both north VSS taps in every earlier run. r12 was stopped during detailed route for
that reason.

Port flops (r13, r14)
---------------------

r13 moved every flop that a port reaches directly to its pin after global placement, and left the
rest of the placement as it was. The tree then had -0.394 ns of setup on paths from the ports
through logic that stayed far from the moved flops, and global route failed after 51 iterations
with 1,587 overflows, mostly on Metal4 in the west margin beside the channel input's pins
(wirelength 8.54 M um against 7.40 M for r12). r14 holds the moved flops and places the rest again
around them. A trial route of 10 iterations found 49 congested cells in r13's placement and 11 in
r14's.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner, placement parasitics)
     - r12
     - r13
     - r14
   * - Setup after the tree (ns)
     - -0.039
     - -0.394
     - +0.030
   * - Hold after the tree (ns)
     - +0.049
     - +0.007
     - +0.036
   * - Hold buffers
     - 243
     - 660
     - 135
   * - Scan group means, spread (ns)
     - 0.705
     - 0.065
     - 0.045
   * - Global-route overflow
     - 0
     - 1,587 (failed)
     - 0

Route without the repairs at global route (r15, r16)
-----------------------------------------------------

r14 routed globally without overflow after 48 iterations, but the incremental reroute after the
repair of slew and load had not finished after 24 minutes. r15, the same without the port flop
move, failed in that reroute (GRT-0232). r16 takes r14's tree and skips the repairs at global
route, so the first global route (no overflow) goes straight to detailed route, which converged to
zero violations in 35 minutes with three antenna rounds and left one antenna net.

First full sign-off run (r16)
-----------------------------

``signoff run signoff/chimaera_ecc.toml -D flow_variant=r16`` ran every check in all four modes at
the slow, typical and fast corners::

    SIGNOFF FAIL chimaera_ecc (not signed off): 21 passed; failed: structure, crossings, antenna,
    drc, slack, clocks, electrical, exceptions, record

Function on both netlists (the memory BIST run included), equivalence, LVS, routing, the grid,
power (121.4 mW on the workload) and static IR in sign-off (0.33%) passed. Structure, crossings and
exceptions failed on the configuration (the status word's zero bits and the unused write bits not
listed, two shift-mode exceptions and one crossing entry that match nothing). With those corrected
and the layout's misses in ``signoff/pending``, a second run on the same layout with ``--record``
(which wrote ``runs/signoff.csv``) gave::

    SIGNOFF OPEN chimaera_ecc (not signed off): 24 passed; open: antenna, drc, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the layout's:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, func, slow
     - -3.567 ns, 1,245 endpoints
     - no repair on routed parasitics: 418 pins with slews up to 7.7 ns
   * - hold, func, fast
     - -0.822 ns, 321 endpoints
     - no hold repair on routed parasitics
   * - hold, shift, slow
     - -2.884 ns
     - the reg_clk branch of shift_clk3 is about 3 ns ahead of group 3's core branch
   * - drc
     - 322 markers (TV1.a, TV1.b, M5.b)
     - the grid's added TopMetal1 pair at the east core edge
   * - antenna
     - 1 net, ratio 1,221
     - left by the router's antenna rounds
   * - own IR check, functional peak
     - VDD 35.04 mV against 24 mV
     - VDD stacks about 50 um apart east of the east macro column

The own checks on r16's final database: the scan chain check, the scan shift simulation (16 chains
flushed in 1,868 cycles, 177 s), the four-state reset simulation, the hold-buffer area (0.78%) and
the TopMetal2 spacing passed; the IR check failed as above.

ECO on the routed database (r16eco)
-----------------------------------

``flow/eco.tcl`` on r16's database, with the kit's extraction for both corners, repaired 114 slew
and 116 load misses, took setup from -2.773 to -0.864 ns and hold from -1.035 to +0.021 ns, and
took up the wires of 4,059 nets. Its first try crashed in the resizer's unbuffering move::

    3# rsz::Resizer::stitchTrees(...)
    6# rsz::UnbufferMove::doMove(rsz::Path const*, float)

The next two stopped in detailed route on slanted segments at the macro pins of nets that the
repair had not touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1812.83, 148.18) end=(1812.32, 148.68),
    layer Metal2 on net net38075

A search of the decoded wires for slanted segments before the route found none, so the segments
appear only where the router reads the wires back. A last try also took up the wires of every net
at a macro pin or a port (8,135 nets in all); its incremental global route had not finished after
20 minutes and was stopped, and that change was not kept. No layout with the ECO exists.

Not run: the kit's stricter antenna deck on the GDS, and any sign-off run on a layout with the ECO.
