Severn-GPC integration notes
============================

``gpc_top`` is a hard block of 3,744.96 x 2,358.72 um on IHP SG13G2. It holds the four warp lanes
(``gpc_lane``, placed R0, MY, MX and R180 in the corners) and the ten raster SRAMs, and it faces
the SoC fabric on its west edge and the DMD formatter on its east edge. These notes describe the
layout of top-route-24, the layout run of ca78f55, whose RTL and constraints are those of the
present commit, and its views. The present flow is ca78f55's with antenna diodes beside the macros'
pins (`Antennas at the pins`_), which no final top layout holds yet. Its lane is signed off (lane-signoff-24). Its top passed every check of
its sign-off run top-signoff-24 but the record of figures, which still held release 1.2's, and the
flat timing and every project check passed on it; no run has yet ended SIGNOFF PASS on the top, so
the top is not signed off, and release 1.2 (ee8a656) is the last commit whose top is. Its ECO was
taken up from a checkpoint after two session stops, so it was not one unattended run; the README
says how. Figures below that name top-route-20 come from release 1.0 (72e48c7) and were not measured
again on top-route-24, and figures from top-route-17 are older still; the items under `Open items`_
stay open. Every figure below names the run that produced it.

Since release 1.2 the hub's lane port data registers load only with their strobe (interface
specification, Lane ports), and the SRAM grid's 4 um halo feeds the rails beside the raster SRAMs at
the strap pitch (design specification, Power grid).

What the block does at its ports and registers is in the interface specification, and its
structure and clocking are in the design specification. These notes give what you need to place,
connect, time and bring up the block in the chip.

Hand-off views
--------------

``make views`` builds both levels to GDS and writes their hand-off views into ``build/handoff/``,
one folder a level, with ``manifest.sha256`` listing every file and its checksum. In a build that
``make signoff`` has already finished, run ``flow/top/handoff.sh`` alone, since ``make views``
starts the lane's GDS merge again there; the views were written that way from top-route-24's
build (24 files in the manifest, 972 s):

.. list-table::
   :header-rows: 1

   * - File (in gpc_lane/ and gpc_top/)
     - Contents
   * - <level>.gds
     - Layout; the top's holds the lanes and the SRAMs
   * - <level>.lef
     - Abstract: outline, pins and obstructions; the lane's pins carry their antenna areas
   * - <level>.v, <level>_physical.v
     - Netlist without and with the physical cells (fill, taps, diodes), the second with supply pins
   * - <level>_slow.lib, <level>_typ.lib, <level>_fast.lib
     - Timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C, functional mode, derates left out
   * - <level>_slow.spef, <level>_typ.spef, <level>_fast.spef
     - Parasitics of one extraction with the cut layers' resistances, capacitance scaled by 1.12, 1.0
       and 0.88, exactly as sign-off extracts
   * - <level>.func.sdc, <level>.shift.sdc
     - Constraints of the functional and the scan shift mode, resolved so that they stand alone

The Liberty models cover the functional mode only, so scan shift has its constraints and no model.
Each standalone constraint file was read back alone and gave the same worst setup and hold slack at
every endpoint and corner as the project's constraints.

Pins
----

Every signal pin is a Metal3 shape of 0.30 x 1.00 um on the west or east edge. Pins of one group
stand 2.52 um apart, and the clock, reset and test pins 10.08 um apart. The west edge carries the
clocks, the reset, the test controls, the scan ports, AXI4-Lite and the pitch and mask streams. The
east edge carries bp_* and field_start. The north and south edges have no pins. Positions are the
centres of the pin shapes in um from the die's south-west corner, measured along the edge, in the
block's own orientation. Since the abstract obstructs every routing layer over the whole die, no
chip wire may cross the block.

.. include:: pin_table.rst

Antennas at the pins
--------------------

