Top placement (top-place-A, top-place-B, top-place-2)
=====================================================

The top was placed with the four lanes as abstracts of the placed lane (lane-place-1), in the corners
of a 3,745.44 x 2,358.72 um die (1.59:1), placed R0, MY, MX and R180 so that each lane's pin corner
faces the hub. The outline follows the lane's own outline (two lanes and a 30.24 um channel wide, two
lanes and a 990.36 um spine high) rather than the specification's first estimate of 4,110 x 2,570 um. The spine
holds the ten raster SRAMs as five face-to-face pairs, one bank of each raster half per pair with a
90 um band between them: banks 0 and 1 in the west column, bank 2 at the hub, banks 3 and 4 in the
east column. The side columns stay clear of the lane pin rows, which leaves a hub 1,250 um wide.

Bring-up on a stand-in lane showed two things. Routability-driven global placement diverged (wire
length 1.3e8 um) and was stopped, and without it the global route probe overflowed by 15,009 on the
middle SRAM pair. Before a repair step was added at placement, WNS was -1.14 ns with TNS -54.6 ns over
156 endpoints, mostly weak gates driving long wires across the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - WNS / TNS (ns)
     - Global route overflow
   * - top-place-A
     - density 0.45, SRAM Metal5 strap pitch 20.16 um
     - -0.087 / -0.137
     - 10,229
   * - top-place-B
     - density 0.55, strap pitch 30.24 um
     - -0.009 / -0.009
     - 8,292
   * - top-place-2
     - B's settings, RTL of 46481b6, lane views of lane-place-1
     - -0.243 / -0.283
     - 9,016
   * - top-place-3
     - lane channel 29.76 um, die 3,744.96 um wide, RTL of 780e50f
     - +0.105 / 0
     - 8,955

For top-place-2: 49,131 standard cells, 800,397 um2, 6,844 scan flops, 84% core utilization with the
SRAMs and lanes (35.9% of the free core area), hold -0.487 ns with ideal clocks before any hold repair.
signoff --early passed lock, constrained, exceptions and sdc in both modes, and the floorplan check
passed.

All four failing endpoints are one RTL path. It starts at the lane run and reset bits of the register
file (clk_cfg), passes the combinational keep select of the lane controller, and ends in the output
merge's transit register, 20 logic levels in one clk_px cycle. The same start reaches the fetch
queues in 18 to 19 levels. The next paths are the rasterizer's descriptor select and heading table
into its shift-add multiplier (14 to 17 levels) and the field counter (24 levels). All are inside the
target of -0.42 ns, so the RTL was left as it is; registering the keep select in clk_px would remove
the worst path and is open.

Before these runs signoff --early found the lane's tag bit 5 unconstrained at the hub: block numbers
stop at 17, so the lane's netlist ties the pin low and its timing view has no arc. The hub now
registers the constant (commit a48d4b9).

top-place-3 narrowed the channel between west and east lanes from 30.24 um to 29.76 um, since the
requirement allows at most 30 um; the floorplan check, which failed on top-place-2 with "channel of
30.24 um between lanes ... more than 30 um", passed. It also carried the registered tag bit 5. Setup
came to +0.105 ns with TNS 0 at the slow corner, 49,140 cells and 799,267 um2; hold with ideal clocks
was -0.565 ns before any hold repair.

The global route overflow of about 9,000 (Metal2 3,335, Metal3 2,325, Metal4 2,442, Metal5 914) is
the main open item of the top. The top holds about 37,500 cells before buffering against the planned
15,000, and the hub logic spills round the SRAM columns, where Metal2 and Metal3 are blocked. Routing
was not attempted.

Not run: scan stitching (6,844 scan inputs undriven), the clock tree, routing, power analysis and the
top's GDS. The layout picture (runs/gpc_top_placed.png) was drawn by scripts/layout_png.py from a DEF
written off 3_place.odb of top-place-2.
