Top floorplan for routing (top-probe-6, top-route-7, top-route-8)
=================================================================

These runs rework the top's floorplan after top-route-5, whose detailed routing ended with 3,803
Metal4 shorts over the SRAMs. They keep the lanes, the die and the three SRAM columns of 4, 2 and 4,
and change what may sit in the SRAM bands, where the side columns stand and how the clock reaches
the lanes. Each idea was judged by a global route on the placed database (Metal2 to Metal5, the
flow's layer adjustments, 10 or 15 congestion iterations) before the next placement.

What the global router sees over an SRAM
----------------------------------------

The congestion report of top-route-5's tree (4_cts.odb) holds 4,113 cells with upright overflow and
no capacity, all inside SRAM bodies. The nets in them join pins on both sides of an SRAM: write data
buffers that the placer had put in the 15 um gap between two pairs of a column and that drive both
bands, and logic in the middle pair's band that drives the hub below it, as in

.. code-block:: text

   net28278 | ...gen_half[1].gen_bank[0].u_sram.u_macro/A_DIN[37] (463,979)
            | ...gen_half[0].gen_bank[0].u_sram.u_macro/A_DIN[37] (463,699)
            | place28280/X (951,1175) sg13g2_buf_2
   _10934_  | _43430_/A1 (1763,899) ... | _43424_/X (1759,1179) sg13g2_mux2_1

Such a wire can leave its band only at the column's ends, hundreds of micrometres away, and the
router's search around the net's box does not reach that far. Routing obstructions on Metal4 over
the SRAMs changed nothing (overflow 7,248 against 7,230): the router already gives an SRAM no
Metal4 capacity. It gives it no Metal5 capacity either, although the macro has no Metal5 shape. The
routing resources of the same placement with and without the ten SRAMs show it:

.. code-block:: text

   Layer     Direction    Original      Derated
   Metal5    Horizontal     770393       679596     (with the SRAMs)
   Metal5    Horizontal    1213997      1064841     (SRAMs removed)

So the global router sees each side column as a wall both ways, passable only through its bands
and gaps, while the detailed router may still run Metal5 across it.

A small design of one SRAM and one buffer (1,000 x 400 um, global route resources only) shows what
takes Metal5 away. With the kit's view the Metal5 resource is 80,123; with run-time copies of the
view it is 80,123 without the supply pins, 130,424 without the Metal4 obstructions and supply pins,
130,348 with one 10 x 10 um Metal4 obstruction left, and 80,132 with Metal4 obstruction strips of the
macro's pitch alone. The router blocks Metal5 over each of the macro's Metal4 obstruction shapes, and
those strips, 2.29 um wide every 5.62 um, cross every Metal5 track; the Metal3 obstruction, which
covers the whole macro, takes nothing from Metal4. The copies were only for this probe; the flow
uses the kit's view.

Closed bands (top-probe-6)
--------------------------

A hook after row cutting (flow/top/bands.tcl) fixes in each band the cells that serve its own SRAM
pins, 128 capture flops and 414 tie cells, in the rows nearest the pins, and closes the rest of the
band and the gaps between pairs with hard placement blockages. Fixed cells under a blockage fail the
legalizer's row check (DPL-0004 on all 2,710), so the blockages cover only the free stretches of the
rows. The scan chains now run in rows at most half an SRAM high instead of upright columns, so that
no link joins two bands.

With the columns where they were, the probe overflowed by 21,718: 2,510 cells upright over the SRAMs,
now nets with write-data pins in both bands of a column, and 6,568 cells across the SRAMs, from all
the traffic between the west end's interface logic and the hub, which now had only the bands and
gaps to cross the west column.

Side columns at the spine's ends, band buffers (top-probe-6)
------------------------------------------------------------

The side columns then moved to the spine's ends, 60 um in from the die edge, so that the interface
logic sits between the west column and the hub and only the pins' own nets cross a column. A hook
after global placement (flow/top/band_buffers.tcl) gives each band its own buffer on every net that
reaches more than its two SRAMs (38 nets a band), at the band's end nearer the centre, and the flow
skips buffer removal so that timing repair keeps them. The probe overflowed by 6,811 (Metal2 788,
Metal3 4,254, Metal4 249, Metal5 1,520), none of it in the hub or the interface logic:

.. code-block:: text

   overflow   cells   kind
       3201    2636   horizontal, no capacity, over an SRAM of a side column
       2358    1043   horizontal, in a side column's band
        978     943   upright, no capacity, over an SRAM (cells that hold SRAM pins)
        129      89   horizontal, over an SRAM

The upright overflow left lies in the router's cells that hold an SRAM's pins: with the pin edges
4.9 um into a 7.2 um cell, the cell is mostly macro and has no capacity. The next placement puts
each pin edge just inside the band side of a cell boundary (flow/top/macros.tcl), which moves the
pairs by a few rows and makes the bands 84.6 to 103.5 um high.

Routing of the closed bands (top-route-7)
-----------------------------------------

top-route-7 took the closed bands with the columns at the ends, still with one trunk buffer driving
each lane pin across the hub, to routing. After the tree its setup slack was -2.11 ns, on the SRAM
read paths:

.. code-block:: text

   5.729  ^ ...gen_half[1].gen_bank[1].u_sram.u_macro/A_CLK
   12.804 ^ ...gen_half[1].gen_bank[1].u_sram.u_macro/A_DOUT[29]
   11.530 ^ ...gen_half[1].gen_bank[1].u_sram.read_data[29]$_DFF_P_/CLK
          -2.105   slack (VIOLATED)

The tree's buffers for a band's flops and SRAM clocks had been legalized beyond the column's end,
up to 425 um away (the legalizer's largest move), so the SRAM was clocked 2.5 ns after its capture
flops. The two middle rows of each band are now open to buffers (soft blockages), not to logic. The
run then stopped in global routing's repair (DPL-0036 on 79 buffers), and was not continued.

top-route-8 (flow/top/clock_trunk.tcl and post_cts.tcl as committed) adds that, the pin edges
aligned with the router's cells, and a second trunk buffer in front of each lane pin. The lane pins
now see a 0.08 ns edge instead of 0.84 to 0.91 ns, and the tree step ended at +0.04 ns setup and
+0.10 ns hold over its margin, with 934 hold buffers and 37 delay cells.

Its global route overflowed by 7,944, all in the west column and over the lanes' edges, and the
repair after it stopped on 44 buffers that no row could hold (DPL-0036). Each lay in the plain
channel between two lanes or in the die's margin, on a net that joins two cells of the spine:

.. code-block:: text

   wire30806 sg13g2_buf_8 (1861.44,185.22) drv place23197(1414,903) loads place23196(384,922)

The router had sent such nets 2 mm round the lanes rather than across the west column. Two changes
followed, both in flow/top/pre_global_route.tcl: global routing gets layer adjustments of 0.15 on
Metal3 and 0.05 on Metal5 instead of placement's 0.3 and 0.1, since it takes no track over an
SRAM, and routing obstructions on Metal2 to Metal5 keep signals out of the lane rows. The overflow
fell to 604 with the new adjustments alone, and to 4,380 with the obstructions too, which forbid the
detours, all in the west column's bands. The repair's buffers then all found rows, but repair of
antennas stopped on the legalization of 14 of its diodes and hold buffers (DPL-0036), and antennas
are again only reported.

A hub with two pairs (probe)
----------------------------

A variant with one pair at the west end, two pairs side by side at the hub with a 60 um channel
between them, and the east column as before, met timing after the tree (+0.01 ns, 362 hold
buffers), but its global route overflowed by 9,472, mostly upright on Metal2 and Metal4 round the
1.57 mm wide pair of pairs at the hub. It was dropped.

Detailed routing of top-route-8
-------------------------------

Twelve iterations of the router (8 threads) went from 39,449 violations after the first to 10,144,
1,445 after the fourth, 1,013 after the seventh and 955 after the last, against 4,718 for
top-route-5 after four and 4,319 after ten. Every one of the 955 lies over an SRAM of the west
column:

.. code-block:: text

   657  Metal4  short          signal with VDD or VSS
   140  Metal5  short          signal with signal
    92  Metal5  spacing        signal with VDD or VSS
    24  Metal4  spacing        signal with VDD or VSS
    41  Metal4  short, spacing signal with the SRAM's own shapes
     1  Metal5  short          in a band of the west column

They are the west column's global overflow: its two bands and three gaps carry the 444 nets that
leave its bands for the hub, the 169 nets from the west pins, and 53 between the two, and the
router, which sees no track over the SRAMs, sent the rest across them, where the detailed router
climbs to Metal5 past the SRAMs' Metal4 supply pins. The middle pair and the east column route
clean. The routed top holds 52,008 cells (885,759 um2) besides 87,690 filler cells.

Sign-off of top-route-8
-----------------------

The whole sign-off run of the top (commit 7a002e3, ``-j 12``) took about 48 minutes and ended in SIGNOFF
OPEN with 23 checks passed. The open ones all carry a row in signoff/pending:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed      731 nets
   OPEN  electrical   1 of 19 items passed     87 pins over slew, 248 over capacitance at slow
   OPEN  slack        36 of 42 items passed    setup -1.4807 ns func slow, hold -0.55854 ns shift slow
   OPEN  clocks       17 of 19 items passed    368.12 ps at u_mask_loader.write_data[62]/CLK, typical
   OPEN  routing      4 of 9 items passed      708 Metal4 and 141 Metal5 shorts, 139 spacings
   OPEN  lvs          10 of 11 items passed    one short
   OPEN  drc          3 of 6 items passed      M4.b 24, M4.e 8, M5.b 46
   OPEN  record       0 of 1 items passed

The worst setup path runs from scan_in[16] at the west edge across the west column to the first flop
of a top chain; the worst internal ones, on the rasterizer's word bank select, miss by 0.64 ns. The
shift-mode hold misses are in the pitch crossing's acknowledge synchronizer.

The project checks then ran on this layout (scripts/project_checks.sh): the scan shift, lane
utilization and TopMetal2 spacing pass, and flat timing fails on setup (-1.379 ns), on skew
(1.097 ns in func mode, 1.426 ns in shift mode) and on shift-mode insertion (5.129 ns at a clk_cfg
flop); func-mode insertion is 4.768 ns. The lanes' flops now arrive with the top's:

.. code-block:: text

   flat timing: group                   sinks   min ns  mean ns   max ns   late ns
   flat timing: top clk_px flops         5404    3.543    3.702    4.333     4.550
   flat timing: top raster SRAMs           10    3.859    4.110    4.541     4.768
   flat timing: u_lane0 flops            3324    3.454    3.562    3.742     3.929
   flat timing: u_lane3 flops            3324    3.461    3.569    3.749     3.936

In top-route-5 the lanes' flops averaged 4.62 to 4.71 ns against the top's 4.04 ns.

Metal4 kept off the SRAMs in detailed routing (top-route-8, second routing)
--------------------------------------------------------------------------

Since 657 of the 955 violations were Metal4 shorts with the SRAMs' supply pins, detailed routing was
run again on top-route-8's global route with routing obstructions on Metal4 over every SRAM body,
2 um inside its pin edges, so that a wire across a column would have to stay on Metal5. It did
worse: 39,981 violations after the first iteration, 1,726 after the fourth and 1,356 after the
eleventh, against 1,445 and 969 without the obstructions, and it was stopped there. The crossings
of the west column lack tracks on Metal5 as well; the obstructions were not kept.

Lanes' keep-outs closed, all of Metal3 and Metal5 to global routing (top-place-9, top-route-9)
---------------------------------------------------------------------------------------------

top-place-9 places the committed flow of 3e00504, whose hard blockages close the lanes' keep-outs
along the spine's edges; the floorplan check passes on it. Global route probes of its placement,
with 15 congestion iterations:

.. code-block:: text

   layer adjustments      3_place   4_cts (after the tree)
   Metal3 0.15, Metal5 0.05     198      910
   Metal3 0,    Metal5 0          0        0

The tree step ended at +0.07 ns setup and +0.10 ns hold over its margin, with 884 hold buffers.
top-route-9 (53b855d) gives global routing all of Metal3 and Metal5 in its hook: it routed with no
overflow, and its repair left setup at +0.032 ns against its 0.05 ns margin after 86 repair and 194
hold buffers.
Its detailed routing (12 threads) went from 37,903 violations after the first iteration to 13,250,
12,491, 786 after the fourth, 170 and 97 after the sixth, against 1,445 after the fourth and 1,059
after the sixth in top-route-8. The seventh iteration had run 17 minutes at 97 violations, stuck at
half of its tiles, when the landing of this session stopped it, so top-route-9 has no routed
database yet.
