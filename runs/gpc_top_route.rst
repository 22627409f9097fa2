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

Detailed routing of top-route-5
-------------------------------

Twelve iterations of the router on this global route went from 41,301 violations after the first to
11,169, 10,375, 4,593 after the sixth and 4,319 after the tenth, and the eleventh ran over 25 minutes
before it was stopped. The route that the top keeps stops after four iterations, at 4,718:

.. code-block:: text

   3803 Short          Metal4
    415 Metal Spacing  Metal4
    329 Metal Spacing  Metal5
    120 Short          Metal5
     31 Metal Spacing  Metal2
      9 Short          Metal2
      6 Short          Metal3
      5 Recheck        Metal2

Most of them lie over the SRAMs, above all the middle pair at the hub (x 1,600 to 2,000 um, y 1,000
to 1,300 um) and the west column. They are the global route's overflow over the SRAM bodies: wires
that run north and south across a macro on Metal4, where the macro's horizontal Metal4 bars leave no
track. The design needs such crossings because the middle pair sits where the four lanes' pin
corners meet, and the side columns wall the hub off from the west and east ends except through
their bands and the 15 um gap between their pairs. A floorplan that keeps the hub clear between the
lanes' pin corners, with upright channels through the columns, is the next step. The final report
found 513 nets with antenna violations (636 pins), which this run did not repair.

The routed top holds 52,026 cells (883,769 um2) besides 107,452 filler cells. The flow's own static
analysis of the grid read a worst drop of 56.3 mV (4.69%).

Sign-off of top-route-5
-----------------------

The whole sign-off run of the top (commit 1cf1b91) ended in SIGNOFF FAIL after 48 minutes (the failures of size, placement, structure, grid, equiv, crossings, parasitics,
corners, macros, exceptions, sdc, gatesim, power, ir and rtl were only pending rows left from
placement, which are now removed):

.. code-block:: text

   PASS  bench        11 of 11 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 232 s
   OPEN  antenna      0 of 1 items passed, 129 s
           fail nets: 513 nets break an antenna rule: _00308_ on Metal4 at _53199_/A_N (ratio 308.26, at most 200.00)
   OPEN  electrical   7 of 19 items passed, 182 s
           fail slew/func/slow_1p08V_125C: 679 pins over; worst _53661_/C 8.358 ns (at most 2.507)
   OPEN  slack        34 of 42 items passed, 185 s
           fail setup/func/slow_1p08V_125C: -4.7522 ns (at least 0), u_raster_buffer.gen_half[0].gen_bank[0].u_sram.read_data[11]$_DFF_P_/Q to u_rasterizer.port_data[9]$_SDFFE_PP0P_/D
           fail hold/func/slow_1p08V_125C: -0.40619 ns (at least 0), u_rasterizer.port_address[0]$_DFFE_PN1P_/Q to u_raster_buffer.gen_half[1].gen_bank[0].u_sram.u_macro/A_ADDR[0]
   OPEN  clocks       17 of 19 items passed, 364 s
           fail slew/func/typ_1p20V_25C: 173.28 ps (at most 150), u_cfg_registers.map_error$_DFFE_PN0P_/CLK; 1 of 6847 pins over
   OPEN  constrained  18 of 19 items passed, 364 s
           fail crossings/func: clk_imu to clk_msk: no bound on the paths to u_mask_fifo.storage[5][22]$_DFFE_PP_/SCD
   OPEN  routing      4 of 12 items passed, 735 s
           fail rules/Short/Metal4: 4063 in routing/violations.txt: VDD and _10091_ ...
   OPEN  lvs          10 of 11 items passed, 1110 s
           fail shorts: 26 shorts: VDD [hold31726/VDD (212.88, 1374.03)] with VSS ...

The constrained failure came from the lockup latches' hops between asynchronous clocks, which the
functional constraints had declared false. They are now bounded like the other crossings, and a
run of constrained, exceptions and sdc alone then passed every item. Mutants passed (28 of 30 and
19 of 20 caught, in 1,355 s) and levels passed. Drc, after 2,901 s, found only spacing markers on
the routing layers, all at the routing violations over the SRAMs:

.. code-block:: text

   OPEN  drc          3 of 7 items passed, 2901 s
           fail rule/M2.b: 21 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
           fail rule/M4.b: 180 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.'
           fail rule/M4.e: 64 of '5.17. M4.e Min. space of Metal4 lines ...'
           fail rule/M5.b: 165 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.'

Project checks on top-route-5
-----------------------------

``scripts/project_checks.sh`` after the sign-off run: the scan shift of all 24 chains on the routed
netlist, lane utilization, and TopMetal2 spacing of the lane and of the top passed; flat timing
failed:

.. code-block:: text

   flat timing: group                   sinks   min ns  mean ns   max ns   late ns
   flat timing: top clk_cfg flops         812    4.037    4.212    4.490     4.724
   flat timing: top clk_px flops         5404    3.831    4.037    4.578     4.807
   flat timing: top raster SRAMs           10    4.429    4.554    4.749     4.986
   flat timing: u_lane0 flops            3324    4.563    4.672    4.856     5.099
   flat timing: u_lane3 flops            3324    4.598    4.707    4.892     5.136
   flat timing: skew over 19534 sinks of clk_px and clk_cfg, 1.061 ns nominal (limit 0.7 ns)
   flat timing: FAIL clk_px insertion 5.136 ns is over 5.1 ns

The lanes' flops arrive 0.63 ns later than the top's in flat timing, against none in the flow's
balance, which took the lane's tree at the 1.618 ns of its own clock report. That report drives the
lane's pin from the driving cell of the lane's constraints, while in the top a clock gate and its
wire drive it. At the fast corner skew was 0.551 ns and insertion 2.31 ns. Recovery and removal met
in every domain of the top and of each lane copy in both modes.
