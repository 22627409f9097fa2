Top back end (top-probe-4, top-cts-test, top-route-5)
=====================================================

These runs took the top from placement through its scan chains, its own clock trunk, routing and
GDS. The lane views are those of the routed lane (lane-route-4).

Global route probes (top-probe-4)
---------------------------------

The probe of top-place-3 (Metal2 to Metal5, a flat adjustment of 0.3) overflowed by 9,016. Of that,
7,351 lay in global routing cells with no capacity at all, and the report shows them inside the
SRAM bodies rather than in the hub's open channels:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net28140
           comment: capacity:0 usage:1 overflow:1
           bbox = (1044.0000, 1296.0000) - (1051.2000, 1303.2000) on Layer -

The SRAMs block Metal1 and Metal3 completely, Metal2 nearly so, and Metal4 with horizontal bars that
leave no upright track across a macro, so only Metal5, which runs east and west, crosses the SRAM
columns. With TopMetal1 added as an upright signal layer, the same placement overflowed by 256.
That route was not taken: the specification keeps the top's signals at Metal5 and below, with
TopMetal1 and TopMetal2 for supply only.

The placement with the top's scan chains stitched (flow of ac61b75) was probed four ways, each with
30 or fewer extra iterations of the global router:

.. list-table::
   :header-rows: 1

   * - Probe
     - Layer adjustments (Metal2, 3, 4, 5)
     - Power grid
     - Overflow
     - In cells of no capacity
   * - a
     - 0.3, 0.3, 0.3, 0.3
     - as built
     - 31,841
     - not counted
   * - b
     - 0.5, 0.3, 0.1, 0.1
     - as built
     - 13,371
     - 13,142
   * - c
     - 0.5, 0.3, 0.1, 0.1
     - removed
     - 5,378
     - 4,527
   * - d
     - 0.5, 0.3, 0.1, 0.1
     - without the SRAM grid's Metal5 straps and their vias
     - 6,187
     - not counted

The adjustments of b became the flow's. The SRAM grid's Metal5 straps, 30.24 um apart with a via
array onto every upright Metal4 supply pin of the macro, doubled the overflow over the SRAMs, so
they now stand 60.48 um apart, three to a macro. The overflow left in c lies in cells over the
SRAMs next to their pins.

Clock trunk (top-cts-test)
--------------------------

On the placement of top-place-3, a trunk of eight sg13g2_buf_16 stages 250 um apart reached the hub
at 1.258 ns at the slow corner, over the 1.0 ns of the trunk budget. Five stages 450 um apart
reached it at 1.079 ns, with a slew of 0.047 to 0.088 ns. The same test showed the flow repairing
setup on scan_en and test_mode paths into clk_cfg flops for over 1,700 iterations at -0.76 ns; the
flow's constraints now time the test controls for hold only, since sign-off's shift mode times them at
40 ns.

Routed top (top-route-5)
------------------------

This run placed the top with the SRAM grid's straps 60.48 um apart and the layer adjustments of probe
b, stitched its chains, built its tree and routed it. The stages that decided something:

.. list-table::
   :header-rows: 1

   * - Stage
     - What happened
     - What followed
   * - Placement
     - 6,844 scan flops in eight chains of 855 or 856 flops with 3 lockup latches; WNS -1.51 ns
       on scan paths between asynchronous branches that the flow then timed
     - The functional constraints declare the lockup latches' hops into clk_msk and clk_cfg false,
       since scan_en is held low in that mode
   * - Clock tree
     - Trunk of five stages to the hub at 1.058 ns; lane pins at 2.42 ns, so lanes' flops at 4.04 ns;
       top flops 3.97 ns, clk_cfg 4.02 ns, clk_msk 3.99 ns, clk_imu 4.18 ns; the middle SRAM pair
       0.26 ns late on the macro tree; 55 delay cells. After repair WNS +0.02 ns, hold +0.10 ns
       over its margin, TNS 0, with 831 hold buffers
     - Kept
   * - Global route, first try
     - Overflow left after 30 iterations; the router then took the tree's non-default rule off one
       clock net (GRT-0273) and began its 30 iterations again
     - Stopped; a hook takes the non-default rules off the 37 clock nets before global routing
   * - Global route, second try
     - Overflow 7,230 (Metal2 2,087, Metal3 1,432, Metal4 3,010, Metal5 701); the stock repair
       inserted 296 repeaters, and 93 could not be legalized (DPL-0036)
     - The stock repair is skipped and the hook repairs with a wider reach
   * - Global route, third try
     - The stock power recovery's incremental route stopped on the overflow (GRT-0116)
     - Every incremental route of the stage now allows the overflow
   * - Global route, fourth and fifth tries
     - The hook's repair inserted 448 repeaters; 94 failed to legalize even 2,000 um and 250 rows
       away (DPL-0036)
     - No slew repair at global routing; the placement repair is the last
   * - Global route, sixth try
     - Antenna repair found 567 violations, inserted 355 jumpers and 563 diodes, and then rerouted
       for over 17 minutes
     - Stopped; antennas are reported, not repaired, in this run
