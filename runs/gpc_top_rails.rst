Rails beside the raster SRAMs (top-rails-0, top-probe-rails-h, top-rails-1, top-route-24)
=========================================================================================

The spine's rows have Metal1 rails, and the core grid's TopMetal1 straps (2.2 um, 75.6 um pitch per
net) cross them with a via stack at every crossing. Each raster SRAM has its own grid, Metal5 straps
across its Metal4 supply pins, with a 5 um halo, and the placement keep-out cuts the rows 5 um from
the SRAM. Release 1.2's IR analysis shows a thin line of drop along some SRAM edges. These runs find
the rails behind it by query, show what left them unfed, and feed them.

Cause (top-rails-0)
-------------------

top-rails-0 reads release 1.2's placement, the clean rebuild's ``3_place.odb`` (``e4ddc0ed59a7``, the
same file as top-route-22's). ``scripts/rail_feed.py`` lists the rails in the row next to
each SRAM and lane edge, the straps of the same net that cross each rail along the edge, the feeds
(via stacks up to TopMetal1), the longest run without one, and the worst drop at a node along the
rail in the IR analysis below. Every SRAM edge that faces north and has a row beside it has its
nearest rail 5.22 um from the edge, and that rail has no feed along the whole SRAM:

.. code-block:: text

     macro          edge   net  rail y   from edge  beside  straps  feeds  unfed  longest  row     drop
     half 0 bank 0  north  VDD  892.08   5.22       784.5   10      0      831.6  831.6    cells   21.61
     half 0 bank 2  north  VSS  1145.34  5.22       784.5   10      0      831.6  831.6    cells   19.76
     half 0 bank 2  south  VSS  941.22   7.56       784.5   10      10     0.0    75.6     cells   1.40
     half 1 bank 1  north  VDD  1663.20  5.22       784.5   0       0      831.6  831.6    closed  0.00
     half 1 bank 2  north  VSS  1432.62  5.22       784.5   10      0      831.6  831.6    cells   54.26
     half 1 bank 2  north  VDD  1436.40  9.00       784.5   11      11     0.0    75.6     cells   2.81
   rail_feed: 8 runs longer than 75.60 um or without any feed serve cells or open rows
   RAIL FEED FAIL

So the straps are not cut over the SRAMs: ten straps of the rail's own net cross it above half 1
bank 2, and none has a stack there. The stacks are missing only on rails 5.22 um from an edge. The
rails at 7.56 um and more, on every south edge and in the second row, are fed at the pitch. A stack's
TopMetal1 pad reaches 4.59 um from the edge and its Metal5 fill 4.91 um, both inside the SRAM grid's
halo, and the grid generator keeps the core grid's stacks out of that halo. Above the two side
columns, where the rail at 1663.20 um was the last one before the lanes, the generator then trimmed
the straps back to 1623.98 um, so no strap crosses that rail at all. The lower SRAM of each pair is
turned MX, so its north edge is its pin edge, and the unfed rail runs through the band's capture
flops. The eight runs are the hub rail above half 1 bank 2, the five band rails, and the two rails
between the side columns and the lanes above them, whose rows hold no cells.

The flow's IR analysis of the same database (``scripts/rail_ir.tcl``: slow corner, no activity file,
placement estimates, 1.2 V) reports:

.. code-block:: text

   Net              : VSS
   Total power      : 1.39e-01 W
   Worstcase IR drop: 5.43e-02 V
   Percentage drop  : 4.52 %

Its worst VSS node is at (2431.44, 1433.01), on the rail above half 1 bank 2, and its worst VDD node
(21.6 mV) is a band capture flop of half 0 bank 0 at (550.24, 892.57).
``runs/gpc_top_rails0_vss_middle.png`` shows the VSS line above half 1 bank 2 and the weaker one in the
band of bank 2; ``runs/gpc_top_rails0_vdd_west.png`` and ``runs/gpc_top_rails0_vdd_east.png`` show the
VDD lines in the side columns' bands. The rebuild's global routing (``5_1_grt.odb``) has the same
eight runs; its later stages were not queried.

The halo probe (top-probe-rails-h) ran the grid generator on release 1.2's ``2_3_floorplan_tapcell.odb``
with the SRAM grid's halo lowered from 5 um to 4.9, 4.5 and 4.0 um. At 4.9 um some of the stacks
appear and 17 runs longer than the pitch remain; at 4.5 and 4.0 um every rail is fed.

A step after the grid (top-rails-1), taken out
----------------------------------------------

