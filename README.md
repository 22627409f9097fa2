# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Routed top, top-route-5](runs/gpc_top_routed.png)

The design is **not signed off**. The lane is: its whole sign-off run ends in SIGNOFF PASS. The top
is placed, has its scan chains and its own clock trunk, and is routed for the first time with
violations left; signoff/pending lists every check of the top that does not pass (see Status).

## Targets and results

Figures name the run (runs/runs.rst) and the commit that made them. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty. Sign-off figures come from `signoff
run`; the others come from the flow's own timer with estimated parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band time at one mirror per clock (`bench_band_cycles`) | at most 331,776 cycles | 331,776 | testbench workload, 01a2792 |
| Testbench, bit-exact against the reference model | every run passes | 5 of 5 runs pass at the top, 4 of 4 at the lane | CI dry run, 9146eaf |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | whole sign-off run of top-route-5, 1cf1b91 |
| Coverage of lines and branches | 90% | passes at both levels | CI dry run, 5acb453 |
| Lane size | about 15,000 cells | 13,741 at first synthesis (SAMPLES = 6), 16,977 placed with ties and buffers | runs/size.rst, 4a784f0; lane-place-1, d9c3037 |
| Top size | about 15,000 cells and 10 SRAMs | about 37,500 before buffering, 52,026 routed (883,769 um2) | top-route-5, 1cf1b91 |
| Lane sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the recorded figures matched | lane-signoff-6 on lane-route-4, 9146eaf |
| Lane setup and hold at sign-off | met, with OCV | setup +0.758 ns slow, hold +0.137 ns slow and +0.025 ns fast | lane-route-4, 2a6b443 |
| Top sign-off (whole run) | SIGNOFF PASS | SIGNOFF FAIL. Every item but the pending rows left from placement (now removed) passed in lock, design, size, placement, structure, bench, grid, equiv, crossings, parasitics, corners, macros, coverage, exceptions, sdc, gatesim, power, ir, rtl, mutants (28 of 30 and 19 of 20 caught), levels, goals, and constrained once the lockup latches' hops were bounded. Open: routing, antenna, electrical, slack, clocks, lvs with 26 shorts and drc with 430 spacing markers, both from the routing violations, and record | top-route-5, 1cf1b91 |
| Top setup and hold | met, with OCV | after the tree (flow): setup +0.02 ns, hold +0.10 ns over its margin; sign-off: setup -4.75 ns, hold -0.41 ns at slow, on long nets that detour round the SRAMs | top-route-5, 1cf1b91 |
| Lane utilization | 52% | 46.8% placed, 52.1% routed | lane_utilization.py on lane-route-4 |
| Outline | about 1.6:1, from the lane at 52% | 3,744.96 x 2,358.72 um, 8.833 mm2, 1.59:1 | RTL freeze, design specification |
| Channel between lanes | at most 30 um | 29.76 um | check_floorplan, top-place-3, 780e50f |
| clk_px insertion | at most 5.1 ns | flow estimate after the tree: trunk 1.06 ns, lane pins 2.42 ns, lane flops 4.04 ns, top flops 3.97 ns; flat: latest late edge 5.136 ns at slow, in lane 3; 2.31 ns at fast | top-route-5, 1cf1b91 |
| clk_px skew across top and lanes | at most 0.7 ns | lane alone 0.289 ns slow; flat: 1.061 ns nominal at slow (lane flops 0.63 ns later than the top's), 0.551 ns at fast | lane-route-4; top-route-5 |
| Recovery and removal | met in every domain and mode | met in every domain of the top and of each lane copy, in both modes at both corners (flat timing); the worst removal slack is 0.21 ns (clk_msk, fast) | flat timing, top-route-5 |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.059% at 13.36 mW; top passes the 1.5% limit (sign-off ir check) | lane-route-4; top-route-5 |
| Top global route overflow | 0 | 7,230, almost all in cells over the SRAMs | top-route-5, 1cf1b91 |
| Top detailed route violations | 0 | 4,718 after four iterations, 3,803 of them Metal4 shorts over the SRAMs | top-route-5, 1cf1b91 |
| Scan shift at 25 MHz through every chain | clean | 24 chains (8 top, 16 through the lanes), 20,140 flops, shifted clean on the top's netlist after the tree | scan_shift.py top, 4_cts of top-route-5 |

## Status

Closed:

- The interface and design specifications, the design review table with every finding and the
  later cases 13 to 18, and the Python reference model with its generated test cases.
- The full RTL of both levels at full size: 16 descriptors, the double-buffered raster in ten SRAMs,
  four lanes each with its attenuation map and line cache. SAMPLES is 6, the value nearest the
  15,000-cell lane estimate.
- RTL freeze at f960fcf, declared in the design specification with the outline computed from the
  placed lane: a 1,847.52 x 672.84 um lane and a 3,744.96 x 2,358.72 um die (8.833 mm2). CI runs the
  coverage check of both levels from the freeze on.
- The self-checking testbench (five runs at the top: workload, stop_restart, axi, capture, fetch),
  with mutants and coverage in CI.
- Constraints for both modes at both levels.
- The lane: placed, scan-stitched (four chains of 831 flops), clock tree, routed to GDS with its
  views (one Liberty file a corner, each in a session of its own), its figures recorded in
  runs/signoff.csv, and its whole sign-off run ending in SIGNOFF PASS (lane-signoff-6).
- The top's scan: every flop a scan flop, eight chains on scan_in/scan_out[23:16] stitched by clock
  branch and location, with three lockup latches (sg13g2_dllrq_1) where a chain changes branch and
  no chain ending on a synchronizer's first stage. `scripts/scan_shift.py top` shifts all 24 chains
  (the lanes' 16 through the top) at 25 MHz and failed, as it should, on a netlist with one scan
  input tied low.
- The top's own clock tree script: a five-stage clk_px trunk from the west pin to the hub, the four
  gated lane branches on the hub, and the top's flops, SRAMs and the clk_cfg, clk_imu and clk_msk
  trees delayed to the lanes' mean flop arrival after the tree is built (55 delay cells).
- Project scripts, each seen to fail once on a bad input: the four-state reset check, the floorplan
  check, the scan shift, flat timing with clock insertion, skew and recovery and removal, TopMetal2
  spacing and lane utilization. `make signoff` runs them after the sign-off command. The
  constraints set no clock-path slew limit, so no clock slew script is needed; the project checks
  fail if one appears.

Open (signoff/pending lists every sign-off item with its figure):

- The top's routing: top-route-5 ends detailed routing with 4,718 violations. Sign-off's router check
  counts 4,998 markers, 4,063 of them Metal4 shorts, 3,909 of those with a supply net over the SRAMs. The SRAM columns leave no upright track on Metal2 to Metal4,
  Metal5 crosses them only east and west, and the specification keeps signals below TopMetal1, so
  wires that must cross a column north and south have nowhere to go. The middle SRAM pair sits where
  the four lanes' pin corners meet. A floorplan that keeps the hub clear and opens upright channels
  through the side columns is the next step (runs/gpc_top_route.rst).
- Because of that route: no slew repair after global routing (679 pins over the slew limit, 321 over
  capacitance), antennas reported but not repaired (513 nets), setup -4.75 ns and hold -0.41 ns at
  sign-off, and one clock pin over the clock slew limit.
- Clock balance: the flow balanced the top to the lanes' flops by the lane's own clock report
  (1.618 ns from its pin), but flat timing on the routed top puts the lanes' flops 0.63 ns later
  than the top's, so skew is 1.061 ns at slow and insertion 5.136 ns, over 0.7 and 5.1 ns. The
  lane's tree is slower behind the top's clock gate and its wire than behind the driving cell of the
  lane's own constraints; the balance must come from flat timing.
- The top's whole sign-off run ended in SIGNOFF FAIL after 48 minutes; drc found 430 spacing
  markers on Metal2, Metal4 and Metal5 (M2.b 21, M4.b 180, M4.e 64, M5.b 165), all from the routing
  violations. The top has no recorded figures.
- `make signoff` has not been run end to end from a clean checkout: top-route-5 was built stage by
  stage while its global routing hooks changed, with the committed settings of its last stages.
- The top holds 52,026 cells against the planned 15,000 (the rasterizer alone is about 9,800 at
  synthesis); the size check passes against the specification's 30,000 cells, which allow 1.5 times as many.
- Surviving mutants: the lane window's in-flight count, the fetch arbiter's rotation on a lone
  request and lane 3's clock enable while it is held. They change nothing at the ports that a bench
  can see, so they need assertions in the RTL, which is frozen.
- Design review case 9, the six-cycle line-fetch latency, is not covered by any run or assertion.
- The top's five bench runs take 44 to 53 s together, over the 40 s that the sign-off command asks
  for, since the fetch run was added; folding it into the workload run as a third field would save
  about 340,000 cycles.
- The top's scan stitching and tree repair repeat parts of the lane's hooks (port buffers,
  synchronizer pairs, the repair after the tree); they are to be shared when the lane's flow next
  changes, since the lane is signed off on the present files.
- Questions on the interface specification: what a lane stop and restart do in test mode; whether
  the merge's round-robin order may be checked, since the order of words from different lanes is
  free; and the blank rule's RASTER_VALID clause, which the same field start always sets.

Tools the project needs beyond OpenROAD-flow-scripts: the `signoff` command, which is the project's
sign-off, Icarus Verilog 13 for the four-state check, and KLayout's Python module for the TopMetal2
spacing check.

## Building

You need the installed tools of the IHP SG13G2 flow: OpenROAD-flow-scripts at `$FLOW_HOME`
(default `/opt/orfs/flow`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3
with NumPy, and the `signoff` command, which is the project's sign-off. `make` rebuilds every result
from the committed files into `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model check, four-state reset check, testbench and mutants, lane flow through placement with its constraint, scan shift and floorplan checks, early constraint checks of both levels |
| `make model` | Reference model self-test and a check that the generated cases are current |
| `make bench` | The testbench on RTL at both levels |
| `make lane-place`, `make top-place` | Each level through placement |
| `make early`, `make floorplan` | Constraint and floorplan checks on the placed levels |
| `make views` | Both levels to GDS, the lane's LEF, Liberty and GDS views, and the top's hand-off views |
| `make handoff` | The top's hand-off views in `build/handoff/`: GDS, LEF, netlist, constraints, and Liberty and SPEF for each corner |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the lane and the top, then the project checks |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Design specification, interface specification, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the warp lane, `top/` the compositor top |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks per level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/` | The project's own checks |
| `runs/` | Run table, run records, layout picture and report excerpts |
