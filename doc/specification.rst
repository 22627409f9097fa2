Severn-GPC design specification
===============================

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, built on IHP
SG13G2. A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage
into a double-buffered 320 x 128 road-plane raster. Four identical warp lanes project the raster
onto their 288-row bands of the 1152 x 1152 mirror array, scale each mirror by a glare-free
attenuation map, and send eight bit-planes per row block to the DMD formatter. The main clock,
clk_px, runs at 119.44 MHz.

What is seen at the ports and registers, and the arithmetic, are in the interface specification.
This document gives the structure, the clocks, the memories, the floorplan and the budgets from
which the implementation follows.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Contents
   * - top
     - ``gpc_top``
     - once
     - AXI4-Lite slave and registers, descriptor store, rasterizer, ten raster SRAMs, fetch hub,
       row mapping, pitch and mask crossings, mask loader, lane clock and reset control, output
       merge
   * - warp lane
     - ``gpc_lane``
     - hardened once, placed four times (R0, MY, MX, R180)
     - row setup, fetch and line cache, samplers, attenuation map, transposer, output port

Each level has its own constraints for the modes ``func`` and ``shift``
(``constraints/gpc_top.*.sdc`` and ``constraints/gpc_lane.*.sdc``) and its own sign-off
configuration in ``signoff/``.

Field and throughput
--------------------

At 240 fields per second a field lasts 119.44 MHz / 240 = 497,667 cycles, which the field timer
rounds to 497,664 = 1.5 x 331,776. A band is 288 rows x 1152 mirrors = 331,776 mirrors, so each lane,
at one mirror per clock, is busy for two thirds of the field. No unit may lose a cycle at a row,
block or band boundary while bp_ready is high.

Each lane sends eight plane words per 64 mirrors, so the four lanes together send 32 words per 64
cycles, half the capacity of the bit-plane port. The merge serves the lanes round-robin and each
lane's transposer drains its eight words in at most 32 cycles, well inside the 64 cycles in which
the next block fills.

The sample count per mirror, SAMPLES, sets most of the lane's size. The samplers work in parallel,
so throughput stays at one mirror per clock for any value from 2 to 6. SAMPLES is chosen after the
first synthesis as the value whose lane cell count comes nearest 15,000 (see Size).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain contents
   * - clk_px
     - 8.372 ns
     - rasterizer, raster SRAMs, fetch hub, row mapping, mask loader, merge, lane control, lanes
   * - clk_cfg
     - 16.744 ns
     - AXI4-Lite slave, register file, shadow descriptors
   * - clk_imu
     - 62.5 ns
     - pitch input register and its side of the handshake
   * - clk_msk
     - 20.0 ns
     - mask stream write side of the crossing FIFO
   * - clk_px in shift
     - 40.0 ns
     - every flop of every domain

clk_cfg is synchronous with clk_px at half its rate, with aligned rising edges at the pins, so paths
between the two are timed as ordinary paths and the clk_cfg tree is balanced to the mean clk_px
insertion. clk_imu and clk_msk reach clk_px only through synchronizers: a toggle handshake for the
pitch sample and a 16-entry Gray-pointer FIFO for the mask stream. Each crossing and the reset input
are bounded by a maximum delay of 8 ns that ignores clock latency, with the hold check removed.

In test mode a clock mux at clk_cfg, clk_imu and clk_msk selects clk_px, so scan shift runs every
chain from the clk_px pin at 25 MHz. The balancing delay of each of these clocks sits after its mux,
so every flop stays inside the skew window in both modes.

Clock tree budget
~~~~~~~~~~~~~~~~~

clk_px enters at the west edge on the spine's centre line and runs in a trunk to the hub at the die
centre. The hub drives four lane branches, each through its own integrated clock gate, and the top's
own branches. At the slow corner the insertion budget is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Trunk, west pin to hub
     - 1.0 ns
   * - Hub and lane clock gate
     - 1.0 ns
   * - Lane tree
     - 2.0 ns
   * - Margin under the 5.1 ns limit
     - 1.1 ns

The top's flops and the ten raster SRAMs are balanced to the lanes' mean flop arrival, and the raster
SRAMs are clocked at that mean, not early. The 0.7 ns skew window is shared as about 0.3 ns of
derate between the longest branches and 0.4 ns of spread, including the difference between gated and
free branches.