The first fix, ``flow/top/rail_feeds.tcl`` at f4a00cc, ran after the grid generator as the stage's
``POST_PDN_TCL``. For each supply net it found the rails, the strap columns and their pitch, and a
stack that the generator had built, all by query, copied that stack onto each crossing of a strap of
the same net wherever a rail ran longer than the pitch without a feed, and extended a strap trimmed
short of the rail by at most the pitch. In top-rails-1 (the top's floorplan and placement from
release 1.2's synthesis and lane views, at four threads) it added 80 stacks, 20 of them on straps
extended by 39.85 um over the tops of the side columns. It mended the result and left the cause, the
halo, in place, and no layout with it was routed; ca78f55 took it out for the fix below.

Fix in the grid (top-route-24)
------------------------------

ca78f55 lowers the SRAM grid's halo from 5 um to 4 um (``flow/top/pdn.tcl``). The grid generator
then builds the stacks on the rails 5.22 um beyond the SRAM edges itself, and extends the straps
above the side columns over the last rail below the lanes. The SRAM grid's straps and connections,
the TopMetal2 straps and the placement keep-out (rows end 5 um from each SRAM) are unchanged.

In top-route-24, the clean run of ca78f55, ``scripts/rail_feed.py`` ended ``RAIL FEED PASS`` on
``2_floorplan.odb`` and on ``3_place.odb`` (``705133b41ebc``), with 0 runs longer than the pitch;
every rail of the table below has a stack at each of its 10 or 11 strap crossings, and the VDD rail
at 1663.20 um, which no strap had crossed, now has 10. The flow's IR analysis of that placement
(``scripts/rail_ir.tcl``, as in top-rails-0) gives:

.. list-table:: Runs without a feed, and the worst drop at a node within 1 um of the rail
   :header-rows: 1

   * - Rail
     - Rows beside it
     - top-rails-0 (5 um halo)
     - top-rails-1 (step after the grid)
     - top-route-24 (4 um halo)
   * - VSS 1432.62
     - hub, above half 1 bank 2
     - 831.6 um, 54.26 mV
     - 75.6 um, 1.67 mV
     - 75.6 um, 1.60 mV
   * - VSS 1145.34
     - band of bank 2
     - 831.6 um, 19.76 mV
     - 75.6 um, 0.36 mV
     - 75.6 um, 0.28 mV
   * - VDD 892.08
     - bands of banks 0 and 3
     - 831.6 um each, 21.61 and 21.26 mV
     - 75.6 um, 0.32 and 0.30 mV
     - 75.6 um, 0.35 and 0.31 mV
   * - VDD 1368.36
     - bands of banks 1 and 4
     - 831.6 um each, 19.94 and 19.84 mV
     - 75.6 um, 0.31 and 0.28 mV
     - 75.6 um, 0.51 and 0.28 mV
   * - VDD 1663.20
     - above half 1 banks 1 and 4, no cells
     - 831.6 um each, no drop
     - 75.6 um, no drop
     - 75.6 um, no drop

.. list-table:: The flow's IR analysis of each placement (slow corner, no activity file)
   :header-rows: 1

   * - Figure
     - top-rails-0
     - top-rails-1
     - top-route-24
   * - Power
     - 139 mW
     - 135 mW
     - 138 mW
   * - VDD worst drop
     - 21.6 mV, 1.80 %
     - 9.40 mV, 0.78 %
     - 7.97 mV, 0.66 %
   * - VSS worst drop
     - 54.3 mV, 4.52 %
     - 5.71 mV, 0.48 %
     - 11.8 mV, 0.98 %
   * - Worst VDD node
     - band capture flop of half 0 bank 0
     - rail ends west of half 0 bank 2, (2004.02, 1043.77)
     - clk_cfg's test clock mux at the die's west edge, (21.84, 1179.83)
   * - Worst VSS node
     - above half 1 bank 2, (2431.44, 1433.01)
     - west end of the spine, (293.49, 926.43)
     - clk_msk's test clock mux, (873.87, 1032.27), on a rail end beside half 0 bank 2's east edge

top-route-24's worst VSS node sits on a rail that starts at the SRAM's keep-out and reaches its first
feed 65.9 um further east, a run from a rail end that the check counts like a run between two feeds
(see below); the clk_msk test clock mux there toggles at the flow's default activity on the clock's
full rate. ``runs/gpc_top_rails24_vss_middle.png``, ``runs/gpc_top_rails24_vdd_west.png`` and
``runs/gpc_top_rails24_vdd_east.png`` show top-route-24's placement in the windows of the earlier
pictures, with no line along an SRAM edge (``runs/gpc_top_rails0_*.png`` show release 1.2's,
``runs/gpc_top_rails1_*.png`` top-rails-1's). Each picture has its own scale. The final layout's rail
feed check, sign-off's drc and ir, and the flow's final report did not run: top-route-24 stopped in
the top's ECO (``runs/gpc_top_route24.rst``).

Not checked
-----------

- ``scripts/rail_feed.py`` treats a run from a rail's end to its first feed like a run between two
  feeds. The rail ends beside the SRAMs' west and east edges run up to 65.9 um from their last feed,
  and top-route-24's worst VSS node in the flow's analysis lies on such an end.
- The figures of top-rails-0 and top-rails-1 are the flow's analysis of placed databases, with
  placement estimates; top-rails-1 ran at four threads, not the twelve that the top's configuration
  pins.
