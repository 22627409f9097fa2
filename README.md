# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Routed top, top-route-8](runs/gpc_top_routed.png)

The design is **not signed off**. The lane is: its whole sign-off run ends in SIGNOFF PASS. The top
is placed on a floorplan reworked for routing, has its scan chains and its own clock trunk, and is
routed to GDS with 955 violations left, all over the west SRAM column; signoff/pending lists every
check of the top that does not pass (see Status). The newest route, top-route-9, has no global
routing overflow and was at 97 violations after six detailed routing iterations when it was
stopped unfinished; it has no routed database or sign-off run yet.

## Targets and results

Figures name the run (runs/runs.rst) and the commit that made them. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty. Sign-off figures come from `signoff
run`; the others come from the flow's own timer with estimated parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band time at one mirror per clock (`bench_band_cycles`) | at most 331,776 cycles | 331,776 | testbench workload, 01a2792 |
| Testbench, bit-exact against the reference model | every run passes | 4 of 4 runs pass at the top (the fetch run folded into workload), 4 of 4 at the lane | whole sign-off run of top-route-8, 7a002e3 |
| Testbench time | under 40 s for all runs | 29 to 35 s of runs at the top (4 runs, 3.62 M cycles), 52 to 54 s with the build | three sign-off bench runs, e72b513 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20; the three survivors are caught by `tb/inside.sh` | whole sign-off run of top-route-8, 7a002e3; tb/inside.sh, e72b513 |
| Coverage of lines and branches | 90% | passes at both levels | CI dry run, 5acb453 |
| Lane size | about 15,000 cells | 13,741 at first synthesis (SAMPLES = 6), 16,977 placed with ties and buffers | runs/size.rst, 4a784f0; lane-place-1, d9c3037 |
| Top size | about 15,000 cells and 10 SRAMs | about 37,500 before buffering, 52,008 routed (885,759 um2) | top-route-8, 7a002e3 |
| Lane sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the recorded figures matched | lane-signoff-6 on lane-route-4, 9146eaf |
| Lane setup and hold at sign-off | met, with OCV | setup +0.758 ns slow, hold +0.137 ns slow and +0.025 ns fast | lane-route-4, 2a6b443 |
| Top sign-off (whole run) | SIGNOFF PASS | SIGNOFF OPEN (not signed off), 23 checks passed: lock, design, size, placement, grid, bench, parasitics, structure, corners, crossings, equiv, macros, coverage, constrained, exceptions, sdc, gatesim, power, ir, rtl, mutants, levels, goals. Open: routing (988 markers), antenna (731 nets), drc (78 spacing markers), lvs (one short), slack, clocks (one pin), electrical and record, each from the west column's routing or listed below | top-route-8, 7a002e3 |
| Top setup and hold | met, with OCV | flow: +0.04 ns setup and +0.10 ns hold over its margin after the tree, -0.346 ns setup after global routing's repair; sign-off, func mode: setup -1.48 ns at slow (scan_in[16] to the first flop of a top chain; -0.64 ns on internal paths), hold -0.024 ns at fast; shift mode: hold -0.559 ns at slow, in the pitch crossing | top-route-8, 7a002e3 |
| Lane utilization | 52% | 46.8% placed, 52.1% routed | lane_utilization.py on lane-route-4 |
| Outline | about 1.6:1, from the lane at 52% | 3,744.96 x 2,358.72 um, 8.833 mm2, 1.59:1 | RTL freeze, design specification |
| Channel between lanes | at most 30 um | 29.76 um | check_floorplan, top-place-3, 780e50f |
| clk_px insertion | at most 5.1 ns | flat, func mode: latest late edge 4.768 ns at slow, at a raster SRAM; shift mode 5.129 ns at a clk_cfg flop | flat timing, top-route-8 |
| clk_px skew across top and lanes | at most 0.7 ns | flat: 1.097 ns at slow in func mode, 1.426 ns in shift mode. The lanes' flops (mean 3.55 to 3.58 ns) now meet the top's (3.70 ns); the spread is the top's own tree, its raster SRAM clocks (3.86 to 4.54 ns) and one late branch of flops | flat timing, top-route-8 |
| Recovery and removal | met in every domain and mode | met in every domain of the top and of each lane copy, in both modes at both corners (flat timing); the worst removal slack is 0.30 ns (clk_msk, fast) | flat timing, top-route-8 |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.059% at 13.36 mW; top passes the 1.5% limit (sign-off ir check) | lane-route-4; top-route-8 |
| Top global route overflow | 0 | 0 in top-route-9; 4,380 in top-route-8, all in the west column's bands (7,230 in top-route-5) | top-route-9, 53b855d; top-route-8, 7a002e3 |
| Top detailed route violations | 0 | top-route-9: 97 after six iterations, stopped unfinished; top-route-8: 955 after twelve iterations, all over the west column's SRAMs (4,718 in top-route-5) | top-route-9, 53b855d; top-route-8, 7a002e3 |
| Scan shift at 25 MHz through every chain | clean | 24 chains (8 top, 16 through the lanes), shifted clean on the routed netlist | scan_shift.py top, top-route-8 |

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
  lane rows. The middle pair and the east column route clean.