Stage budget
~~~~~~~~~~~~

A register-to-register path at the slow corner has 8.372 ns, less 0.25 ns of setup uncertainty,
0.41 ns of clock-to-output, 0.355 ns of scan flop setup and about 0.3 ns of local skew, which leaves
7.06 ns. With the 5% late derate, logic and wire may take 7.06 / 1.05 = 6.72 ns, so the RTL is
pipelined to at most 6.6 ns of logic and wire per stage, and 6.4 ns into SRAM control pins, whose
setup is longer.

The 512 x 64 SRAM read takes about 6.45 ns at the slow corner (6.8 ns with derate), so every SRAM
output is captured in a flop beside its pins with no logic between, leaving about 0.96 ns.

Resets
------

rst_n asserts asynchronously everywhere and is released through a two-flop synchronizer
(``gpc_reset_sync``) in each top domain and inside each lane, on the lane's own gated clock. In test
mode each synchronizer is bypassed. The lane controller's reset output is a scan flop, so in test mode
a reset mux in the top selects rst_n onto each lane's reset, and shifting never resets a lane. In
shift mode rst_n is timed as a clk_px input, so recovery and removal are checked in both modes.

A lane's synchronized reset reaches the 597 of its 3,324 flops that have an asynchronous reset in the
RTL, and must meet recovery in one period. Its tree is the flow's repair buffering under the kit's
fanout limit, not a balanced tree: it only has to release every pin on one clock edge, which the
recovery and removal checks show (Severn-GPC reset distribution).

Lane clock stop and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane runs on its own branch of clk_px, taken from the trunk in the hub through an integrated
clock gate (``gpc_clock_gate`` around ``sg13g2_slgcp_1``). One lane controller per lane
(``gpc_lane_control``, in clk_px) drives the gate's enable and the lane's reset. A stopped lane is
always held in reset and isolated: from the cycle its run request falls, the top discards its fetch
requests, its in-flight read data, its merge words and its mask words. The minimum reset lengths and
the behaviour of each port during reset are in the interface specification.

Lane k is requested to run while LANE_CTRL holds RUN[k] = 1 and RESET[k] = 0. LANE_CTRL resets to
0x0000000F, so every lane starts by itself after the chip reset. You control a lane with these
writes, leaving the other lanes' bits as they are:

.. list-table::
   :header-rows: 1

   * - Action
     - LANE_CTRL write
     - What follows
   * - Stop lane k
     - RUN[k] = 0
     - LANE_READY[k], LANE_JOINED[k] and MAP_VALID[k] in STATUS read 0.
   * - Restart lane k
     - RUN[k] = 1 and RESET[k] = 0
     - LANE_READY[k] rises 18 cycles after the gate opens, at the earliest 27 cycles after the stop.
       The lane joins at the next successful field start and blanks until a complete map, streamed
       after LANE_READY[k] rose, is swapped in.
   * - Reset a running lane k
     - RESET[k] = 1, then RESET[k] = 0
     - A whole stop and restart.

LANE_CTRL is a clk_cfg register that the controllers read directly, which is safe because clk_cfg
and clk_px are synchronous with aligned edges. A write changes the request at the clk_cfg edge that
loads LANE_CTRL, and the controller acts on it at the next rising edge of clk_px. The controller
has five states. It finishes a stop or a restart before it follows the request again, and the chip
reset puts it in Hold.

.. list-table::
   :header-rows: 1

   * - State
     - Clock gate
     - Lane reset
     - LANE_READY
     - Next state
   * - Hold
     - closed
     - asserted
     - 0
     - Open, at the first edge with the request high once Hold has lasted 8 cycles
   * - Open
     - open
     - asserted
     - 0
     - Warm after 2 cycles, releasing the reset
   * - Warm
     - open
     - released
     - 0
     - Run after 16 cycles
   * - Run
     - open
     - released
     - 1
     - Close, at the first edge with the request low
   * - Close
     - closed
     - released
     - 0
     - Hold after 1 cycle, asserting the reset

