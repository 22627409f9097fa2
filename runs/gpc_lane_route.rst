Lane routing and sign-off (lane-route-1 to lane-route-4)
========================================================

The lane was taken from its placement to GDS by the flow in flow/lane, at four threads, and each
database was judged by a whole sign-off run. Every run rebuilt the layout from the scripts as they
stood then, and lane-route-4 is the result. Its sign-off passes every check but the record, which
has no row for the lane yet.

Scan
----

Every one of the 3,324 flops is a scan flop, in four chains of 831 that are stitched by location
after global placement. The flops are cut into four upright strips of equal count, and each strip is
walked up one column and down the next, so that a chain starts and ends on the south edge beside the
scan pins. The reset synchronizer's second stage follows its first stage directly, so no chain ends
on the first stage. The stitching script checks that every flop is clocked from clk_px through
clock gates only. No chain therefore crosses a branch that the tree leaves unbalanced, and no lockup
latch was added. Hold on the chain links is repaired by the flow, which leaves scan_en free.

``scripts/scan_shift.py lane`` traces each chain in the netlist and shifts 1,087 random bits through
all four at 25 MHz in Verilator. Every chain returned its bits after 831 cycles, on the routed
netlist and in CI on the placed one. On a copy with the scan inputs of two flops in different
chains swapped, the trace found chains 0 and 2 starting at the wrong scan_in and 172 of 346 bits of
chain 0 came out wrong. On a copy with one clock gate's SCE tied low, chains 0 to 2 failed.

Clock tree
----------

The stock tree, with buffers 100 um apart, reached 2.00 ns at the slow corner and spread its sinks
over 0.36 ns, because it balances the 33 gated branches against the free one only coarsely. It also
gave the roots of six small gated trees 16 loads, against the kit's fanout limit of 8. Buffers
200 um apart took 0.24 ns off the insertion. After the tree, the hook splits each root over the
limit between two buffers of its size, and then delays the early leaves with single buffers in
front of their leaf buffers, in up to six rounds, towards the latest leaf. That added 715 cells and
took the spread to 0.19 ns on placement estimates. After routing it is 0.29 ns at the slow corner
and 0.10 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Slow corner, from the clk_px pin
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - Stock tree, 100 um, placement estimate
     - 1.644
     - 1.823
     - 2.001
     - 0.357
   * - Final tree, placement estimate
     - 1.731
     - 1.784
     - 1.916
     - 0.186
   * - Final tree, routed and extracted
     - 1.508
     - 1.618
     - 1.798
     - 0.289

Sign-off runs
-------------

lane-route-1 failed hold by 0.118 ns at the fast corner, at the data inputs of the attenuation SRAM
(14 endpoints). The SRAM's hold time is 0.35 ns there, and its clock arrives through a branch of its
own, so the derate between the two branches counts in full. The routed layout left 0.17 ns less
slack there than the estimates that the repair had worked on. The flow's own SDC now puts a hold
uncertainty of 0.30 ns on the SRAMs' clock pins. The same run failed removal by 5 ps in shift mode,
from rst_n to the reset synchronizer, since the flow read the functional false path on rst_n and
never repaired it. The flow's SDC removes that exception. The run also listed out_tag[5] as a
constant output, which the tag's block field never sets.

lane-route-2 failed hold by 18 ps at the fast corner, from mask_data[43] into its capture flop
(7 endpoints), because sign-off times that corner with 12% less capacitance than the flow. A hold
margin of 0.10 ns in place of 0.05 now gives 1,126 hold buffers, 980 after the tree and 146 after
global routing. lane-route-3 then
failed slew by 5 ps at the slow corner, 0.6005 ns against 0.5952 ns at B_ADDR[1] of the line cache,
driven by a hold delay cell 336 um away. A second repair_design after global routing, with 20%
margin on slew and capacitance, now repairs the nets that hold repair lengthened (16 in
lane-route-4).

A first try placed filler cells ahead of detailed routing. The router's own antenna repair then had
no room for its three diodes and stopped with DPL-0036, so the fill now follows routing. DRC found
nothing in the filled GDS.

Report lines from lane-route-4::

    Metal2           88259         35717           40.47%             0 /  0 /  0
    Metal3          154118         55056           35.72%             0 /  0 /  0
    [INFO FLW-0009] Clock clk_px slack 0.364
    [INFO GRT-0015] Inserted 62 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    clock report: all    3327 sinks, insertion min 1.508 mean 1.618 max 1.798 ns, skew 0.289 ns, latest late edge 1.888 ns
    PASS  slack        42 of 42 items passed, 1076 s
    SIGNOFF FAIL gpc_lane (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-1
     - lane-route-4
   * - Setup slack, slow corner
     - +0.868 ns
     - +0.758 ns
   * - Hold slack, slow corner
     - -0.084 ns
     - +0.137 ns
   * - Hold slack, fast corner
     - -0.118 ns
     - +0.025 ns
   * - Removal, shift mode, fast corner
     - -0.005 ns
     - met
   * - Clock skew
     - 0.273 ns
     - 0.293 ns
   * - Mean clock arrival, slow corner
     - 1.746 ns
     - 1.812 ns
   * - Cell area
     - 375,851 um2
     - 390,092 um2
   * - Utilization
     - 50.9%
     - 52.1%
   * - Wire length
     - 878,083 um
     - 898,788 um
   * - DRC markers
     - 0
     - 0
   * - Checks failed
     - structure, slack, record
     - record

Sign-off's arrival includes the SDC's driving cell and comes from its own extraction, and its skew
is taken over every register and SRAM clock pin.

Open and unchecked
------------------

* The leaves are balanced on placement estimates, and routing widened the spread from 0.19 to
  0.29 ns at the slow corner.
* The timing views take the nominal extraction scaled by 1.11 and 0.89 for the slow and fast
  corners, while sign-off scales capacitance by 1.12 and 0.88. Nothing compares the views with the
  layout.
* The antenna values in the lane's LEF count the port buffers' gates and the output drivers'
  diffusion, not the diodes inside the lane.
* The scan shift simulation checks shifting only, with the SRAMs as empty modules.
* Metal density was not checked.

Recorded and whole runs (lane-signoff-6)
----------------------------------------

``signoff run --record`` on the same layout wrote the lane's 16 main figures to runs/signoff.csv
(commit d05a48e). A whole run of the lane at commit 9146eaf, with the lane's flow and RTL unchanged
since lane-route-4, then ended in::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gpc_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

It took 40 minutes on four threads beside the top's routing; mutants (40 minutes), gate-level
simulation (25 minutes) and drc (24 minutes) took longest.
