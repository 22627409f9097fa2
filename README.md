# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Placed top](runs/gpc_top_placed.png)

The design is **not signed off**. Both levels are placed on the designed floorplan; routing and the
whole sign-off run are open (see Status).

## Targets and results

Figures name the run (runs/runs.rst) and the commit that made them. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, from the flow's timer with estimated
parasitics; sign-off figures need the routed design and are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band time at one mirror per clock (`bench_band_cycles`) | at most 331,776 cycles | 331,776 | testbench workload, 01a2792 |
| Testbench, bit-exact against the reference model | every run passes | 4 of 4 runs pass at both levels | CI dry run, 01a2792 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 18 of 20 | CI dry run, 01a2792 |
| Lane size | about 15,000 cells | 13,741 at first synthesis (SAMPLES = 6), 16,977 placed with ties and buffers | runs/size.rst, 4a784f0; lane-place-1, d9c3037 |
| Top size | about 15,000 cells and 10 SRAMs | about 37,500 before buffering, 49,140 placed | top-place-3, 780e50f |
| Lane setup WNS at placement | no worse than -0.42 ns | +1.02 ns, TNS 0 | lane-place-1, d9c3037 |
| Top setup WNS at placement | no worse than -0.42 ns | +0.105 ns, TNS 0 | top-place-3, 780e50f |
| Lane utilization | 52% | 46.7% at placement, 52.0% projected after the tree and repair | lane-place-1, d9c3037 |
| Outline | about 1.6:1 | 3,744.96 x 2,358.72 um, 1.59:1 | top-place-3, 780e50f |
| Channel between lanes | at most 30 um | 29.76 um | check_floorplan, top-place-3, 780e50f |
| Lane sign-off (whole run) | SIGNOFF PASS | every check passes but record (no recorded row yet) | lane-route-4, 2a6b443 |
| Lane setup and hold at sign-off | met, with OCV | setup +0.758 ns slow, hold +0.137 ns slow and +0.025 ns fast | lane-route-4, 2a6b443 |
| Top setup and hold at sign-off | met, with OCV | not measured (not routed) | open |
| clk_px insertion | at most 5.1 ns | lane tree alone 1.508 to 1.798 ns at slow (budget 2.0 ns); top not built | lane-route-4, 2a6b443 |
| clk_px skew across top and lanes | at most 0.7 ns | lane alone 0.289 ns slow, 0.103 ns fast; top not built | lane-route-4, 2a6b443 |
| Recovery and removal | met in every domain and mode | not measured | open |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.059% at 13.36 mW; top not measured | lane-route-4, 2a6b443 |
| Top global route overflow | 0 | 8,955 (probe at placement) | top-place-3, 780e50f |


## Status

Closed:

- The interface and design specifications, the design review table with every plan finding and
  the later cases 13 to 18, and the Python reference model with its generated test cases.
- The full RTL of both levels at full size: 16 descriptors, the double-buffered raster in ten SRAMs,
  four lanes each with its attenuation map and line cache. SAMPLES is 6, the value nearest the
  15,000-cell lane estimate.
- The self-checking testbench (four runs), passing at both levels, with mutants in CI.
- Constraints for both modes at both levels, and the flow through placement on the designed
  floorplan at both levels, with timing inside 5% of the period.
- The four-state reset check (`scripts/xcheck.sh`) and the floorplan check
  (`scripts/check_floorplan.py`). Each was seen to fail once on a bad input: xcheck on a copy of the RTL
  with the reset of s_axi_arready removed, the floorplan check on a turned SRAM and on the 30.24 um
  lane channel.

Open (signoff/pending lists the sign-off items):

- The lane is routed to GDS with its views, and its whole sign-off run (lane-route-4) passes every
  check but `record`, which needs a run with `--record`. The top is not routed and has not had a
  whole `signoff run`; its clock tree, routing, GDS and hand-off views are the next work.
- The lane's skew is 0.289 ns at the slow corner after routing, most of the 0.4 ns spread that the
  plan shares between the top and the lanes.
- The top's global route probe overflows by 8,955 at placement (top-place-3): the top holds about 37,500
  cells against the planned 15,000 (the rasterizer alone is about 9,800), and the hub logic crosses
  the SRAM columns.
- The top's worst path runs from the lane run and reset bits through the combinational keep select
  into the output merge (20 levels); registering that select is a candidate RTL change.
- Surviving mutants that the testbench does not yet reach: the lane window's in-flight count at a
  scale of 2.0, the line cache's burst count under fetch contention, a stale row slot in lane 3,
  the arbiter's rotation and a lane clock enable in a restart sequence. The first three need new
  model cases; the last two show only inside the design.
- Scan chains are stitched in the lane only (four chains of 831 flops, shifted clean by
  `scripts/scan_shift.py` in CI); the top's own chains and lockup latches are not stitched yet.
- Project scripts still to write: flat timing across the levels, clk_px insertion and skew,
  clock-tree slew and TopMetal2 spacing.

Tools the project needs beyond OpenROAD-flow-scripts: the `signoff` command, which is the project's
sign-off, and Icarus Verilog 13 for the four-state check.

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
| `make views` | Both levels to GDS, and the lane's LEF, Liberty and GDS views |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the lane and the top |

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
