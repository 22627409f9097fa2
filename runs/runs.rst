Runs
====

Each row is a flow run that decided something. Slack figures are at the slow corner (1.08 V, 125 C)
with 5% derate and 0.25 ns setup uncertainty, from the flow's own timer with estimated parasitics
unless the stage says otherwise. Hold is before hold repair where the stage has none. Area is standard
cell area without the SRAMs and lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-place-1
     - d9c3037
     - 3_place
     - +1.02
     - 0
     - -0.40
     - 0 (global route estimate)
     - not run
     - 324,819
     - gpc_lane_place.rst
   * - top-place-A
     - 15215e4
     - 3_place
     - -0.087
     - -0.137
     - -0.323
     - 10,229 (global route probe)
     - not run
     - 802,654
     - gpc_top_place.rst
   * - top-place-B
     - 15215e4
     - 3_place
     - -0.009
     - -0.009
     - not read
     - 8,292 (global route probe)
     - not run
     - not read
     - gpc_top_place.rst
   * - top-place-2
     - 46481b6
     - 3_place
     - -0.243
     - -0.283
     - -0.487
     - 9,016 (global route probe)
     - not run
     - 800,397
     - gpc_top_place.rst
   * - top-place-3
     - 780e50f
     - 3_place
     - +0.105
     - 0
     - -0.565
     - 8,955 (global route probe)
     - not run
     - 799,267
     - gpc_top_place.rst
   * - lane-route-4
     - 2a6b443
     - 6_final, whole sign-off run
     - +0.758 (extracted)
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 390,092
     - gpc_lane_route.rst
   * - top-probe-4
     - ac61b75
     - 3_place, global route probes
     - -1.51 (scan paths between asynchronous branches)
     - -1.75
     - not read
     - 31,841 (0.3 on every layer), 13,371 (0.5, 0.3, 0.1, 0.1), 5,378 without the grid
     - not run
     - 799,742
     - gpc_top_route.rst
   * - lane-signoff-6
     - 9146eaf
     - whole sign-off run of lane-route-4
     - +0.758 (extracted)
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 390,092
     - gpc_lane_route.rst
   * - top-route-5
     - 1cf1b91
     - 6_final, whole sign-off run started
     - +0.02 after the tree (flow)
     - 0 after the tree (flow)
     - +0.10 over a 0.10 margin after the tree (flow)
     - 7,230 (global route)
     - 4,718 after four detailed routing iterations
     - 883,769
     - gpc_top_route.rst
   * - top-probe-6
     - working states before 7a002e3
     - 3_place and 4_cts, global route probes
     - not read
     - not read
     - not read
     - 7,248 (Metal4 obstructions over the SRAMs), 21,718 (closed bands), 6,811 (side columns at the ends, band buffers), 9,472 (two pairs at the hub)
     - not run
     - not read
     - gpc_top_floorplan.rst
   * - top-route-7
     - working state before 7a002e3
     - 4_cts, stopped in global routing's repair (DPL-0036)
     - -2.11 after the tree (flow), SRAM read paths
     - -213.85
     - +0.08 after the tree (flow)
     - 6,542 (global route)
     - not run
     - not read
     - gpc_top_floorplan.rst
   * - top-route-8
     - 7a002e3
     - 6_final, whole sign-off run
     - +0.04 after the tree, -0.346 after global routing's repair (flow)
     - 0 after the tree, -163.6 after global routing's repair (flow)
     - +0.10 over a 0.10 margin after the tree (flow)
     - 4,380 (global route), all in the west column's bands
     - 955 after 12 detailed routing iterations, all over the west column's SRAMs
     - 885,759
     - gpc_top_floorplan.rst
   * - top-route-8, second routing
     - 65f0436 with Metal4 obstructions over the SRAMs (not kept)
     - 5_2_route, stopped after eleven iterations
     - not read
     - not read
     - not read
     - 4,380 (the same global route)
     - 1,356 after eleven iterations, against 969
     - 885,759
     - gpc_top_floorplan.rst
   * - top-place-9 / top-route-9
     - 3e00504 (placement, tree), 53b855d (routing)
     - 5_2_route, detailed routing stopped at the landing of its session
     - +0.07 after the tree, +0.032 after global routing's repair (flow)
     - 0 after the tree (flow)
     - +0.10 over a 0.10 margin after the tree and after global routing's repair (flow)
     - 0 (global route)
     - 97 after six iterations; the seventh (guide tiles) stood with one thread busy for 17 minutes, and
       again in a repeat told to end at iteration 6
     - not read
     - gpc_top_floorplan.rst, gpc_top_closure.rst
   * - top-route-10
     - working state before cc7d003: placement and tree of 3e00504, antenna repair at global routing
     - 5_3_fillcell (the ECO's first run), not signed off
     - +0.032 after global routing's repair (flow); -2.018 on extracted parasitics before the ECO, -1.896 after
       it (no setup repair yet)
     - -9.55 before the ECO, -8.13 after it (extracted)
     - -0.022 at global routing after the antenna repair (probe); +0.012 func, +0.058 shift after the ECO
     - 0 (global route); 710 antenna nets repaired to 0
     - 65 after iterations 0 to 5; 120 after a reroute of the nets at them (dropped); 55 after the ECO
     - not read
     - gpc_top_closure.rst
   * - top-route-11
     - cc7d003
     - 6_final, whole sign-off run (SIGNOFF OPEN, 23 checks passed)
     - +0.13 after the tree (flow); -2.162 before the ECO, +0.008 after its repair, -0.321 after its rerouting
       (extracted, flow); sign-off -1.170 func slow (scan_in[16])
     - -20.30 before the ECO, -0.579 after it (flow); sign-off 75 endpoints, -10.49
     - +0.10 over a 0.10 margin after the tree; -0.055 shift before the ECO, +0.038 func and +0.030 shift
       after it (flow); sign-off -0.030 shift fast (msk_data[26])
     - 0 (global route)
     - 120 after iterations 0 to 5, 87 after the ECO; sign-off 85 markers, 42 shorts, drc 16, lvs 19 shorts,
       antenna 356 nets
     - 886,400 (sign-off)
     - gpc_top_closure.rst
   * - top-route-11b
     - cc7d003 with the ECO's antenna repair and a 20% slew and capacitance margin (not kept)
     - 6_final, not signed off
     - -1.781 after the ECO (extracted, flow)
     - -20.47
     - +0.014 (flow)
     - 0 (global route)
     - 447 after the ECO (575 diodes); antenna 164 nets
     - not read
     - gpc_top_closure.rst
   * - top-route-12 (clean `make signoff`)
     - cc7d003, from a clean clone: the lane rebuilt (identical to lane-route-4), the top from synthesis
     - 6_final, whole sign-off runs of both levels (lane SIGNOFF PASS; top SIGNOFF OPEN)
     - -0.58 after the tree (flow); -2.273 before the ECO, -4.266 after it (extracted, flow); sign-off
       -5.320 func slow (u_rasterizer.word_bank[3] to port_data[0])
     - sign-off 90 endpoints, -24.45
     - +0.10 over a 0.10 margin after the tree; sign-off hold met in both modes
     - 0 (global route)
     - 167 after iterations 0 to 5, 24 after the ECO; sign-off 22 markers, 3 shorts, lvs 2 shorts,
       antenna 310 nets, drc 7 markers (M2.b), all at the read-data spot
     - 884,980 (sign-off)
     - gpc_top_closure.rst
   * - top-route-11, second ECO round (probe)
     - cc7d003, the ECO run again on top-route-11's result
     - 5_3_fillcell, not signed off
     - -0.191 (extracted, flow), from -0.321
     - -0.308
     - +0.067 (flow)
     - 0 (global route)
     - 54, from 87; antenna 353 nets
     - not read
     - gpc_top_closure.rst
   * - top-route-12, second ECO round (probe)
     - cc7d003, the ECO run again on top-route-12's result
     - 5_3_fillcell, not signed off
     - -3.912 (extracted, flow), from -4.266; -0.834 at the repair
     - -9.33
     - +0.020 (flow)
     - 0 (global route)
     - 80, from 24
     - not read
     - gpc_top_closure.rst
   * - top-route-12, antenna rounds after the ECO (probe)
     - cc7d003's ECO result, with two rounds of diodes and detailed routing (bands' blockages off)
     - 5_3 (probe), not signed off
     - not read
     - not read
     - not read
     - 0 (global route)
     - 24 -> 18 -> 2 violations; antenna 310 -> 22 -> 1 nets (573 and 33 diodes)
     - not read
     - gpc_top_closure.rst
   * - top-route-13
     - 7f7f13e (lane port registers, scan chain ends, two-cycle merge path, fitted layer capacitance,
       branch-flop leaves), from the floorplan
     - 5_2_route, stopped
     - -1.03 after the tree; -0.846 after repair at global routing (flow, fitted estimate)
     - -12.77 after the tree
     - +0.10 over a 0.10 margin
     - 26 (global route)
     - 524 after iterations 0 to 5 (two spots below the middle pair)
     - not read
     - gpc_top_closure.rst
   * - top-route-14
     - 873403c (rebuffer chains out after the tree), top-route-13's placement
     - 5_3 ECO, stopped in its first antenna round
     - +0.04 after the tree; -0.165 at global routing; -0.209 before the ECO (extracted, flow)
     - -1.937 before the ECO (extracted)
     - +0.048 func, -0.000 shift before the ECO (extracted)
     - 25 (global route)
     - 162 after iterations 0 to 5, 466 after the ECO's rerouting; antenna 360 nets
     - not read
     - gpc_top_closure.rst
   * - top-route-15
     - f6f5bd9 (placement density 0.45, ECO routing to iteration 3, band blockages off after the
       antenna repair), from global placement; fill run again by hand from the ECO's database with the
       blockages off, as the flow now does
     - 6_final, whole sign-off run (SIGNOFF OPEN)
     - +0.06 after the tree; -0.174 at global routing; -0.579 before the ECO, +0.124 after its
       repairs (extracted, flow); sign-off -0.465 func slow (raster read data to port_data); flat
       -0.570
     - sign-off 82 endpoints, -8.79; flat 83 endpoints, -9.257
     - sign-off met in both modes; flat +0.007 (fast)
     - 0 (global route)
     - 56 after iterations 0 to 5, 86 after the ECO, 590 after its antenna rounds; sign-off 219
       markers, 107 shorts, lvs 40 shorts, drc 46 markers; antenna 13 nets
     - 924,018 (sign-off)
     - gpc_top_closure.rst

   * - top-probe-16
     - macros.tcl of 461039d with the side as a setting, top-route-15's synthesis, 5 threads
     - 5_1_grt (both sides)
     - not read
     - not read
     - not read
     - west 914, east 3 (global route); wire 7,514,942 and 6,865,264 um
     - not run
     - not read
     - gpc_top_signoff_closure.rst
   * - lane-route-5
     - ae07420 (a diode at each lane input)
     - 6_final, whole sign-off run (clocks failed on two pins, 164 ps at typical)
     - sign-off +0.82
     - 0
     - +0.030
     - 0
     - 0
     - not read
     - gpc_top_signoff_closure.rst
   * - lane-route-6
     - 3f74171 (clock slew ECO before fill), lane-route-5's routed database
     - 6_final, lane-signoff-7: SIGNOFF PASS, figures recorded
     - sign-off +0.821
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 391,280 (sign-off)
     - gpc_top_signoff_closure.rst
   * - top-route-16
     - 461039d to f823d76 (fifth pair beside the east column, 25% slew and capacitance margins, lane
       input diodes), from synthesis, unattended through detailed routing
     - 5_2_route
     - +0.04 after the tree; -0.407 at global routing; -0.177 before the ECO (extracted, flow)
     - -3.466 before the ECO (extracted)
     - -0.104 func before the ECO (extracted)
     - 6 (global route)
     - 40,023 13,933 13,037 785 97 5 after iterations 0 to 5
     - not read
     - gpc_top_signoff_closure.rst
   * - top-route-16a, -16b
     - ECO of top-route-16 with two full passes (f823d76), and with the SRAM clock trim and one pass
       (a5cd977)
     - 6_final; 16b partial sign-off run, stopped before drc
     - 16a -0.176 after the ECO (extracted, flow); 16b -0.449, sign-off -1.427 (write data into bank 2)
     - 16b sign-off -7.137
     - 16a +0.048, 16b +0.044 (extracted, flow)
     - -
     - 16a 350, 16b 212 after the ECO; 16b sign-off 189 markers, 92 shorts; antenna 29 nets
     - not read
     - gpc_top_signoff_closure.rst
   * - top-route-16c
     - 90bc1f1 (SRAM clock trim stopping short of the mean, second pass of slew and capacitance only),
       ECO of top-route-16; sign-off with dc57c9d's constraints
     - 6_final, whole sign-off run (24 passed; SIGNOFF OPEN once the record row is removed), hand-off
       views
     - +0.081 after the ECO (extracted, flow); sign-off -0.566 func slow (bank 3 read data to
       port_data); flat -0.566
     - sign-off 25 endpoints, -4.101
     - func met; shift -0.041 (s_axi_araddr[8]); flat shift -0.040
     - 6 (global route)
     - 287 after the ECO; sign-off 88 markers, 48 shorts, lvs 24 shorts, drc 12 markers; antenna 47
       nets
     - 941,050 (sign-off)
     - gpc_top_signoff_closure.rst
   * - top-route-16d
     - ECO of 3b6041e on top-route-16's routing: sign-off's extraction, shift-mode port hold budgets,
       antenna round after the repair passes routed to iteration 8 (4 threads)
     - 6_final; sign-off run of parasitics, slack, clocks, electrical, antenna and routing only
     - -0.701 before the ECO, +0.002 after the first pass, -0.352 after the ECO (extracted, flow);
       sign-off -0.352 (fetch hub queue count to bank 4 A_ADDR[6])
     - sign-off 20 endpoints, -1.433
     - func met; shift fast -0.011 (mask FIFO read pointer into its synchronizer)
     - -
     - 57 after the ECO (stuck from iteration 4 to 8); sign-off routing passed; antenna 19 nets;
       23 slew pins (A_DIN at 1.77 ns), 1 capacitance pin
     - not read
     - gpc_top_signoff_closure.rst
   * - top-route-17
     - unattended from synthesis to GDS, started at 3b6041e (flow transition limit 1.0 ns, branch
       flops onto leaf nets, shared flow code); ECO of 576e030 (sign-off's extraction, repair passes
       until converged, two antenna rounds); lane views of 9add7f2 from the resize on
     - 6_final, whole sign-off run with --record, project checks, hand-off views of both levels
     - GR -0.132; before the ECO -0.168, after it -0.569 (extracted, flow); sign-off and flat -0.569
       (bank 3 A_DOUT[29] into its capture flop)
     - sign-off 37 endpoints, -4.758
     - sign-off func and shift fast -0.096 (A_DIN[10] of bank 3); flat -0.096
     - 5 (global route)
     - 47 after routing, 147 after the ECO; sign-off routing and lvs 1 short; antenna 3 nets;
       11 slew pins, 1 capacitance pin
     - read from sign-off
     - gpc_top_eco_closure.rst
   * - top-route-17b
     - ECO of 3c5588f on top-route-17's routing (12 threads): passes alternating with antenna rounds
       until converged (six), SRAM clock trim in every pass; then one electrical round of 69bb2e6 in a
       session of its own
     - passes: 6_final, whole sign-off run with --record; electrical round: ECO report only
     - passes: +0.018 after the ECO (extracted, flow); sign-off +0.018 (output merge transit_word)
     - 0
     - sign-off +0.033 at fast, both modes
     - 5 (global route, top-route-17)
     - passes: 204 after the ECO (the same from iteration 0 to 8); sign-off routing 2 shorts, lvs 1,
       drc clean, antenna 0, 3 slew and 2 capacitance pins; electrical round: routing 1 violation,
       3 pins over
     - 963,240 (sign-off)
     - gpc_top_eco_closure.rst
   * - top-route-17c
     - top-route-17b's passes, then the electrical step in rounds and the shorts' first routing of
       1914af6, in a session of its own
     - 6_final; sign-off run to lvs (stopped during drc)
     - +0.019 (extracted, flow); sign-off slack passed
     - 0
     - +0.029 (extracted, flow)
     - 5 (global route, top-route-17)
     - 1 after the ECO (a Metal5 short of net28908, which sign-off's checker did not find); sign-off
       antenna, electrical, routing and lvs passed
     - not read
     - gpc_top_eco_closure.rst
   * - top-route-17d
     - top-route-17c's ECO result, then the shorts' routing with keep-outs of ec675e0, in a session of
       its own
     - 6_final, whole sign-off run with --record, project checks, hand-off views of both levels
     - sign-off and flat +0.019 (output merge transit_word[18])
     - 0
     - sign-off +0.029 at fast, both modes (bank 0's A_DIN[18]); flat shift fast +0.006
     - 5 (global route, top-route-17)
     - 0 after the ECO; sign-off routing, lvs, drc, antenna and electrical passed
     - read from sign-off
     - gpc_top_eco_closure.rst
   * - top-route-17e
     - ECO stage of ffe2b61 (SRAM and lane clocks balanced to the top's mean in both directions) on
       top-route-17d's ECO result, both sessions from the stage unattended (8 threads), then finish
       and GDS
     - 6_final, whole sign-off run with --record at 5fb2cad, project checks, sign-off run with
       --release
     - sign-off and flat +0.019 (output merge transit_word[18])
     - 0
     - sign-off +0.054 at fast (shift, imu_pitch[10]), +0.059 (func); flat +0.059 func, +0.042 shift
     - 5 (global route, top-route-17)
     - 0 after the ECO; sign-off routing, lvs, drc, antenna and electrical passed
     - 963,660 (sign-off)
     - gpc_top_eco_closure.rst
   * - top-route-18
     - unattended from synthesis to detailed routing in a clean clone of b98a490 (12 threads,
       lane-route-6's views); ECO stage of 5fb2cad, stopped in its first antenna round's routing
       (DRT-0206); ECO stage of 018dc25 (diodes on clock nets), both sessions unattended, then
       finish and GDS
     - 6_final, whole sign-off run (no record) at 018dc25, project checks
     - GR -0.715 (repair's final figure; top-route-17: -0.132); after the ECO -0.272 (extracted,
       flow; clk_cfg ``_75392_`` into output merge transit_word[18]); sign-off and flat -0.272, 14
       endpoints
     - after the ECO -1.315 (flow)
     - after the ECO +0.079 func, +0.055 shift (flow); sign-off met; flat +0.060 func, +0.051
       shift at fast
     - 2 (global route)
     - 3 after routing; 10 after the ECO (6 shorts after the keep-out routing);
       sign-off routing 4 Metal5 short markers (3 shorts), lvs 3 shorts, drc clean; flat skew 0.792
     - 966,520 (sign-off)
     - gpc_top_eco_closure.rst, repeatability.rst
   * - top-route-18b
     - ECO stage of 3d21e86 on top-route-18's routing in a clean clone (12 threads): stopped in the
       first pass's repair_design (EST-0104); ECO stage of f73258a (placement estimates under the
       extraction, no pin swaps), stopped by hand in the third pass
     - 5_3 pass 2
     - after pass 1 -1.530, after pass 2 -4.371 (extracted, flow; 109 buffers in chains on the
       clk_cfg paths into the output merge)
     - -32.8, -70.8
     - -0.044, +0.056 (flow)
     - 2 (top-route-18)
     - 182 after pass 2's routing
     - 
     - gpc_top_eco_closure.rst
   * - top-route-18c
     - ECO stage of f836ce7 (extraction alone, clock domains to the mean, tree window) on
       top-route-18's routing in a clean clone (12 threads), stopped by hand in the fourth pass
     - 5_3 pass 3
     - after pass 1 -2.313 (a new ``buf_1`` on 0.40 pF to an SRAM address), after pass 2 -0.272,
       after pass 3 -0.341 (``_75392_`` into transit_word[18])
     - -12.2, -0.77, -1.08
     - +0.066, +0.065, +0.067 (flow)
     - 2 (top-route-18)
     - 115 and 120 after the passes' routing
     - 
     - gpc_top_eco_closure.rst
   * - top-route-18d
     - ECO stage of c45db11 (clk_cfg 0.25 ns before the mean) on top-route-18's routing in a clean
       clone, both sessions unattended (12 threads), then finish and GDS
     - 6_final, whole sign-off run with --record and project checks (from the repository at
       3b484d2 and 404810e, which differ from c45db11 in the ECO script only), sign-off run with
       --release at 3c32db5
     - after the ECO +0.018 (extracted, flow); flat +0.020 (func slow)
     - 0
     - after the ECO +0.030 func, +0.041 shift (flow); flat +0.030 func, +0.041 shift at fast
     - 2 (global route, top-route-18)
     - 63 to 97 after the passes' routing, 0 after the electrical session's; flat skew 0.669
     - see the record
     - gpc_top_eco_closure.rst
   * - top-route-18e
     - ECO stage of 3b484d2 (placement estimates under the extraction, setup repair without
       buffers) on the same routing (12 threads), stopped by hand in the third pass
     - 5_3 pass 2
     - after pass 1 -0.345, after pass 2 -0.058 (extracted, flow)
     - -5.75, -0.13
     - 
     - 2 (top-route-18)
     - 
     - 
     - gpc_top_eco_closure.rst
   * - top-route-18-dr
     - the committed route stage with DETAILED_ROUTE_END_ITERATION = 64 on top-route-18's global
       routing (12 threads, low priority), a probe of the route stage's iteration cap
     - 5_2_route
     - 
     - 
     - 
     - 2 (top-route-18)
     - 0 after the eleventh iteration (3 after the fifth, where the route stage stops)
     - 
     - gpc_top_eco_closure.rst
   * - top-route-19
     - clean ``make -j2 signoff`` of f836ce7 in a fresh clone, with other runs on the machine;
       stopped by hand in the top's ECO stage, whose result top-route-18c had shown
     - lane 6_final and views identical to lane-route-6's (25 min); lane sign-off SIGNOFF PASS
       (28 passed) beside the top's flow; ``INSIDE PASS``; top 5_2_route identical to
       top-route-18's (1 h 28 min from the start)
     - 
     - 
     - 
     - 
     - 
     - 
     - repeatability.rst
   * - top-route-18f
     - ECO stage of 72e48c7 at 3 threads (a probe beside top-route-20) on top-route-18-dr's routing,
       which detailed routing had taken to 0 violations without the iteration cap; then finish and
       GDS
     - 6_final; sign-off's layout checks (``--only``, 4 jobs): setup +0.030 (func slow), hold
       +0.030 (func fast) and +0.040 (shift fast); drc and lvs undecided (SIGNOFF FAIL: one drc
       deck killed for want of memory, lvs without the lane's sign-off record in that build)
     - after passes 1 to 6 -3.042, +0.018, +0.062, -0.300, -0.002, +0.025; after the ECO +0.026
       (extracted, flow)
     - 0
     - after the ECO +0.030 func, +0.040 shift (flow)
     - 2 (global route, top-route-18)
     - 0 after routing; 117 after the passes' routing, 0 after the electrical session's
     - 
     - gpc_top_eco_closure.rst
   * - top-route-20
     - clean ``make -j2 signoff`` of 72e48c7 (release 1.0) in a fresh clone, run to its end
       (3 h 45 min)
     - lane and top 6_final; SIGNOFF PASS at both levels, ``INSIDE PASS``, PROJECT CHECKS PASS;
       sign-off runs with --release at both levels on its build: SIGNOFF PASS (lane 29 passed, top 31 passed)
     - flat +0.020 (func slow); the same layout as top-route-18d file for file
     - 0
     - flat +0.030 func, +0.041 shift at fast
     - 2 (global route)
     - 3 after routing, 0 after the ECO
     - 967,019
     - repeatability.rst
   * - top-route-21
     - clean ``make -j2 signoff`` of 7b4884e (release 1.1: the route stage without its iteration
       cap) in a fresh clone, run to its end (4 h 20 min)
     - lane and top 6_final; SIGNOFF PASS at both levels (lane 28, top 30 passed), ``INSIDE PASS``,
       PROJECT CHECKS PASS; sign-off setup +0.030 (func slow), hold +0.030 (func fast), +0.040
       (shift fast); top-route-18-dr's routing and top-route-18f's layout file for file
     - flat +0.062 (func slow); ECO passes -3.042, +0.018, +0.062, -0.300, -0.002, +0.025
     - 0
     - flat +0.030 func, +0.040 shift at fast
     - 2 (global route)
     - 0 after routing (eleven iterations), 0 after the ECO
     - 966,994
     - repeatability.rst
   * - top-route-21p
     - ECO stage of 7b4884e at 3 threads and low priority beside top-route-21, on top-route-18-dr's
       routing, with ECO_ROUTE_END_ITERATION and ECO_FINAL_ROUTE_END_ITERATION at 64 (a probe of
       the ECO's routing caps); then finish and GDS
     - 6_final; no sign-off run
     - passes -2.966, +0.020, +0.062, +0.062, +0.062, +0.062; after the ECO +0.062 (extracted, flow)
     - 0
     - after the ECO +0.030 func, +0.032 shift (flow)
     - 2 (global route, top-route-18)
     - each of the ECO's twelve routings 0, in 2 to 9 iterations
     - 
     - gpc_top_eco_closure.rst
   * - top-signoff-21
     - ``signoff run --record`` of gpc_top on top-route-21's build, from a clone of 7b4884e; it
       wrote runs/signoff.csv
     - ``SIGNOFF PASS gpc_top: 30 passed`` (record not applicable, since it wrote the record)
     - sign-off +0.030 (func slow)
     - 0
     - +0.030 func, +0.040 shift at fast
     - 
     - 0
     - 966,994
     - runs/signoff.csv
   * - top-signoff-21r
     - ``signoff run --release`` of gpc_top on top-route-21's build, from a clone of c844a28 (the
       record of top-signoff-21), at 6 jobs beside top-route-22's lane flow (24 min)
     - ``SIGNOFF PASS gpc_top: 31 passed`` (record 19 of 19 items passed)
     - sign-off +0.030 (func slow)
     - 0
     - +0.030 at fast
     - 
     - 0
     - 966,994
     - repeatability.rst
   * - top-route-22
     - clean ``make -j2 signoff`` of ee8a656 (release 1.2: the ECO without its routing caps) in a
       fresh clone, run to its end (4 h 22 min)
     - lane and top 6_final; SIGNOFF PASS at both levels (lane 28, top 30 passed), ``INSIDE PASS``,
       PROJECT CHECKS PASS; sign-off setup +0.062 (func slow), hold +0.030 (func fast), +0.032
       (shift fast); top-route-18-dr's routing and top-route-21p's layout file for file
     - flat +0.062 (func slow); ECO passes as in top-route-21p
     - 0
     - flat +0.030 func, +0.032 shift at fast
     - 2 (global route)
     - 0 after routing (eleven iterations), each of the ECO's twelve routings 0 (2 to 9 iterations)
     - 966,966
     - repeatability.rst
   * - top-signoff-22
     - ``signoff run --record`` of gpc_top on top-route-22's build, from a clone of ee8a656, at 7
       jobs beside top-signoff-22r; it wrote runs/signoff.csv
     - ``SIGNOFF PASS gpc_top: 30 passed`` (record not applicable, since it wrote the record)
     - sign-off +0.062 (func slow)
     - 0
     - +0.030 func, +0.032 shift at fast
     - 
     - 0
     - 966,966
     - runs/signoff.csv
   * - top-signoff-22r
     - ``signoff run --release`` of gpc_top on top-route-22's build, from a clone of f904c03, against
       release 1.1's record (top-signoff-21), at 7 jobs beside top-signoff-22 (27 min)
     - ``SIGNOFF PASS gpc_top: 31 passed`` (record 19 of 19 items passed against release 1.1's figures)
     - sign-off +0.062 (func slow)
     - 0
     - +0.030 func, +0.032 shift at fast
     - 
     - 0
     - 966,966
     - repeatability.rst
   * - top-signoff-22s
     - ``signoff run --release`` of gpc_top on top-route-22's build, from a clone of 83052a2, against
       release 1.2's own record (acb4c8e), at 14 jobs (14 min)
     - ``SIGNOFF PASS gpc_top: 31 passed``
     - sign-off +0.062 (func slow)
     - 0
     - +0.030 func, +0.032 shift at fast
     - 
     - 0
     - 966,966
     - repeatability.rst
   * - top-probe-23g
     - f73a76b for the tree (synthesis at 94b6444, floorplan and placement at 8e2444c, whose stages
       later commits leave as they were), on the release 1.2 rebuild's lane views, at 4 threads: 38 bank
       clock gates on 2,280 flops
     - 4_cts; the tree stage ran eight times on one placement until the bank gates were balanced
     - +0.01 after the tree (flow), -0.38 before its repair
     - 0
     - +0.09 over a 0.10 margin after the tree (flow), 1,747 hold buffers
     - not run
     - not run
     - 929,539 (4_cts)
     - gpc_top_gating.rst
   * - top-tree-23a
     - 705298e with CLOCK_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 (stages and leaves
       buf_8), the tree stage alone on the clean rebuild's 3_place of 3d81f59
     - 4_cts; power estimate 111.97 mW (clock tree 25.10)
     - +0.07
     - 0
     - +0.10
     - not run
     - not run
     - 908,457
     - gpc_top_tree_buffers.rst
   * - top-tree-23b
     - as top-tree-23a, with CLOCK_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 and
       CLOCK_TREE_LEAF_BUFFER = sg13g2_buf_4
     - 4_cts; power estimate 106.51 mW (clock tree 19.92); clk_px sinks 0.10 ns later on the mean
     - +0.05
     - 0
     - +0.10
     - not run
     - not run
     - 896,562
     - gpc_top_tree_buffers.rst
   * - top-tree-23c
     - as top-tree-23a, with CLOCK_TREE_BUFFERS = sg13g2_buf_4
     - 4_cts; power estimate 104.96 mW (clock tree 18.37); latest top flop at 4.878 ns
     - +0.07
     - 0
     - +0.10
     - not run
     - not run
     - 895,031
     - gpc_top_tree_buffers.rst
   * - lane-tree-23a
     - 705298e's lane flow with CTS_ARGS given on make's command line (buf_list sg13g2_buf_4
       sg13g2_buf_8, leaves buf_4), the tree stage alone on the clean rebuild's lane 3_place
     - 4_cts; flop insertion 1.965 ns mean, skew 0.137 ns at slow
     - +0.27
     - 0
     - +0.09
     - not run
     - not run
     - 368,813
     - gpc_top_tree_buffers.rst
   * - top-route-23
     - clean ``make -j2 signoff`` of 3d81f59 (release 1.2's flow) in a fresh clone, to rebuild
       release 1.2's databases for the power and rail records
     - lane SIGNOFF PASS (28 passed); top 6_final and a sign-off run in which drc, lvs and rtl had
       passed when the session ended; the rest of that run was not read; 3_place.odb ``e4ddc0ed59a7``,
       top-route-22's file
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - gpc_top_power.rst, gpc_top_rails.rst
   * - top-rails-0
     - ``scripts/rail_feed.py`` and ``scripts/rail_ir.tcl`` (flow IR analysis, slow corner, no activity
       file) on top-route-23's 3_place.odb
     - RAIL FEED FAIL: eight 831.6 um rail runs without a via stack, 5.22 um beyond the raster SRAMs'
       north edges; VSS 54.3 mV (4.52%), VDD 21.6 mV (1.80%)
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_top_rails.rst
   * - top-probe-rails-h
     - the grid generator alone on top-route-23's 2_3_floorplan_tapcell.odb with the SRAM grid's halo
       at 4.9, 4.5 and 4.0 um
     - 2_4_floorplan_pdn; 17 rail runs longer than the pitch at 4.9 um, none at 4.5 and 4.0 um
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_top_rails.rst
   * - top-rails-1
     - f4a00cc: a step after the grid generator (rail_feeds.tcl, out of the build since ca78f55) copies its via
       stacks onto the unfed rails; floorplan and placement from top-route-23's synthesis and lane
       views at 4 threads
     - 3_place; 80 stacks, RAIL FEED PASS; VSS 0.48%, VDD 0.78% in the flow's IR analysis
     - not read
     - not read
     - 
     - 
     - 
     - 
     - gpc_top_rails.rst
   * - top-probe-23h
     - e093a65's 111 bank clock gates, d0b01ed's tree of sg13g2_buf_8 stages and sg13g2_buf_4
       leaves, the rail feed step and the lane port load enables, on top-route-23's lane views
     - 5_1_grt; detailed routing started and stopped by the session's end. clk_px probe skew
       1.202 ns, insertion 4.394 ns after the tree. The SRAM clock delay cells of the tree's hook,
       legalized far from their pins, and buf_4 leaves in the SRAM bands gave clock nets of 2.3 to
       2.9 ns at global route
     - +0.06 after the tree; -1.091 at global route (half 1 bank 0 read_data[31])
     - not read
     - +0.06 after the tree; -0.490 at global route before repair (half 0 bank 0 read_data[35])
     - 17 (Metal3 3, Metal5 14)
     - not run
     - not read
     - gpc_top_power_estimate.rst (78.49 mW after the tree)
   * - top-route-24
     - clean ``make -j2 signoff`` of ca78f55 (release 1.2's flow with the lane port load enables and
       the SRAM grid's 4 um halo) in a fresh clone
     - 6_final at both levels; lane SIGNOFF PASS (28 passed), ``INSIDE PASS``; top RAIL
       FEED PASS on 2_floorplan and 3_place; stopped with the session during the ECO's first routing;
       the ECO stage started again on the next day from the run's 5_2_route.odb routed passes 1 to 3
       (setup -0.080, -0.220 and -1.745 after them) and was stopped in the fourth; taken up at pass 4
       from the pass-3 checkpoint by 7411b30's pass resume mode, it ran passes 4 to 6 and three
       electrical rounds to setup +0.056, hold +0.047 (extracted, flow), then ``make finish``; final
       report IR VDD 1.49%, VSS 0.78%
     - +0.049 after the tree; -0.424 at global route after repair; -0.236 before the ECO; +0.056 after
       it (extracted, flow); sign-off +0.014, flat +0.009
     - -275.6 at global route; 0 at sign-off
     - +0.100 over its margin at global route; -0.029 func, -0.447 shift before the ECO; +0.047 after
       it; sign-off and flat +0.047 at fast in both modes
     - 1 (Metal5)
     - 0 after routing (eight iterations) and after each of the ECO's routings; sign-off drc 0
     - 987,839
     - gpc_top_route24.rst
   * - top-probe-24r
     - d80e7c3: ``flow/top/eco_resume.tcl`` with ECO_RESUME_FROM_PASS = 2 on a stand-in checkpoint
       (top-route-24's 5_2_route.odb and its extraction copied as pass 1's), at 4 threads
     - the ECO's second pass in a new session: port budgets set again, 237 cells repaired, 534 nets
       routed to 12,126 violations after the first iteration, as in top-route-24's ECO stage;
       stopped there
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_top_route24.rst
   * - top-probe-24p
     - 7411b30: top-route-24's checkpoint after the ECO's third pass (5_3_eco_pass3.odb and its
       extraction) read in a session of its own, functional mode, slow corner
     - the -1.745 ns setup miss is one net: u_rasterizer.port_data[40] into A_DIN[40] of both halves'
       bank 2 through wire38227, an sg13g2_buf_1 driving 0.528 pF with 3.34 ns of slew at its output
       and 4.80 ns at the SRAM pins
     - -1.745 (extracted, flow)
     - -3.278
     - +0.046
     - 
     - 
     - 
     - gpc_top_route24.rst
   * - lane-signoff-24
     - ``signoff run`` of gpc_lane on top-route-24's build, from a checkout of 7411b30 with the locked
       limits compared
     - ``SIGNOFF PASS gpc_lane: 29 passed``; IR 0.059%, 13.48 mW
     - sign-off +0.821 (func slow)
     - 0
     - +0.030 at fast
     - 
     - 0
     - 391,275
     - gpc_top_route24.rst
   * - top-signoff-24
     - ``signoff run`` of gpc_top on top-route-24's build, from a checkout of 7411b30, at 10 jobs
       (6,519 s)
     - ``SIGNOFF FAIL gpc_top (not signed off): 30 passed; failed: record``: every other check passed;
       record failed on release 1.2's figures (cells at synthesis, cell area, excepted endpoints)
     - sign-off +0.014 (func slow)
     - 0
     - +0.047 at fast in both modes
     - 
     - 0
     - 987,839
     - gpc_top_route24.rst
   * - top-signoff-24r
     - ``signoff run --record`` of gpc_top on top-route-24's build, from a checkout of 7411b30, at 12
       jobs; it wrote runs/signoff.csv
     - reached record, its last check, which wrote runs/signoff.csv (it writes only after every other
       check has ended); its report and verdict line were lost with the build folder when the machine
       was replaced, before they were read, so it is not counted as a sign-off
     - sign-off +0.014 (func slow)
     - 0
     - +0.047 at fast in both modes
     - 
     - 0
     - 987,839
     - runs/signoff.csv
   * - top-probe-24i
     - 7411b30: top-route-24's 6_final.odb with its 6_final.spef in the flow's environment; the
       flow's analysis written out as a voltage file and read against the layout
     - the worst VDD node of both the flow's analysis and sign-off's is one Metal1 rail segment at
       y = 1413.72 um between the stacks at x = 665.3 and 740.9 um, under four clock tree
       sg13g2_buf_16; the rail is continuous and fed at every strap
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_top_route24.rst
   * - top-probe-24j
     - the flow's IR analysis of top-route-24's final layout with its source types (default, FULL,
       STRAPS), with its resistor currents, with sign-off's per-instance powers, and
       ``scripts/ir_model_probe.tcl`` (committed with the record) with the database's and the
       technology LEF's resistances
     - the sources change nothing; both models have the same 354,694 resistors; the database holds
       set_layer_rc's estimate resistances (Metal1 1.367 ohm a square against the LEF's 0.135, cuts
       2 ohm against 20): with them VDD 1.49%, VSS 0.78%, as the final report; with the LEF's VDD
       0.38%, VSS 0.32% at sign-off's worst nodes
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_top_route24.rst
   * - lane-signoff-24s
     - ``signoff run --release`` of gpc_lane on top-route-24's build, from a checkout of 7411b30, at 3
       jobs
     - not read: its report and verdict were lost with the build folder
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-route-25
     - clean ``make -j2 signoff`` of 909071b (the flow of top-route-24, with the ECO's pass resume
       mode, which the flow's ECO stage does not take) in a fresh clone with an empty build folder, to
       build top-route-24's layout again for sign-off, on the replaced machine
     - 5_2_route, then stopped in the ECO's first pass at the session's end; lane 6_final.odb and views
       file for file as top-route-22's (lane SIGNOFF PASS, 28 passed), ``INSIDE PASS``, RAIL FEED PASS
       on 3_place; top figures equal to top-route-24's at every stage read, though 3_place.odb's
       checksum differs; detailed routing 39,376 violations after its first iteration, 48 after the
       fifth and sixth (22.7 and 25.9 min on one thread), 0 after the seventh, 1 h 38 min
     - -0.424 at global route after repair; -0.236 before the ECO (extracted, flow)
     - -275.6 at global route
     - 536 hold buffers at global route; -0.029 func, -0.447 shift before the ECO
     - 1 (Metal5)
     - 0 after routing
     - 
     - gpc_top_route24.rst
   * - antenna-check-1
     - 6442e3c: ``scripts/strict_antenna.py`` on the three antenna cases of
       ``scripts/make_bad_cases.py``, and with ``--kit`` (the kit's deck as it is)
     - a gate with a 180 um2 Metal2 wire: bare, both fail (ratio 451.6 from Metal2); with a diode that
       only Metal3 joins, this check fails and the kit's deck passes; with the diode joined on Metal2,
       both pass; fails on a missing GDS and on a deck that one edit no longer fits
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_antenna_gds.rst
   * - lane-base-26
     - ``make lane-views`` of 66b65dd in a fresh clone, and ``scripts/strict_antenna.py`` on its GDS
     - ``STRICT ANTENNA FAIL``: two gates at 201.6 from Metal2 inside the attenuation SRAM, beside its
       pin A_DIN[11]
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_antenna_gds.rst
   * - top-route-26
     - clean ``make -j2 signoff`` of 67e78d2 (antenna diodes beside every SRAM and lane input and every
       lane-driven gate, all placed by the legalizer) in a fresh clone with an empty build folder
     - lane to GDS: SIGNOFF PASS (28 passed), ``INSIDE PASS``; the lane's GDS passes
       ``scripts/strict_antenna.py`` (lane-antenna-26, 0 gates over the limit, 9 min at 3 threads);
       top stopped at global route: the SRAM diodes lay outside the closed bands (median 87 um from
       their pins), and the antenna repair's diodes found no site (DPL-0036)
     - lane +0.831 (sign-off); top +0.05 after the tree, -1.405 at global route after repair
     - top -156.7 at global route
     - lane +0.027 (sign-off, fast); top hold repair stopped at -0.177 with 23 buffers
     - top 5 before repair
     - lane 0
     - lane 392,941
     - gpc_antenna_gds.rst
   * - top-route-26b
     - ``make top-final`` of 6f6c627 (the top's SRAM diodes set in their bands at the floorplan) in
       top-route-26's clone, from the macro placement on, with top-route-26's lane
     - detailed routing, 0 violations after ten iterations (1 h 33 min), then stopped at the ECO's
       start; its routed layout before the ECO fails ``scripts/strict_antenna.py`` (top-antenna-26, 371 gate shapes over the limit, the worst at 897.4 from Metal3 at (440.4, 1412.7) um, on the routing before the ECO's antenna rounds); the SRAM diodes in the bands, 14 um from their pins at
       the median; check_antennas 0 nets after the repair at global route
     - +0.05 after the tree; +0.007 at global route after repair
     - 
     - met at global route with 661 buffers
     - 11 (Metal3 2, Metal5 9)
     - 
     - 
     - gpc_antenna_gds.rst
   * - antenna-check-2
     - ``scripts/antenna_gates.tcl`` on top-antenna-26's gate list (from its report) and top-route-26b's
       5_2_route.odb, beside check_antennas on the same database
     - 371 gates on 159 inputs of 158 top standard cells (152 nets), none inside or at a macro; 2 nets
       from input ports; check_antennas 151 nets, 158 pins, and every input but place31223/A (200.0,
       199.46 in check_antennas) among them; the script stopped with an error on a gate in no
       instance, on an unreadable line and on a missing file
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_antenna_gds.rst
   * - top-route-26c
     - the ORFS ``finish`` target of the top in top-route-26b's clone at 2723999 (6f6c627's flow),
       from top-route-26b's 5_2_route.odb, 12 threads
     - the ECO's second pass, when the session ended; pass 1 routed to 0 in twenty-one iterations
       (1 h 59 min), antenna round 1 (304 diodes) to 0 in nineteen (1 h 50 min), check_antennas
       188 nets before the round and 23 after it; checkpoint 5_3_eco_pass1.odb
     - -0.333 before the ECO, -1.432 after pass 1 (extracted)
     - 
     - -0.194 before the ECO, +0.046 after pass 1 (extracted)
     - 
     - 0 after each routing
     - 
     - gpc_antenna_gds.rst
   * - top-antenna-26p1
     - ``scripts/routed_gds.sh`` and ``scripts/strict_antenna.py`` (10 threads, 25 min) on
       top-route-26c's checkpoint after pass 1, ``scripts/antenna_gates.tcl`` and check_antennas on
       the same database
     - ``STRICT ANTENNA FAIL``, 58 gates on 25 inputs of 24 top standard cells (24 nets), worst
       636.7 from Metal3 (_41499_/B); none inside or at a macro; check_antennas 23 nets, 24 pins,
       all but place31223/A (200.0, 199.46 in check_antennas)
     - 
     - 
     - 
     - 
     - 
     - 
     - gpc_antenna_gds.rst
