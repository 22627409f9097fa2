# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Routed top, top-route-15](runs/gpc_top_routed.png)

The design is **not signed off**. The lane is: its whole sign-off run ends in SIGNOFF PASS. The top
is placed, scan-stitched, clock-tree built, routed with an ECO on the routed layout, and taken to GDS.
Its latest whole sign-off run, top-route-15 (f6f5bd9), passes 23 checks and ends SIGNOFF FAIL only
because signoff/pending still held a row for the clocks check, under which nothing failed any more
(the row is now removed, and the clocks check, run again alone, passes all 19 items, which leaves
SIGNOFF OPEN): the clocks now pass, antennas are down to 13 nets (from 310), setup to -0.465 ns on 82 endpoints (from
-5.320 ns) with every hold check met, and the capacitance misses of the merged lane registers are gone;
open are routing (219 markers below the middle SRAM pair, where the ECO's antenna rounds left routing
violations), drc (46 spacing markers), lvs (40 shorts there), antenna, setup, slew and capacitance (51 and
138 pins). Clock insertion and skew meet their targets in flat timing. signoff/pending lists each miss
(see Status).

## Targets and results

Figures name the run (runs/runs.rst) and the commit that made them. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty. Sign-off figures come from `signoff
run`; the others come from the flow's own timer with estimated parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band time at one mirror per clock (`bench_band_cycles`) | at most 331,776 cycles | 331,776 | testbench workload, 01a2792 |
| Testbench, bit-exact against the reference model | every run passes | 4 of 4 runs pass at the top (the fetch run folded into workload), 4 of 4 at the lane | whole sign-off runs of top-route-15 (f6f5bd9) and lane-signoff-6 |
| Testbench time | under 40 s for all runs | 29 to 35 s of runs at the top (4 runs, 3.62 M cycles), 52 to 54 s with the build | three sign-off bench runs, e72b513 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20; the three survivors are caught by `tb/inside.sh` | whole sign-off runs of top-route-11 (cc7d003) and top-route-15 (f6f5bd9); tb/inside.sh, e72b513 |
| Coverage of lines and branches | 90% | passes at both levels | CI dry run, 5acb453 |
| Lane size | about 15,000 cells | 13,741 at first synthesis (SAMPLES = 6), 16,977 placed with ties and buffers | runs/size.rst, 4a784f0; lane-place-1, d9c3037 |
| Top size | about 15,000 cells and 10 SRAMs | 44,738 at synthesis (sign-off's count), 53,773 placed with ties, buffers and antenna diodes (924,018 um2 of cells), with 10 SRAMs and the 4 lanes | top-route-15, f6f5bd9 |
| Lane sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the recorded figures matched | lane-signoff-6 on lane-route-4, 9146eaf |
| Lane setup and hold at sign-off | met, with OCV | setup +0.758 ns slow, hold +0.137 ns slow and +0.025 ns fast | lane-route-4, 2a6b443 |
| Top sign-off (whole run) | SIGNOFF PASS | top-route-15: 23 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, levels, goals); clocks met every item but failed on its stale pending row, since removed, so the verdict was SIGNOFF FAIL; run again alone with the committed pending list, clocks passes (19 of 19), which leaves SIGNOFF OPEN. Open: routing (219 markers, 107 shorts, along the bottom of the middle pair's lower SRAM), drc (46 spacing markers: M2.b 14, M3.b 3, M4.b 18, M5.b 8, M5.e 3), lvs (40 shorts), antenna (13 nets), slack (setup), electrical and record. top-route-12: SIGNOFF OPEN, 22 passed (22 routing markers, 310 antenna nets, setup -5.320 ns); top-route-11: 23 passed (85 markers, 356 antenna nets, setup -1.170 ns) | top-route-15, f6f5bd9; top-route-11 and -12, cc7d003 |
| Top setup and hold | met, with OCV | top-route-15, sign-off: setup -0.465 ns at slow in func mode on SRAM read data into the merge (u_raster_buffer.gen_half[0].gen_bank[1].u_sram.read_data[11] to u_rasterizer.port_data[10]), 82 of 16,329 endpoints, 8.79 ns in all; shift mode met; hold met in both modes at every corner. Flat timing (both netlists, each lane copy's parasitics): setup -0.570 ns func slow, 83 endpoints, the worst on a lane's scan input from scan_in[3] (the lanes' scan pins carry the bit-plane budget in func mode); hold met everywhere (worst +0.007 ns at fast). Flow: +0.06 ns after the tree, -0.174 ns at global routing (estimates fitted to extraction); extracted -0.579 ns before the ECO, +0.124 ns after its repairs, before its antenna rounds' rerouting. top-route-12: setup -5.320 ns; top-route-11: -1.170 ns, hold -0.030 ns shift | top-route-15, f6f5bd9; top-route-11 and -12, cc7d003 |
| Lane utilization | 52% | 46.8% placed, 52.1% routed | lane_utilization.py on lane-route-4 |
| Outline | about 1.6:1, from the lane at 52% | 3,744.96 x 2,358.72 um, 8.833 mm2, 1.59:1 | RTL freeze, design specification |
| Channel between lanes | at most 30 um | 29.76 um | check_floorplan, top-place-3, 780e50f |
| clk_px insertion | at most 5.1 ns | flat, slow corner: latest late edge 4.087 ns in both modes, at a lane flop (u_lane1/u_attenuation.mask_data_q[42]); 4.011 ns in top-route-11, 3.961 ns in top-route-12 (top-route-8: 4.768 ns func, 5.129 ns shift) | flat timing, top-route-15, f6f5bd9 |
| clk_px skew across top and lanes | at most 0.7 ns | flat, slow corner: 0.597 ns nominal in func mode (20,006 clk_px and clk_cfg sinks), 0.552 ns in shift mode (20,637 sinks); 0.961 ns from earliest early to latest late edge. The top's tree is 0.33 ns later than the lanes' own (3.647 against 3.321 ns at slow), so the lanes' branches are delayed to it. top-route-11: 0.631 ns, top-route-12: 0.589 ns (top-route-8: 1.097 and 1.426 ns) | flat timing, top-route-15, f6f5bd9 |
| Recovery and removal | met in every domain and mode | met in every domain of the top and of each lane copy, in both modes at both corners (flat timing); the worst removal slack is 0.307 ns (clk_msk top, func mode, fast) | flat timing, top-route-15, f6f5bd9 |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.059% at 13.36 mW; top passes the 1.5% limit (sign-off ir check) at 123.0 mW | lane-route-4; top-route-15 |
| Top global route overflow | 0 | 0 in top-route-15 (26 and 25 in top-route-13 and -14 at a placement density of 0.55 with the new netlist; 0 in top-route-9 to -12) | top-route-15, f6f5bd9 |
| Top detailed route violations | 0 | top-route-15: 56 after iterations 0 to 5, 86 after the ECO's rerouting, 590 after its two antenna rounds (sign-off: 219 markers); top-route-12: 167, 24 after the ECO (22 markers); top-route-11: 120, 87 (85 markers) | top-route-15, f6f5bd9; top-route-11 and -12, cc7d003 |
| Scan shift at 25 MHz through every chain | clean | 24 chains (8 top, 16 through the lanes), 20,611 scan flops, shifted clean on the routed netlist | scan_shift.py top, top-route-15, f6f5bd9 |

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
- The self-checking testbench, four runs at the top (workload, stop_restart, axi, capture; the fetch
  run is now a third field of workload), under 40 s, with mutants and coverage in CI.
- `tb/inside.sh` (`make inside`, in `make ci` and `make signoff`) repeats workload and stop_restart
  with checks on signals inside the design, which the sign-off bench may not reach: the six-cycle
  line fetch without contention (2,654 and 5,878 requests checked at edge 6), the arbiter's lone
  grants and wait bound, each lane clock gate against its controller's states, and the window words
  that the samplers use. It covers design review case 9 and catches the three mutants that the
  sign-off bench lets survive. It failed, as it should, on a copy of the RTL whose lane clock gate
  stays open in a stop (`scripts/make_bad_cases.py`), which the bench alone passes.
- Constraints for both modes at both levels.
- The lane: placed, scan-stitched (four chains of 831 flops), clock tree, routed to GDS with its
  views (one Liberty file a corner, each in a session of its own), its figures recorded in
  runs/signoff.csv, and its whole sign-off run ending in SIGNOFF PASS (lane-signoff-6).
- The top's scan: every flop a scan flop, eight chains on scan_in/scan_out[23:16] stitched by clock
  branch and location, in rows lower than half an SRAM, each starting and ending on a clk_px or
  clk_cfg flop (the scan ports are timed against clk_px), with four lockup latches (sg13g2_dllrq_1)
  where a chain changes branch and no chain ending on a synchronizer's first stage.
  `scripts/scan_shift.py top` shifts all 24 chains (the lanes' 16 through the top) at 25 MHz on the
  routed netlist, and failed, as it should, on a netlist with one scan input tied low.
- One port register for each lane: synthesis had merged the four lanes' copies of every map
  parameter and mask word register (157 flops, each driving a pin on all four lanes across the die);
  the flow copies them back after the floorplan (471 copies), which took the capacitance misses of
  the lane map registers away.
- The top's floorplan for routing (runs/gpc_top_floorplan.rst): the side SRAM columns at the spine's
  ends, each SRAM band holding only its capture flops and tie cells, fixed beside their pins, with
  its other rows closed but two for buffers; a buffer of its own for every band on nets that reach
  beyond it; SRAM pin edges aligned with the global router's cells; global routing kept out of the
  lane rows, with all of Metal3 and Metal5 given to it: no global routing overflow since
  top-route-9 (but 26 and 25 in top-route-13 and -14, at a placement density of 0.55 with the new
  netlist), and the side columns route clean.
- The top's own clock tree script: a four-stage clk_px trunk from the west pin to the hub beside the
  middle pair, the four lane clock gates there, each driving two trunk buffers to its lane pin (0.08
  ns edges at the lane pins), the three test clock muxes beside their clock pins on the west edge,
  each with a buf_16 after it (and with the tree builder's long-wire buffers ahead of them taken
  out), a leaf buffer of its own for each flop that the tree builder hung on a branch net (the clock
  pin over the slew limit in top-route-11 and -12), and the top's flops, SRAMs and the clk_cfg,
  clk_imu and clk_msk trees balanced to the lanes' mean flop arrival. The setup repair's chains of
  single-load rebuffer cells come out after it (77 buffers in top-route-14, -1.03 to +0.04 ns). The
  clocks check passes in top-route-15.
- Antenna repair on the global routes (258 nets over the rule to none in top-route-15), and an ECO on
  the routed layout before fill, timed on parasitics extracted in a session of its own: clock
  buffers over the fanout limit split, slew, capacitance, setup and hold in both modes repaired, new
  and resized cells legalized with the rest locked, their nets routed again, then up to two rounds
  of antenna diodes and detailed routing (360 nets over the rule to 13 in top-route-15, 310 to 1 on
  top-route-12's layout) (runs/gpc_top_closure.rst).
- Estimates fitted to extraction: the platform's Metal5 capacitance is a third of the extracted one,
  so the flow estimated long nets at two thirds of their capacitance (the read-data paths read
  -0.477 ns at global routing and -2.273 ns extracted in top-route-12). The top's flow now uses each
  layer's fitted capacitance (scripts/layer_rc_fit.py): top-route-15 read -0.174 ns at global routing
  and -0.579 ns extracted.
- The merge path from the rasterizer's word_bank to port_data has two cycles, as the rasterizer's
  assertion no_pending_write guarantees; the assertion stopped tb/inside.sh, as it should, on a copy
  of the RTL that issues the read a cycle before the previous write (scripts/make_bad_cases.py).
- Placement density 0.45, under the hub's uniform density (the placer raises it to 0.48): global
  routing without overflow and detailed routing at 56 violations after iterations 0 to 5
  (top-route-15), against 524 at 0.55 with the new netlist (top-route-13).
- `make signoff` from a clean clone of cc7d003 (top-route-12, about 2 h 25 min to the end of the
  top's sign-off with other runs on the machine): the lane rebuilt identical to lane-route-4 (same
  database checksums stage by stage) and signed off (SIGNOFF PASS), the top to GDS and its whole
  sign-off run (SIGNOFF OPEN, 22 passed, lock not compared from that folder), then the project
  checks, where flat timing fails on setup. make stopped there, before `tb/inside.sh`, which now runs
  ahead of the project checks; run afterwards in that clone, it passed (INSIDE PASS). Its top routes cleaner than top-route-11 (22 markers, 2 lvs shorts)
  and misses setup by more (-5.320 ns), since its tree came out different (runs/gpc_top_closure.rst).
- Project scripts, each seen to fail once on a bad input: the four-state reset check, the floorplan
  check, the scan shift, flat timing with clock insertion, skew and recovery and removal, TopMetal2
  spacing and lane utilization. `make signoff` runs them after the sign-off command. The
  constraints set no clock-path slew limit, so no clock slew script is needed; the project checks
  fail if one appears.

Open (signoff/pending lists every sign-off item with its figure):

- The top's routing: top-route-15's detailed routing ends its iterations 0 to 5 at 56 violations and
  the ECO's rerouting at 86, but each of the ECO's two antenna rounds starts detailed routing again
  with its new diodes (674, then 93), and four iterations leave 357, then 590. Sign-off counts 219
  markers and 107 shorts, 46 drc spacing markers and 40 lvs shorts, most along the bottom edge of the middle
  pair's lower SRAM. The router's first iteration on guide tiles ran on one thread without end (the
  main routing's iteration 6 in top-route-9, the ECO's iteration 4 in top-route-15), so routing stops
  after iteration 5 and the ECO's after iteration 3.
- Antennas: 13 nets over the rule (worst ratio 584 against 200 at a lane's mask_data[34] pin).
- Timing at sign-off: setup -0.465 ns at slow in func mode on 82 endpoints, SRAM read data into the
  rasterizer's merge (read_data to port_data); shift mode and every hold check met. Flat timing gives -0.570 ns on 83 endpoints, the worst from scan_in[3] into lane 0's scan input (the lanes' scan pins carry the bit-plane budget in func mode), and meets hold everywhere. 51
  pins over the slew limit at slow (the worst at bank 3's write data, 1.345 ns against the SRAM's
  0.595) and 138 over capacitance (41 output buffers, 30 SRAM data outputs, 25 read-data capture
  flops, 13 lane port registers, and buffers that the ECO's repair made, the worst 464.6 fF against
  300). The ECO's repairs see no parasitics for the nets that they make, so the routed result loses
  part of their gain (+0.124 ns on its own extraction before the antenna rounds).
- The top has no recorded figures.
- The top holds 53,773 placed cells (924,018 um2) against the planned 15,000 (the rasterizer alone is about 9,800
  at synthesis); the size check passes against the specification's 30,000 cells, which allow 1.5
  times as many.
- Weaknesses of the flow: detailed routing iterations can stand with one thread busy without end (see
  above); the top's tree came out different in the clean run of cc7d003 from top-route-11, although
  the placement and the lane's views matched, so top runs are not yet known to repeat exactly
  (top-route-13 and -14, from one placement, built the same tree); the ECO's repairs see no parasitics
  for the nets they make; and top-route-15 was finished by hand from its ECO's database after the
  fill stage's row check failed, with the fix that the flow now has (runs/gpc_top_closure.rst), so
  no run has yet gone through the flow's present files end to end.
- Next steps for the top, from these runs: antenna diodes placed before routing (at the lanes' and
  SRAMs' input pins, which held 128 of top-route-12's 345 pins over the rule) so that the ECO needs
  fewer, or more routing iterations after the antenna rounds; the read-data paths from the raster
  SRAMs into the merge; the capacitance at the SRAM data outputs and the output buffers; and a clean
  `make signoff` run of the present flow.
- Weaknesses of `tb/inside.sh`: the arbiter's four-cycle wait bound has never bitten (contention
  lasts at most 2 cycles in the runs), and a rotation that starts two lanes on passes it; the
  specification gives no bound on the wait.
- The top's scan stitching and tree repair repeat parts of the lane's hooks (port buffers,
  synchronizer pairs, the repair after the tree); they are to be shared when the lane's flow next
  changes, since the lane is signed off on the present files.
- Questions on the interface specification: what a lane stop and restart do in test mode; whether
  the merge's round-robin order may be checked, since the order of words from different lanes is
  free; the blank rule's RASTER_VALID clause, which the same field start always sets; and the
  arbiter's wait bound and the six-cycle fetch, which no port shows.

Tools the project needs beyond OpenROAD-flow-scripts: the `signoff` command, which is the project's
sign-off, Icarus Verilog 13 for the four-state check, and KLayout's Python module for the TopMetal2
spacing check.

## Building

You need the installed tools of the IHP SG13G2 flow: OpenROAD-flow-scripts at `$FLOW_HOME`
(default `/opt/orfs/flow`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3
with NumPy, and the `signoff` command, which is the project's sign-off. `make` rebuilds every result
from the committed files into `build/`. Each level's flow runs at the thread count that its
config.mk pins (the lane 4, the top 12), since the placer and routers repeat a run exactly only at a
fixed count; sign-off runs take `SIGNOFF_JOBS` cores (12).

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model check, four-state reset check, testbench and mutants, lane flow through placement with its constraint, scan shift and floorplan checks, early constraint checks of both levels |
| `make model` | Reference model self-test and a check that the generated cases are current |
| `make bench` | The testbench on RTL at both levels |
| `make lane-place`, `make top-place` | Each level through placement |
| `make early`, `make floorplan` | Constraint and floorplan checks on the placed levels |
| `make views` | Both levels to GDS, the lane's LEF, Liberty and GDS views, and the top's hand-off views |
| `make handoff` | The top's hand-off views in `build/handoff/`: GDS, LEF, netlist, constraints, and Liberty and SPEF for each corner |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the lane and the top, `tb/inside.sh`, then the project checks (about 2.5 h) |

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
