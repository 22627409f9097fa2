# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Routed top, top-route-11](runs/gpc_top_routed.png)

The design is **not signed off**. The lane is: its whole sign-off run ends in SIGNOFF PASS. The top
is placed on a floorplan reworked for routing, has its scan chains, its own clock trunk and an ECO on
the routed layout, and is routed to GDS. Two whole sign-off runs of the top at cc7d003 end SIGNOFF
OPEN: top-route-11 (23 checks passed; 85 routing markers, 16 drc markers and 19 lvs shorts in two
spots beside the middle SRAM pair, 356 antenna nets, setup -1.170 ns) and top-route-12, the clean
`make signoff` run (22 passed; 22 routing markers, 7 drc markers and 2 lvs shorts in one spot, 310
antenna nets, setup -5.320 ns). Slew, capacitance and one clock pin miss in both. Clock insertion
and skew meet their targets in flat timing. signoff/pending lists each miss (see Status).

## Targets and results

Figures name the run (runs/runs.rst) and the commit that made them. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty. Sign-off figures come from `signoff
run`; the others come from the flow's own timer with estimated parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band time at one mirror per clock (`bench_band_cycles`) | at most 331,776 cycles | 331,776 | testbench workload, 01a2792 |
| Testbench, bit-exact against the reference model | every run passes | 4 of 4 runs pass at the top (the fetch run folded into workload), 4 of 4 at the lane | whole sign-off run of top-route-11, cc7d003 |
| Testbench time | under 40 s for all runs | 29 to 35 s of runs at the top (4 runs, 3.62 M cycles), 52 to 54 s with the build | three sign-off bench runs, e72b513 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20; the three survivors are caught by `tb/inside.sh` | whole sign-off runs of top-route-8 (7a002e3) and top-route-11 (cc7d003); tb/inside.sh, e72b513 |
| Coverage of lines and branches | 90% | passes at both levels | CI dry run, 5acb453 |
| Lane size | about 15,000 cells | 13,741 at first synthesis (SAMPLES = 6), 16,977 placed with ties and buffers | runs/size.rst, 4a784f0; lane-place-1, d9c3037 |
| Top size | about 15,000 cells and 10 SRAMs | 44,738 at synthesis (sign-off's count), 52,485 routed without fill (886,400 um2 of cells), with 10 SRAMs and the 4 lanes | top-route-11, cc7d003 |
| Lane sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the recorded figures matched | lane-signoff-6 on lane-route-4, 9146eaf |
| Lane setup and hold at sign-off | met, with OCV | setup +0.758 ns slow, hold +0.137 ns slow and +0.025 ns fast | lane-route-4, 2a6b443 |
| Top sign-off (whole run) | SIGNOFF PASS | top-route-12, the clean `make signoff` run: SIGNOFF OPEN, 22 passed (lock not compared), open routing (22 markers), drc (7), lvs (2 shorts), antenna (310), slack (setup -5.320 ns), clocks, electrical, record. top-route-11: SIGNOFF OPEN (not signed off), 23 checks passed: lock, design, size, placement, bench, grid, structure, parasitics, crossings, corners, equiv, macros, coverage, constrained, exceptions, sdc, gatesim, power, ir, rtl, mutants, levels, goals. Open: routing (85 markers, 42 shorts), antenna (356 nets), drc (16 spacing markers), lvs (19 shorts), slack, clocks (one pin), electrical and record; the routing, drc and lvs misses lie in two spots beside the middle SRAM pair | top-route-11 and top-route-12, cc7d003 (top-route-8 at 7a002e3: 988 markers, 731 antenna nets, 78 drc markers) |
| Top setup and hold | met, with OCV | top-route-12: setup -5.320 ns at slow (u_rasterizer.word_bank[3] to port_data[0], 90 endpoints), hold met. top-route-11, sign-off: setup -1.170 ns at slow in func mode, from scan_in[16] to u_pitch_crossing.valid_in's scan input, and down to -0.947 ns on SRAM read-data paths (75 endpoints miss); hold met in func mode, -0.030 ns at fast in shift mode (msk_data[26]). Flat timing (both netlists, each lane copy's parasitics): setup -1.110 ns func slow on the same 75 endpoints, hold -0.060 ns shift fast on one, all else met. Flow: +0.13 ns setup after the tree; on extracted parasitics -2.162 ns before the ECO, -0.321 ns after it | top-route-11, cc7d003 (top-route-8: setup -1.48, hold -0.024 func and -0.559 shift) |
| Lane utilization | 52% | 46.8% placed, 52.1% routed | lane_utilization.py on lane-route-4 |
| Outline | about 1.6:1, from the lane at 52% | 3,744.96 x 2,358.72 um, 8.833 mm2, 1.59:1 | RTL freeze, design specification |
| Channel between lanes | at most 30 um | 29.76 um | check_floorplan, top-place-3, 780e50f |
| clk_px insertion | at most 5.1 ns | flat, slow corner: latest late edge 4.011 ns in both modes, at a raster read-data flop of the middle pair; 3.961 ns in top-route-12 (top-route-8: 4.768 ns func, 5.129 ns shift) | flat timing, top-route-11 and -12, cc7d003 |
| clk_px skew across top and lanes | at most 0.7 ns | flat, slow corner: 0.631 ns nominal in func mode (clk_px and clk_cfg sinks) and in shift mode (all 20,165 sinks); 0.982 ns from earliest early to latest late edge. Lanes' flops 3.30 to 3.34 ns mean, the top's clk_px flops 3.40 ns, raster SRAMs 3.59 ns 0.589 ns in top-route-12 (top-route-8: 1.097 and 1.426 ns) | flat timing, top-route-11 and -12, cc7d003 |
| Recovery and removal | met in every domain and mode | met in every domain of the top and of each lane copy, in both modes at both corners (flat timing); the worst removal slack is 0.189 ns (clk_px top, shift mode, fast) | flat timing, top-route-11, cc7d003 |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.059% at 13.36 mW; top passes the 1.5% limit (sign-off ir check) at 118.64 mW | lane-route-4; top-route-11 |
| Top global route overflow | 0 | 0 in top-route-9, -10 and -11; 4,380 in top-route-8, all in the west column's bands (7,230 in top-route-5) | top-route-11, cc7d003; top-route-8, 7a002e3 |
| Top detailed route violations | 0 | top-route-11: 120 after iterations 0 to 5, 87 after the ECO (sign-off: 85 markers), in two spots beside the middle SRAM pair; top-route-8: 955 after twelve iterations, all over the west column's SRAMs (4,718 in top-route-5) | top-route-11, cc7d003; top-route-8, 7a002e3 |
| Scan shift at 25 MHz through every chain | clean | 24 chains (8 top, 16 through the lanes), 20,140 scan flops, shifted clean on the routed netlist | scan_shift.py top, top-route-11, cc7d003 |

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
  branch and location, in rows lower than half an SRAM, with three lockup latches (sg13g2_dllrq_1)
  where a chain changes branch and no chain ending on a synchronizer's first stage.
  `scripts/scan_shift.py top` shifts all 24 chains (the lanes' 16 through the top) at 25 MHz on the
  routed netlist, and failed, as it should, on a netlist with one scan input tied low.
- The top's floorplan for routing (runs/gpc_top_floorplan.rst): the side SRAM columns at the spine's
  ends, each SRAM band holding only its capture flops and tie cells, fixed beside their pins, with
  its other rows closed but two for buffers; a buffer of its own for every band on nets that reach
  beyond it; SRAM pin edges aligned with the global router's cells; global routing kept out of the
  lane rows, with all of Metal3 and Metal5 given to it: no global routing overflow since
  top-route-9, and the side columns route clean.
- The top's own clock tree script: a four-stage clk_px trunk from the west pin to the hub beside the
  middle pair, the four lane clock gates there, each driving two trunk buffers to its lane pin (0.08
  ns edges at the lane pins), the three test clock muxes beside their clock pins on the west edge,
  each with a buf_16 after it (the tree builder had left them 0.7 to 1.1 mm away), and the top's
  flops, SRAMs and the clk_cfg, clk_imu and clk_msk trees delayed to the lanes' mean flop arrival.
  Flat timing of top-route-11: clk_px insertion 4.011 ns and skew 0.631 ns at slow in both modes,
  within 5.1 and 0.7 ns.
- Antenna repair on the global routes (710 nets over the rule to none), and an ECO on the routed
  layout before fill, timed on parasitics extracted in a session of its own: clock buffers over
  the fanout limit split, slew, capacitance, setup and hold in both modes repaired, new and resized
  cells legalized with the rest locked, their nets routed again (runs/gpc_top_closure.rst).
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

- The top's routing: top-route-11's detailed routing ends its iterations 0 to 5 at 120 violations
  and the ECO's rerouting at 87; sign-off counts 85 markers and 42 shorts, with 16 drc spacing
  markers and 19 lvs shorts, all in two spots beside the middle SRAM pair: below the south-east corner
  of its lower SRAM, where the rasterizer's read-data logic crowds (325 cells in 80 x 120 um), and in
  the pair's gap beside a supply strap. The router's iteration 6 (its first on guide tiles) ran on
  one thread without end twice, so routing stops after iteration 5. Rerouting the nets at the
  violations in a second pass ended worse (65 to 120 on top-route-10).
- Antennas: 356 nets over the rule after detailed routing, most just over it (the worst 477 against
  200). They are repaired on the global routes only; a repair in the ECO was tried three ways and
  dropped (runs/gpc_top_closure.rst).
- Timing at sign-off: setup misses by up to 1.170 ns at slow in func mode on 75 endpoints. The worst
  runs from scan_in[16] to the scan input of u_pitch_crossing.valid_in, a clk_imu flop: the crossing
  bound of 8 ns ignores clock latency, but the port's input delay counts from clk_px's mean arrival
  (3.57 ns) plus its 4.2 ns budget, so the bound sees 7.77 ns before the path starts. The rest are
  SRAM read-data paths through the crowded read-data logic: u_rasterizer.word_bank[0] to port_data[0]
  (-0.947 ns) and u_raster_buffer.select_captured to the lanes' lane_rd_data (-0.630 ns). Flat timing
  gives -1.110 ns on the same 75 endpoints. Hold -0.030 ns at fast in shift mode from msk_data[26]
  (flat: -0.060 ns, one endpoint). 87 pins over
  the slew limit at slow (the worst at the middle pair's write data, 1.845 ns against the SRAM's
  0.595) and 228 over capacitance (the worst a lane map register at 894 fF against 600). One clock
  pin at 205 ps of slew at typical against 150. The ECO's repairs see no parasitics for the nets that
  they make, so the routed result loses part of their gain (setup +0.008 ns at the repair, -0.321 ns
  routed).
- The top has no recorded figures.
- The top holds 52,485 cells against the planned 15,000 (the rasterizer alone is about 9,800 at
  synthesis); the size check passes against the specification's 30,000 cells, which allow 1.5 times
  as many.
- Weaknesses of the flow: detailed routing iterations can stand with one thread busy without end
  (iteration 6 of top-route-9 twice; iteration 4 of an ECO probe), so routing stops after iteration
  5; the top's tree came out different in the clean run from top-route-11, although the placement
  and the lane's views matched byte for byte (the database checksums differ from the tree on), so
  top runs do not yet repeat exactly; and the ECO's repairs see no parasitics for the nets they make, so its routed
  result can lose what they gained (the clean run's setup went from -2.273 to -4.266 ns on
  extracted parasitics, top-route-11's from -2.162 to -0.321 ns).
- Next steps for the top, from these runs: spread the rasterizer's read-data logic below the middle
  pair (the routing spot and the read-data setup misses), time the scan input that enters a clk_imu
  flop against the crossing without clk_px's latency, make the ECO's rerouted nets match what its
  repairs assume (a second ECO round took top-route-11 from 87 to 54 routing violations and setup
  from -0.321 to -0.191 ns, but top-route-12 from 24 to 80 and from -4.266 to -3.912 ns), and repair
  the antennas that detailed routing leaves.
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