Counting the rising edges of clk_px from edge n, the first at which the controller sees the request
fall, and from edge m, the one at which it opens the gate again (m is n + 9 or later), a stop and a
restart go as follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Controller
     - Lane clock pins
   * - n
     - enable cleared, LANE_READY falls (Run to Close)
     - last whole pulse, which starts at this edge
   * - n + 1
     - lane reset asserted (Close to Hold)
     - no pulse from this edge on, and every lane flop is reset asynchronously
   * - m
     - enable set (Hold to Open)
     - no pulse
   * - m + 1
     -
     - first whole pulse, with the lane still in reset
   * - m + 2
     - lane reset released (Open to Warm)
     - the lane's own synchronizer releases its flops at edge m + 4
   * - m + 18
     - LANE_READY rises (Warm to Run)
     - running, and joined at the next successful field start

The gate's latch is open while clk_px is low at the gate and holds while it is high, and the gate's
output is the AND of clk_px and the latch. The controller launches the enable at a rising edge, and
the enable reaches the gate in the high phase that follows: 3.59 to 4.06 ns after the edge at the
clk_px pin at the slow corner, while the gate's clock rises at 0.82 to 0.90 ns and falls about 4.19
ns later (1.57 to 1.75 ns against 0.38 to 0.41 ns at the fast corner, on top-route-17's sign-off
netlist and parasitics). The latch takes the new enable when clk_px falls, and the lane's clock
changes at the next rising edge. The gate therefore closes and opens only at a rising edge of
clk_px, and each pulse at a lane's clock pins is a whole high phase of clk_px.

