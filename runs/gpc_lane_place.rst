Lane placement (lane-place-1)
=============================

The lane was taken from synthesis through detailed placement with resizer repair, with the outline
computed from its own area. The first floorplan used the specification's first estimate of 2,030 x 767 um. A trial
run with the stock clock tree showed that the tree added 14% of the placed cell area in clock buffers
and hold repair another 6%, so the core was sized for 52% utilization after a growth of 20%:
(324,819 x 1.20 + 246,369) / 0.52, about 1.22 mm2. The lane die became 1,847.52 x 672.84 um, which
keeps the chip near 1.6:1 round the 990 um spine.

Both SRAMs sit R0 on the north edge with their pins facing south, the line cache at the east end. The
340 pins are on the south edge from x = 1,257 to 1,826 um, grouped by interface, with clk_px nearest
the corner. Synthesis inserted 33 clock gates on banks of at least 16 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at placement
     - 16,977 (3,324 scan flops, 3,192 tie cells, 1,847 buffers, 33 clock gates)
   * - Cell area
     - 324,819 um2
   * - Utilization at placement
     - 46.7% (52.0% projected after the tree and its repair)
   * - Setup WNS, slow corner
     - +1.02 ns (attenuation SRAM read into its capture flops)
   * - Worst logic path
     - transposer stall to the window registers, 5.89 ns arrival, +1.86 ns
   * - Global route estimate
     - no overflow, Metal2 35%, Metal3 28%

The worst path is the SRAM's own read time (6.77 ns with derate), which the capture flop beside the
macro leaves alone. No path called for an RTL change. Hold was -0.40 ns at the SRAM data inputs before
any hold repair, which comes after the clock tree.

Not checked in this run: scan stitching (3,324 scan inputs were still undriven), the clock tree,
routing and the lane's GDS.