The top's abstract carries no antenna values, and neither its metal nor its gates behind a pin show
in it, so a chip router's antenna check judges a wire into the block on the chip's metal alone. The
kit's rule counts both, and a driver or diode protects a gate only from the metal layer on which it
joins it. Put a diode beside each input pin of the block, joined on a low metal, and one beside each
chip gate that an output of the block drives. The present flow does the same inside for the block's
own macros: a diode beside each input of every SRAM and every lane, and beside each gate that a lane
drives. top-route-24's flow did not, and its layouts break the rule at lane inputs (`Open items`_).

Port budgets
------------

The constraints give each port a budget on one clock in each mode. An input delay is the time that
the chip may take, from the clock edge as the block's registers see it, to bring the signal to the
pin. An output delay is the time that the chip needs from the pin to its own register. Both count
from the clock's arrival at the block register nearest its mean insertion (see `Clocks`_), and the
minimum is 0 ns everywhere. The constraints assume an ``sg13g2_buf_4`` driving each input and
20 fF on each output, with 5% derate and 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Functional mode
     - Scan shift mode
   * - s_axi_*
     - west
     - 7.5 ns in and out on clk_cfg
     - 10 ns on clk_px
   * - imu_pitch, imu_valid, imu_ready
     - west
     - 25 ns in and out on clk_imu
     - 10 ns on clk_px
   * - msk_data, msk_last, msk_valid, msk_ready
     - west
     - 8 ns in and out on clk_msk
     - 10 ns on clk_px
   * - bp_data, bp_tag, bp_valid, bp_ready
     - east
     - 4.2 ns in and out on clk_px
     - 10 ns on clk_px
   * - field_start
     - east
     - 3.3 ns out on clk_px
     - 10 ns on clk_px
   * - scan_in, scan_out
     - west
     - 4.2 ns on clk_px for the top's chains (bits 16 to 23); the lanes' chains are false paths
     - 10 ns on clk_px
   * - rst_n
     - west
     - at most 8 ns from the pin to the synchronizers, without clock latency and without hold
     - 10 ns on clk_px, with recovery and removal timed at every reset pin
   * - test_mode, scan_en
     - west
     - held at 0
     - held at 1
   * - clk_cfg, clk_imu, clk_msk
     - west
     - clocks
     - held at 0

The functional budgets of s_axi_*, imu_*, msk_*, bp_* and field_start are the interface
specification's. At sign-off of top-route-24 (top-signoff-24) every port met its budget in both
modes at all three corners. The tightest is bp_ready: its setup into the output merge's
``skid_live[2]`` has +0.014 ns at slow, the block's worst setup path, so the 4.2 ns input budget of
bp_ready leaves no room. The worst output setup is scan_out[22] with +1.69 ns at slow, and the worst
output hold s_axi_rdata[2] with +0.214 ns in the shift mode at fast and bp_data[47] with +0.247 ns in
the functional mode at fast. Input hold was last read port by port in top-route-17's sign-off:
s_axi_araddr[6] with +0.091 ns at fast, and in the shift mode +0.053 ns at s_axi_araddr[6] and
+0.164 ns at s_axi_araddr[8].

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - In scan shift
   * - clk_px
     - 8.372 ns
     - main clock, shared with the formatter
     - 40 ns (25 MHz), clocks every flop
   * - clk_cfg
     - 16.744 ns
     - synchronous with clk_px at half its rate, rising edges aligned at the pins
     - held at 0, replaced by clk_px
   * - clk_imu
     - 62.5 ns
     - asynchronous
     - held at 0, replaced by clk_px
   * - clk_msk
     - 20.0 ns
     - asynchronous
     - held at 0, replaced by clk_px

Paths between clk_px and clk_cfg are timed as ordinary single-cycle paths with no margin beyond the
uncertainty, so you must bring both clocks to their pins with aligned rising edges. The block
balances its clk_cfg tree to the mean clk_px insertion. clk_imu and clk_msk reach clk_px only
through synchronizers. In functional mode clk_imu and clk_msk may stop, low, while no transfer is in flight on
their port: the crossings keep their state while either clock is stopped, and work again when it
restarts.

