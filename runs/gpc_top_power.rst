Power of release 1.2 and the levers of release 1.3
==================================================

Release 1.2 signs off at 126.2 mW on the workload (top-route-22), against the goal of 100 mW for
release 1.3. This record breaks that figure down, measures how often each register bank loads, and
bounds what each way of cutting power can give, before any layout of release 1.3 is run.

Sources:

* top-route-23, a clean ``make -j2 signoff`` of 3d81f59 (release 1.2's layout, rebuilt in an empty
  build folder). Its lane sign-off gave ``SIGNOFF PASS gpc_lane: 28 passed`` and 13.47 mW.
* top-power-12c, ``scripts/power_estimate.sh`` on top-route-23's 4_cts.odb: the workload on the
  netlist, activity as SAIF, typical corner, parasitics estimated from placement, each lane at
  13.47 mW. It gives 125.25 mW, 0.8% under sign-off (``runs/gpc_top_power_estimate.rst``).
* bank-duty-2, ``scripts/bank_duty.sh``: the load enable of every register bank and its duty on the
  same workload run (``runs/bank_duty.rst``).
* The lane's own sign-off power table (``power/instances.tsv`` of top-route-23's lane run).

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Part
     - mW (top-power-12c)
     - Cells
   * - Top clock tree
     - 38.28
     - 1,798, of which 1,458 ``sg13g2_buf_16`` take 37.66 mW
   * - Top registers
     - 31.15
     - 7,319 flops, 4.26 uW each on average, almost all of it at the clock pin
   * - Top logic
     - 0.87
     - 45,308
   * - Raster SRAMs
     - 1.07
     - 10
   * - Lanes
     - 53.88
     - 4 at 13.47 mW, each with 6.75 mW in its own 857 ``sg13g2_buf_16``
   * - Total
     - 125.25
     -

By clock, clk_px takes 33.58 mW of tree and 28.10 mW of registers, clk_cfg 3.09 and 1.91, clk_msk
1.57 and 1.13, and clk_imu 0.07. The clk_px tree is ``sg13g2_buf_16`` from its root down to its
leaves: its last level holds 785 buffers at 21.13 mW, 27 uW each, every one driving up to 8 flop
clock pins of 2.9 fF, and the level above holds 128 buffers at 6.44 mW. The tree builder chose that
size by itself, since the top's tree arguments name no buffer list. By unit, the output merge takes
20.3 mW with its share of the tree, the hub's lane port registers 14.4 mW, the raster buffer
8.9 mW and the field control 8.8 mW.

The 26 delay cells on clock nets after the tree take 0.13 mW. The delay cells that the ECO adds on
the routed layout are not in this estimate; the sign-off table of top-route-23 will give them.

How often the banks load
------------------------

Of the top's 7,365 flops (bank-duty-2), 4,796 sit behind a load enable that is active in fewer
than 5% of cycles, 85 load in 98.5% of cycles (bp_valid, bp_data and bp_tag), and 2,482 have no
enable. Of the latter, 1,308 are the hub's lane port registers, whose data changes in at most 6.1%
of cycles and is used only with its strobe, and 642 are the raster SRAM read data registers, which
load the SRAM output every cycle by design. The largest rarely loaded banks are the output merge's
queue words (1,344 flops, 0.78%), the active descriptors (592 flops, loaded twice in the run), the
skid words (344 flops, 3.86%) and the mask FIFO's storage (528 flops on clk_msk, 0.12%).

Levers and their ceilings
-------------------------

A flop whose clock stops saves its own clock pin (4.26 uW on average) and its share of the leaf
buffer that drives it (27 uW over up to 8 flops, about 3.6 uW), so at most about 7.8 uW at clk_px,
less its enable duty. A gate costs about 6.5 uW at its own clock pin (the four lane gates take
0.026 mW).