- The top's own clock tree script: a four-stage clk_px trunk from the west pin to the hub beside the
  middle pair, the four lane clock gates there, each driving two trunk buffers to its lane pin (0.08
  ns edges at the lane pins), and the top's flops, SRAMs and the clk_cfg, clk_imu and clk_msk trees
  delayed to the lanes' mean flop arrival (37 delay cells). Flat timing puts the lanes' flops within
  0.15 ns of the top's, and clk_px insertion in func mode at 4.768 ns, under 5.1 ns.
- Project scripts, each seen to fail once on a bad input: the four-state reset check, the floorplan
  check, the scan shift, flat timing with clock insertion, skew and recovery and removal, TopMetal2
  spacing and lane utilization. `make signoff` runs them after the sign-off command. The
  constraints set no clock-path slew limit, so no clock slew script is needed; the project checks
  fail if one appears.

Open (signoff/pending lists every sign-off item with its figure):

- The top's routing: top-route-8 ends twelve detailed routing iterations with 955 violations, every
  one over an SRAM of the west column (657 Metal4 shorts with a supply pin, 140 Metal5 shorts,
  92 Metal5 spacings). Global routing takes no track over an SRAM on any layer up to Metal5, so it
  sees only the column's two bands and three gaps for the 444 nets that leave its bands, the 169
  nets from the west pins and 53 between them, and overflows by 4,380 there. The router blocks
  Metal5 over each of the SRAM's Metal4 obstruction shapes (runs/gpc_top_floorplan.rst).
  top-route-9, with the lanes' keep-outs closed and all of Metal3 and Metal5 given to global
  routing, routed globally with no overflow, and its detailed routing was at 97 violations after six
  iterations when it was stopped unfinished; it is to be finished and signed off next.
- From that route: 78 spacing markers at drc (M4.b 24, M4.e 8, M5.b 46) and one short at lvs, VDD
  to VSS at a hold buffer, all over the west column.
- Timing at sign-off: setup -1.48 ns at slow in func mode, from scan_in[16] across the west column to
  the first flop of a top chain, and -0.64 ns on rasterizer paths; hold -0.024 ns at fast in func
  mode, and -0.559 ns at slow in shift mode in the pitch crossing. 87 pins over the slew limit and
  248 over capacitance, most at SRAM inputs of the west column, and the msk clock tree's root at a
  fanout of 16 against 8: the fanout split after the tree, shared with the lane's flow, starts at
  the clock ports and stops at the test clock muxes. One clock pin is at 368 ps of slew against 150
  at typical. Antennas are reported, not repaired: the repair's legalization of its diodes failed on
  14 cells (DPL-0036).
- Clock skew: flat timing gives 1.097 ns at slow in func mode (1.426 ns in shift mode, where
  insertion is 5.129 ns at a clk_cfg flop) against 0.7 ns. The lanes now meet the top's mean; the
  spread is the top's own tree, with its raster SRAM clocks 0.16 to 0.84 ns after the top's mean flop
  arrival.
- The top has no recorded figures; `make signoff` has not been run end to end from a clean
  checkout, and top-route-8 was placed before the lanes' keep-outs along the spine's edges were
  closed to placement (3e00504; the floorplan check passes on that placement, top-place-9).
- The top holds 52,008 cells against the planned 15,000 (the rasterizer alone is about 9,800 at
  synthesis); the size check passes against the specification's 30,000 cells, which allow 1.5 times
  as many.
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