clk_px insertion from the clk_px pin, over every flop and SRAM clock pin of the top and of the four
lanes, from the flat timing run of top-route-24 with each lane copy's parasitics (typical from
top-signoff-24, over the top's registers only, with the lanes as their Liberty models):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Mean at the top's clk_px registers (ns)
     - Range over the clk_px and clk_cfg sinks (ns)
     - Latest edge with derate (ns)
     - Skew (ns)
   * - functional, slow
     - 3.491
     - 3.197 to 3.748
     - 3.935
     - 0.551
   * - functional, typical
     - 2.244
     - not measured flat
     -
     -
   * - functional, fast
     - 1.546
     - 1.425 to 1.744
     - 1.831
     - 0.319
   * - shift, slow
     - 3.469
     - 3.248 to 3.748
     - 3.935
     - 0.500
   * - shift, fast
     - 1.539
     - 1.442 to 1.744
     - 1.831
     - 0.302

The latest edge stays under the 5.1 ns limit, and the skew, which counts clk_cfg flops too, under
the 0.7 ns limit in both modes. At slow it runs from the clk_cfg register ``write_address[9]`` at
3.197 ns in func mode (3.248 ns in shift mode) to lane 3's port register ``lane_map_y_offset[7]`` in
the hub at 3.748 ns. The clk_cfg flops lead the top's clk_px flops by design: the paths from clk_cfg
into clk_px share no clock path with their captures. Each lane's clock pin is driven by a delay
buffer that the ECO placed (``eco_pin_delay_1`` to ``eco_pin_delay_4``, sg13g2_buf_2); the lanes'
flops average 3.491 to 3.504 ns at slow and 1.506 to 1.511 ns at fast, and the raster SRAMs 3.465 ns
at slow.

The bp_* and field_start budgets count from the mean at the top's registers. To balance with the
formatter, give the formatter's registers on bp_* and field_start a clk_px insertion, from the
block's clk_px pin or the same point of your tree, of 3.491 ns at slow, 2.244 ns at typical and
1.546 ns at fast (top-route-24). The block's own clk_px flops lie within 0.257 ns of that mean at
slow (latest lane 3's ``lane_map_y_offset[7]`` at 3.748 ns).

Test mode and scan
------------------

test_mode is 1 in every test mode and 0 in functional operation. It switches three clock muxes
(``u_cfg_clock_mux``, ``u_imu_clock_mux`` and ``u_msk_clock_mux``), which put clk_px on the clk_cfg,
clk_imu and clk_msk domains, ahead of each domain's balancing delay. It bypasses the reset
synchronizer of each top domain and of each lane, so rst_n drives every reset pin directly, and a
reset mux in each lane's hub (``gen_lane[k].u_reset_mux``) puts rst_n on the lane's reset in place
of the lane controller's output.

scan_en is the shift enable of every scan flop and the test enable (SCE) of every clock gate: the
four lane gates in the hub and the gates that synthesis put inside the lanes. While it is 1 every
gate is open. The scan enable check of top-route-24 found every one of the top's 7,315 scan flops,
the four lane gates and the four lanes fed from scan_en, through 1,137 buffers at most 98 deep.

Both test controls are constants in both timed modes, so their own trees are not timed, and a change
of either while clk_px runs is not timed either. Change them only with clk_px stopped. There is no
constraint set for capture (test_mode 1, scan_en 0).

In shift mode clk_px runs at 25 MHz and clk_cfg, clk_imu and clk_msk are held at 0. The tester
drives scan_in and rst_n 10 ns after the clock and reads scan_out with 10 ns to spare, and rst_n is
held high during shift. The chains of top-route-24, lanes and top:

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops per chain
     - Clock branches
     - Lockup latches
   * - 0 to 3
     - scan_in[3:0], scan_out[3:0]
     - 831
     - lane 0, north-west
     - none
   * - 4 to 7
     - scan_in[7:4], scan_out[7:4]
     - 831
     - lane 1, north-east
     - none
   * - 8 to 11
     - scan_in[11:8], scan_out[11:8]
     - 831
     - lane 2, south-west
     - none
   * - 12 to 15
     - scan_in[15:12], scan_out[15:12]
     - 831
     - lane 3, south-east
     - none
   * - 16
     - scan_in[16], scan_out[16]
     - 915
     - clk_px, clk_imu, clk_msk, clk_cfg
     - 3
   * - 17
     - scan_in[17], scan_out[17]
     - 914
     - clk_cfg, clk_px
     - 1
   * - 18 to 23
     - scan_in[23:18], scan_out[23:18]
     - 914 or 915
     - clk_px
     - none

Each lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) is open while the launching
branch's clock is low and holds the bit for half a cycle into the next branch. Every chain starts
and ends on a clk_px or clk_cfg flop, and no chain ends on a synchronizer's first stage. A load
takes 915 shift cycles, 36.6 us at 25 MHz. The scan shift simulation of top-route-24 shifted a
pattern through all 24 chains at 25 MHz on the final netlists of both levels, with all 20,611 scan
flops on a chain, and got every pattern back after its chain's length.