.. list-table::
   :header-rows: 1

   * - Lever
     - Flops
     - Ceiling
     - Chosen
   * - (a) Gates on the top's enabled banks: clk_px banks of 8 or more flops on one enable below
       50% duty
     - 3,423 in 74 gates
     - 26.0 mW
     - yes, less the active descriptors (592 flops, 4.6 mW)
   * - (a) the same on clk_msk (mask FIFO storage)
     - 528 in 16 gates
     - 1.7 mW
     - yes
   * - (a) the same on clk_cfg (register file and shadow descriptors)
     - 750 in 11 gates
     - 2.9 mW
     - no, see below
   * - (b) Load enables on the lane port registers, then gates on them
     - 1,308
     - 9.9 mW
     - yes
   * - (c) Each lane's gate closed from its band's end to shortly before the next field start
     - the lanes
     - under 0.3 mW
     - no, see below
   * - (d) Fewer delay cells in the tree
     - 26 cells
     - 0.13 mW
     - no
   * - (d) A tree of smaller buffers than ``sg13g2_buf_16``
     - 1,458 buffers
     - about 20 mW; 18.7 mW measured after the tree with ``sg13g2_buf_8`` stages and
       ``sg13g2_buf_4`` leaves (top-tree-23b)
     - yes
   * - Lane tree of smaller buffers (a lane run)
     - 857 buffers a lane
     - about 4 mW a lane
     - not in release 1.3

The clk_cfg banks stay ungated. The clk_cfg tree is balanced as a whole to the clk_px mean, and
its flops are the earliest sinks of the block (2.931 ns in release 1.2). A gate delays its bank by
0.26 to 0.34 ns, the balance would then pull the ungated clk_cfg flops that much earlier, and the
flat skew would reach 0.8 to 1.0 ns against the limit of 0.7 ns, all for 2.9 mW.

Lever (c) gives almost nothing on the signed-off figure. The workload runs fields of 340,000 cycles,
so a band leaves only about 7,900 idle cycles a field (2.3%), no lane is idle in the first field after
reset, and the top counts every lane at lane 0's own figure, whose gate would be closed in 0.58% of the
run (rtl-idle-1, an RTL probe of the rule). That is under 0.3 mW for the four lanes, and at most
0.62 mW even at the 2.3% of a whole field. At the nominal field of 497,664 cycles a lane would be idle
for about a third of it, about 9 mW for the four lanes, a figure that sign-off's workload does not
measure. It would also change the lane gate's specified behaviour, which the testbench checks inside the
design: the gate is open in every cycle of the Run state, and the lane's clock pulses once for each
cycle in which it is open (``tb/inside.sh``). The probe's RTL failed exactly those two checks.

The lane's own tree is also built of ``sg13g2_buf_16`` and takes half of its 13.47 mW. A smaller
tree there would need a lane run and new views, and the top's clock balance follows the lane's
insertion. The goal is within reach at the top alone, so the lane's layout stays.

Expected result
---------------

The banks chosen are listed in the specification (Clock gating): 111 gates on 4,516 flops at the top's
synthesis (e093a65), of which 2,708 are clk_px flops of the top's own banks, 1,280 the lane port data
registers and 528 the mask FIFO words on clk_msk. The active descriptors (592 flops) stay ungated, since
their hold check from the shadow descriptors had only 0.030 ns at the fast corner, and 85 rasterizer
flops whose synchronous reset overrides the enable cannot be gated. The ceiling of the chosen gates is
2,708 x 7.8 uW = 21.1 mW, plus 9.7 mW for the lane port registers at their duty and 1.7 mW on clk_msk,
32.5 mW in all, so gating alone brings the top to about 94 mW at best; with the upper tree that gated
flops still share and the gates' own clock pins, about 95 to 98 mW. The smaller tree buffers come on top
of that but overlap with gating at the leaves, since gated leaves no longer switch. The expected total
is about 83 to 90 mW. The goal of 100 mW is then met only with both gating and the smaller tree.

The RTL change for lever (b) names this record as its reason. Not measured here: power at the slow
and fast corners, in shift mode, and glitch power, since the activity comes from a simulation
without cell delays.
