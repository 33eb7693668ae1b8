Final RTL on the r9 floorplan
=============================

Run r10 synthesizes the RTL of commit e91c280 and places it with the flow of run r9 (pin channels of
120, 110 and 110 um, soft blockages over the channel mouths, the router's layer reserve set only
before global route). Against r9, the RTL registers every macro input inside its pair module, writes
the hard-decision banks back from those registers one stage later, gives the east port a skid buffer
that uses pl_ready only at its output flops, holds the BM solver's syndromes in flops, and registers
the BIST compare before its sticky fail flag.

The CI run of commit 8234e5f placed the same floorplan with the BIST compare still unregistered. Its
worst setup path, from the payload pair's DOUT flops through the 32-bit compare into the fail flag,
was -1.25 ns, with slews of 2 ns on unbuffered nets. That path led to the last RTL change.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner)
     - CI run, 8234e5f
     - r10, e91c280
   * - Placed WNS / TNS (ns)
     - -1.25 / -1.25
     - 0.00 / 0.00 (worst slack +0.22)
   * - Global-route overflow
     - not run
     - 0
   * - Setup at global route, repaired (ns)
     - not run
     - +0.070
   * - Hold, ideal clocks (ns)
     - -0.69 at a pin macro's B_BM
     - -0.683 at the macro inputs
   * - Utilization of the area free of macros and halos
     - 53.2%
     - 53.7%

Global-route lines from the run::

    Metal2          203100        117440           57.82%             0 /  0 /  0
    Metal3          346837        216287           62.36%             0 /  0 /  0
    Metal4          493525        166845           33.81%             0 /  0 /  0
    Metal5          612666        211629           34.54%             0 /  0 /  0
    Total          1656128        712201           43.00%             0 /  0 /  0
    [INFO FLW-0941] Setup at global route, repaired: 0.070 ns worst, 0.000 ns total; hold -0.683 ns worst.

The hold misses sit at the macro inputs and are left for the clock tree, which clocks the SRAMs about
1 ns ahead of the registers (r9 showed +0.011 ns hold after that). Not run on r10: the clock tree,
detailed routing and any sign-off timing; all figures here use placement or global-route parasitics
and ideal clocks. The layout and congestion pictures in runs/ are from r10.