Supply
------

The block's supply pins are its TopMetal2 straps, 10 um wide, which run east and west across the
whole die and reach both the west and the east edge. VSS and VDD alternate, 23 straps of each at a
pitch of 100.8 um, as the supply table under `Pins`_ lists. Below them the spine has TopMetal1 straps
of 2.2 um at a pitch of 75.6 um and Metal1 rails, the SRAMs have Metal5 straps across their supply
pins, and each lane's TopMetal1 supply pins are joined to the TopMetal2 straps above them. Connect
every strap at both ends to your grid of the same net. The block's TopMetal2 keeps the 5 um that
TM2.bR asks beside lines wider than 5 um (the TopMetal2 spacing check passed on top-route-24), and
your own wide TopMetal2 beside the block must keep it too.

Static IR drop by sign-off at the power of the workload run, with ideal supplies on the pin shapes:

.. list-table::
   :header-rows: 1

   * - Level and run
     - VDD
     - VSS
     - Limit
   * - top, top-signoff-24
     - 0.37% (4.47 mV)
     - 0.33% (3.97 mV)
     - 1.5%
   * - lane, lane-signoff-24
     - 0.059%
     - 0.058%
     - 1.5%

The drops of the two levels add, so the block takes at most 0.43% of the 3% per rail. The pin
shapes include the whole length of each TopMetal2 strap, so these figures leave out the drop along
the straps from the die edges. As an estimate, not a measurement: with the kit's 0.0145 ohm per
square, a strap fed at both ends and loaded evenly with its share of the workload's 103 mA drops
about 3 mV (0.25%) at the centre of the die. The flow's own final report reads VDD 1.49% and VSS
0.78% on the same layout at its default activity (178 mW at slow), since it takes the platform's
wire-estimate resistances (Metal1 ten times the technology LEF's); with the technology LEF's
resistances the same analysis gives VDD 0.38% and VSS 0.32% (top-probe-24j).

Power at the typical corner in the functional mode, with the activity of the workload run
(top-signoff-24, each lane counted at its own figure from lane-signoff-24):

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Top clock tree
     - 36.7
   * - Top registers
     - 31.2
   * - Top logic
     - 1.1
   * - Macros: four lanes at 13.48 each, and the raster SRAMs
     - 55.0
   * - Total
     - 124.0

Leakage is 0.018 mW. Power in the shift mode and at the slow and fast corners has not been
measured, and the activity comes from a simulation without cell delays, so glitch power is left out.

Reset and lane control
----------------------

rst_n asserts asynchronously everywhere. Hold it low for at least 125 ns with all four clocks
running and test_mode and scan_en at 0. Each domain leaves reset on its own clock, two to three of
its cycles after rst_n rises, and no port accepts a transfer while the logic behind it is in reset.
LANE_CTRL resets to 0x0000000F, so the four lanes then start by themselves.

To bring the block up after a reset:

#. Wait until STATUS shows LANE_READY at 0xF, about 30 clk_px cycles after the px domain leaves
   reset.
#. Write FIELD_LENGTH if the field differs from 497,664 cycles, and the row mapping registers.
#. Write the descriptors (DESC_POS and DESC_SHAPE) and set CTRL.COMMIT.
#. Send a pitch sample on imu_*.
#. Stream an attenuation map of 2,048 words on msk_*, with msk_last on the last. STATUS then shows
   MAP_WAITING.
#. At the first field start the descriptors become active, the map is swapped in and the lanes
   join. The rasterizer draws the descriptors during the first field, whose output is blank, and the
   drawing shows from the second field start on.

To stop, reset or restart a lane while the others and the top keep running, write LANE_CTRL as the
design specification's section Lane clock stop and restart gives:

#. Stop lane k by clearing RUN[k]. Its output is discarded from then on, except a word already in
   the bp_* register, and a map in progress is discarded for it. The clock gate closes in the next
   cycle, and the lane's reset asserts one cycle later.
#. Reset a running lane k by setting RESET[k] and then clearing it.
#. Restart lane k by setting RUN[k] with RESET[k] clear. Wait for LANE_READY[k], at the earliest 27
   cycles after the stop.
#. Stream a complete map after LANE_READY[k] has risen. The lane rejoins at the next successful field
   start, blank, and shows content from the field start at which its new map is swapped in. A map
   carries all four bands, so every running lane takes the new map at that field start.

A stopped lane never causes an overrun, and the mask stream never waits for it.

Open items
----------

top-route-24's lane ended SIGNOFF PASS (lane-signoff-24), its top passed every sign-off check but
the record (top-signoff-24), and the project's checks pass on it. These items are open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Setup margin at bp_ready
     - +0.014 ns at sign-off and +0.009 ns flat, at slow (top-route-24)
     - bp_ready must reach its pin within its 4.2 ns budget with nothing to spare; take the
       formatter's clock from the mean given under Clocks.
   * - Clock skew margin
     - flat clk_px skew 0.551 ns against 0.7 ns (top-route-24)
     - Balance your formatter's registers to the mean given under Clocks, not to the block's
       earliest or latest sink.
   * - Top sign-off
     - no SIGNOFF PASS on top-route-24's top: top-signoff-24 failed the record alone
     - The top is not signed off; release 1.2 (ee8a656) is the last commit whose top is. No run of
       the present flow has reached the top's sign-off.
   * - Antennas on the top's GDS
     - top-route-24's flow: a clean build of 66b65dd, which has that flow, breaks the kit's antenna
       rule on eight nets into the lanes, the worst u_lane0/rd_data[45] at 1,047 on Metal4 against
       200, counted with the macros' metal and gates and each diode from the metal that joins it
       (measured with the same deck outside the project's runs; not repeated here); its lane breaks
       it at one SRAM input (two gates at 201.6, lane-base-26)
     - Do not take these views' top GDS as clean of antenna faults. The present flow's lane passes
       the same check (lane-antenna-26); its top has no final layout yet.
   * - The layout run
     - top-route-24's ECO was taken up from a checkpoint after two session stops
     - The views are those of that layout as it stands; a later unbroken run of the same flow need
       not give the same layout.
   * - Interface specification
     - open points: a lane stop in test mode and the merge order
     - Do not stop a lane in test mode, and do not rely on the order in which different lanes'
       words leave on bp_*.
   * - Verification
     - the arbiter's four-cycle wait bound is reached only in the fetch hub's own bench, never in
       the full-chip runs of ``tb/inside.sh``
     - No effect on the views.

These were not measured or not checked at all: the IR drop along the TopMetal2 straps, power in
the shift mode and at the slow and fast corners, a capture mode, the timing of test_mode and scan_en
changes, and a timed simulation of a lane stop and restart.