The enable check of each gate is a clock gating check of the cell's GATE pin against its clock pin.
Its slack in top-signoff-24, the sign-off run of top-route-24, in ns, as sign-off wrote it for each
mode and corner (the table is generated by ``scripts/gate_slack_table.py`` from that run's timing output):

.. include:: gate_slack_table.rst

The cell's own setup is 0.30 to 0.31 ns at slow and 0.10 to 0.11 ns at fast, and its hold is
negative. In shift mode scan_en holds SCE at 1, so every gate is open and the GATE check constrains
nothing that matters there.

Four pieces of evidence bear on the rule that a stopped lane's clock pins see no pulse shorter than
a full high phase:

* The gate's structure, above, passes only whole high phases as long as its enable meets the
  latch's setup and hold.
* The clock gating checks above are met in both modes at both corners, with at least 4.26 ns of
  setup and 1.32 ns of hold slack (top-signoff-24), so the enable never changes near the edge at
  which the latch closes. A query on top-route-17's sign-off netlist and parasitics, outside
  sign-off, put the high phase at the lane clock pins at no less than 4.004 ns at slow and
  4.110 ns at fast against 4.186 ns, from the latest rise and the earliest fall with 5% derate;
  it was not repeated on later runs.
* ``tb/inside.sh`` checks, on RTL in every run that it repeats, that each gate is open exactly in
  Open, Warm and Run, that the sequence keeps the cycle counts in the table above, that the lane
  clock is high for half a clk_px period to within 1 ps at every pulse, and that it pulses once for
  each cycle in which the gate is open.
* The sign-off gate-level simulation runs stop_restart on the final netlist of top-route-24
  (top-signoff-24), from four start states (seed1, seed2, seed3, ones), with the gates and controllers
  of the routed netlist, and passes, as the same test does on RTL in that run: the lanes stop,
  reset and restart, and the running lanes stay bit-exact against the model.

None of them shows the clock at a lane's pins with real delays. The gate-level simulation has zero
delay and no annotated timing, sees only the ports and runs the lanes as RTL, and ``tb/inside.sh``
runs the RTL with the testbench's own model of the cell. The absence of a short pulse therefore
rests on the cell's design and on its timing checks, not on a simulation. Two cases lie outside all
four. The chip reset clears the enable asynchronously, at any phase of clk_px, so a shortened pulse
can reach a lane then, while its own reset is asserting. scan_en reaches SCE and is a constant in
both timed modes, so a change of scan_en while clk_px runs is not timed.

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - AXI4-Lite slave and registers
     - cfg
     - control, status, lane control, geometry, field length, shadow descriptors
   * - descriptor store
     - px
     - the active set of 16 descriptors, copied from the shadow set at a field start after a commit
   * - rasterizer
     - px
     - setup of each primitive's edge functions, then four pixels per cycle with read-modify-write
       of raster words
   * - raster buffer
     - px
     - ten ``gpc_sram_sp512x64``, two halves of five banks
   * - fetch hub
     - px
     - the top's registers for each lane's ports, four request queues and the arbiter onto the
       five front-half banks. Each data register of a lane port loads only in the cycle in which
       its strobe register loads a 1, so it holds its value between strobes
   * - row mapping
     - px
     - horizon of the field from the latched pitch
   * - pitch crossing
     - imu to px
     - newest complete sample, toggle handshake
   * - mask crossing and loader
     - msk to px
     - Gray-pointer FIFO, then 64-bit words into each lane's back map half
   * - lane clock and reset control
     - px
     - four clock gates, stop, reset and restart sequencing
   * - output merge
     - px
     - four-word queue per lane, round-robin onto the bit-plane port, field_start strobe

Warp lane
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - row setup
     - iterative reciprocal of each row during the previous row: source row, fraction, scale, start
       column, sample offsets
   * - fetch and line cache
     - ``gpc_sram_tp256x32``, four source rows of 40 words, rows for the next mirror row fetched
       during the current one
   * - samplers
     - SAMPLES parallel bilinear samplers fed from per-row 16-pixel windows, with a second window
       set filled for the next mirror row during the current one
   * - attenuation
     - ``gpc_sram_sp512x64``, two 256-word halves of 9 x 9 mirror tiles
   * - transposer
     - two 512-bit buffers, eight plane words per 64 mirrors
   * - output port
     - words with their tag, credit-based flow control towards the merge

Line fetch
----------

A line fetch takes exactly six cycles from the lane's request register to its data register without
contention. Edge 1 registers the request in the hub. At edge 2 the SRAM samples the address, driven
through the arbiter with no register between; that path has over 3 ns of slack across the spine.
Edge 3 captures the read data beside the SRAM, edge 4 registers it on the hub's read bus for the lane,
edge 5 in the lane's input register and edge 6 in the lane's data register.

A raster row is 20 words in five banks, so word w of every row lies in bank w mod 5, and lanes in
lockstep would meet on every word. Lane k therefore starts each row at word k, and the arbiter
rotates its priority every cycle. A lane needs at most two new source rows per mirror row, 80 line
cache words written in two halves each, about 90 cycles against 1,152 cycles per row, so collisions
cost cycles that the row schedule absorbs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Count
     - Macro
     - Where
     - Use
   * - 10
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - top spine
     - raster, 2 x 2,560 words (320 x 128 pixels x 4 bits per half)
   * - 4
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one per lane
     - attenuation map, 2 x 256 words (4,096 tiles x 4 bits per half)
   * - 4
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - one per lane
     - line cache, 160 of 256 words (4 rows x 40 words)

The wrappers tie the BIST inputs off and A_DLY and B_DLY high, and register the read data beside the
macro. The testbench and gate-level simulation use the kit's models.

Floorplan
---------

The outline is a rectangle of about 1.6:1. The lanes sit in the four corners, placed R0, MY, MX and
R180, so that every lane's pin corner faces the hub at the die centre. A horizontal spine across the
full width holds the ten raster SRAMs and the top's logic. Plain channels between the lanes are at
most 30 um wide.

The first estimate, before RTL freeze, is a die of about 4,110 x 2,570 um, lanes of about 2,030 x
767 um and a spine about 990 um high. At 52% lane utilization a lane's core is its cell and macro area
divided by 0.52. About 5,000 scan flops of 63.5 um2 and 10,000 other cells of about 11 um2, plus 15 to
20% for the clock tree and repair, take about 500,000 um2. With the two lane SRAMs (246,370 um2) the
core is about 1.43 to 1.46 mm2 plus its margin. The outline is recomputed from the placed lane's
area at RTL freeze.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit f960fcf, the last commit that changed rtl/. Later RTL changes need a
reason from a report, a review finding or a failing test, and CI runs the coverage check of both
levels from the freeze on.

The outline follows from the placed lane of lane-place-1. Its standard cells take 324,819 um2 and its
two SRAMs 246,370 um2. The clock tree and its repair add about 20% to the cell area (the lane's first
tree added 14% in buffers and its hold repair 6%), so the lane's core at 52% utilization is
(1.20 x 324,819 + 246,370) / 0.52 = 1,223,371 um2. The core is 665.28 um high, so that the die stays
near 1.6:1 around the 990.36 um spine, and so about 1,839 um wide, 1,837.92 um on the 0.48 um site
grid. With its margins the lane is 1,847.52 x 672.84 um. The
routed lane (lane-route-4) came to 390,092 um2 of cells, 52.1% of that core.

The die is two lanes and a 29.76 um channel wide, and two lanes and the spine high, with a margin of
10.08 um at the west and east and 11.34 um at the south and north edges:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Lane
     - 1,847.52
     - 672.84
     - 1.243
   * - Die
     - 3,744.96
     - 2,358.72
     - 8.833

The die is 1.59:1. Its area is 8,833,312 um2, and the outline goal die_area_um2 allows at most
8,833,400 um2.

The SRAMs' pins are all on their bottom edge on Metal2, and Metal3 is blocked over each macro, so
every SRAM is placed R0 or MX with its pins facing a logic band. The raster SRAMs stand as five
face-to-face pairs, each pair sharing a band of about 90 um. Two side columns of two pairs stand at the
spine's west and east ends, 60 um in from the die edge, which leaves a strip for the wires of the
pins. The fifth pair (bank 2) stands at mid-height beside the east column, 90 um from it, so that
the east column's bands keep a channel to the hub. The hub sits at the die centre, between the four
lanes' pin rows, and holds the rasterizer, descriptor store, fetch arbiter, lane clock gates, the
lanes' port registers and the output merge, with no SRAM inside it. The AXI, pitch and mask logic
sits between the west column and the hub, and the output register stage between the hub and the
east column, so that only the pins' own nets cross a side column. An earlier floorplan put the fifth
pair at the die centre, where it split the hub into two strips 265 um high above and below it. The
routing of that floorplan failed where the lanes' port registers, the fetch hub and the output merge
met in those strips (the run record Closure to sign-off).

No signal layer crosses an SRAM upright: Metal2 and Metal3 are blocked over the macro, its Metal4
carries its supply pins, and Metal5 runs east and west. A band, and the gap between two pairs of one
column, can therefore be left only at the column's ends. Each band holds only the cells that serve
its two SRAMs, the capture flops of the read data and the tie cells of the constant inputs, fixed in
the rows nearest their pins, and every other site of the band and the gap is closed to placement.
A net that reaches a band and anything else gets a buffer of its own for the band, beside the band's
end nearer the centre. Logic and buffers then sit where a wire to them needs no track across a
macro, and the scan chains run in rows lower than half an SRAM, so that no link joins two bands.
Global routing in the flow takes no track at all over an SRAM, Metal5 included, so the bands and
the gaps beside the pairs are the only ways across a column that it sees. The clk_px trunk ends in
the hub at the die centre, where the lane clock gates and the buffers that drive the lane pins sit.

In the lane's own frame its pins are on the south edge near the east end, which is the spine side
and the inner corner in every placement. Its two SRAMs sit along the north edge with their pins
facing south, the line cache nearer the pin corner.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered on both sides of the boundary, in the lane and in the hub beside the
lane's pin corner. The lane's constraints give each port a budget derived from the hub's registers;
the derivation is kept with the lane constraints.

Power grid
----------

Each lane has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins and TopMetal1 straps as
its supply pins. The top uses the same structure in the spine and adds TopMetal2 straps across the
whole die, joined to each lane's TopMetal1 straps and fed at the west and east ends. The 3% static
drop limit is split 1.5% to each level, since their drops add. TopMetal2 lines wider than 5 um that
run side by side for more than 50 um keep 5 um apart, straps and rings included.

Every placed row's rails are fed from the TopMetal1 straps at the strap pitch (75.6 um per net),
macro edges included. The grid generator builds no core via stack that reaches into a macro grid's
halo. The first rail beyond a raster SRAM's edge lies 5.22 um from the macro, and its stack reaches
to 4.59 um (TopMetal1 pad) and 4.91 um (Metal5 pad), so the SRAM grid's halo is 4 um: with 5 um that
rail had no stack along the whole SRAM, and the straps above the side columns stopped short of the
last rail below the lanes. The rows still end 5 um from each SRAM (the macro placement halo), and the
SRAM grid's straps and connections are unchanged. ``scripts/rail_feed.py`` fails on any rail beside
a macro edge, SRAM or lane, that serves cells or open rows and runs longer than the pitch without a
stack.

Verification
------------

The interface specification and a Python reference model come before the RTL. The model is bit-exact
with the interface specification and writes the expected signatures that the testbench reads. The
self-checking top-level testbench is written from the specification, independently of the RTL. Its
runs are listed in the design review table, and its workload run measures the band time
(``FIGURE band_cycles``) and gives the activity for power.

The sign-off command runs the testbench with the design seen only at its ports, so the line fetch
latency, the arbiter and the lane clock gates cannot be checked there. ``tb/inside.sh`` builds the
same testbench inside a wrapper that also watches signals in the top and the lanes, and repeats the
runs that fetch raster rows, workload and stop_restart. ``make inside`` runs it, and so do
``make ci`` and ``make signoff``. It checks the following:

* A line fetch that meets no other request for its bank reaches the lane's data register at edge 6,
  and every fetched word is the one that the front raster half holds.
* The arbiter grants a request that is alone on its bank in its own cycle, never grants one bank to
  two lanes, and serves a waiting request within four cycles.
* Each lane clock gate is open exactly when the lane controller's state says so, from its opening in
  a restart to its closing in a stop, and the lane clock gives one whole high phase of clk_px for
  each cycle that the gate is open. A stop and a restart follow the sequence of the interface
  specification: the gate closes in the cycle after the request falls, the reset asserts one cycle
  later, the gate opens after at least 8 cycles of reset, the reset is released two cycles later,
  and the lane is ready 16 cycles after that.
* A sampler selects a pixel only once its window word has arrived.
* A current-row window that holds fewer than three words, counting reads in flight, gets the
  lane's line cache read slot, which is neither left idle nor given to a next-row window.

A run in which no uncontended fetch, no pixel select or no short window was checked fails. The script ends with
``INSIDE PASS`` or ``INSIDE FAIL``.

In those runs contention on a bank lasts at most two cycles, so the arbiter's wait bound is never
reached there. ``tb/hub.sh`` (``make hub``, part of ``make ci``) therefore drives the fetch hub alone
from a seeded random source: sparse requests, all four lanes on one bank, lockstep rows from word 0
and from word k, random banks, and keep dropped for 1 to 16 cycles. A behavioural SRAM returns a word
that depends on its bank and address. The bench checks the same arbiter rules as ``tb/inside.sh``,
that a request which loses to others is served within four cycles and that one lane never wins two
four-way contentions running, that each uncontended fetch returns at edge 3 of the six, and that
every word comes back in order with the right data. It fails if the wait bound was never reached. It
also builds three mutated copies of the hub (a bit of the priority order stuck, the rotation stopped,
and a queue entry written to the wrong slot) and fails unless the bench fails on each. It ends with
``HUB PASS`` or ``HUB FAIL``.

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation
through every chain, a four-state simulation in which no control output is unknown after reset, flat
timing across the levels, clk_px insertion and skew over every flop and SRAM pin in both modes, lane
utilization, and the TopMetal2 spacing rule.

Size
----

The lane was first estimated at about 15,000 cells and the top at about 15,000 cells plus the ten
raster SRAMs, about 75,000 cells and 18 SRAMs in all. The top's estimate was low. The frozen RTL
synthesizes to about 45,000 top cells without the lanes and SRAMs, three times the first estimate, and
45,000 cells is the corrected estimate of the top. The sign-off limits plan each level at twice its
estimate, so the top is planned at 90,000 cells. With the correction the design holds about 105,000
cells and 18 SRAMs at synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate (cells)
     - Corrected estimate (cells)
     - Planned in the sign-off limits (cells)
     - At synthesis (cells)
   * - Lane, each of four
     - 15,000
     - 15,000
     - 30,000
     - 13,741 (SAMPLES = 6)
   * - Top, without the lanes and SRAMs
     - 15,000
     - 45,000
     - 90,000
     - 44,738

The lane figure is from its first synthesis. The top figure is the flow's flat synthesis of the
frozen RTL, as counted by sign-off in top-route-15. The top's count by unit is in the run record Size
at synthesis.
