# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Routed top, top-route-15](runs/gpc_top_routed.png)

The design is **not signed off**. The lane is signed off (SIGNOFF PASS in lane-signoff-6). The top
is routed to GDS, and its latest whole sign-off run, top-route-15, leaves seven checks open:
routing, drc, lvs, antenna, setup slack, slew and capacitance, and the recorded figures. That run
ended SIGNOFF FAIL only on a stale pending row for the clocks check, since removed, and the clocks
check passes when run again alone. Each miss is listed in signoff/pending with its figure.

## Targets

Each figure names its run (runs/runs.rst) and commit, and runs/history.rst keeps earlier ones.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. Flat
figures come from the project's timing over both netlists with each lane copy's parasitics.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Band time (bench_band_cycles) | 331,776 cycles | 331,776 | top-route-15 | f6f5bd9 |
| Testbench runs, top | all pass | 4 of 4 | top-route-15 | f6f5bd9 |
| Testbench runs, lane | all pass | 4 of 4 | lane-signoff-6 | 9146eaf |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | top-route-15 | f6f5bd9 |
| Mutants, lane | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | lane-signoff-6 | 9146eaf |
| Coverage, top | 90% lines and branches | 99.51% lines, 98.78% branches | coverage check | 8f0b289 |
| Coverage, lane | 90% lines and branches | 100% lines, 99.67% branches | coverage check | 8f0b289 |
| Lane size | 30,000 planned, at most 1.5 times | 11,973 (19,999 placed) | lane-signoff-6 | 9146eaf |
| Top size | 90,000 planned, at most 1.5 times | 34,230 (53,773 placed) | top-route-15 | f6f5bd9 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS | lane-signoff-6 | 9146eaf |
| Top sign-off | SIGNOFF PASS | FAIL on a stale row, 7 checks open | top-route-15 | f6f5bd9 |
| Lane setup, sign-off | 0 ns | +0.758 ns | lane-signoff-6 | 9146eaf |
| Lane hold, sign-off | 0 ns | +0.025 ns (fast) | lane-signoff-6 | 9146eaf |
| Top setup, sign-off | 0 ns | -0.465 ns, 82 endpoints | top-route-15 | f6f5bd9 |
| Top hold, sign-off | 0 ns | +0.007 ns (fast) | top-route-15 | f6f5bd9 |
| Setup, flat | 0 ns | -0.570 ns, 83 endpoints | top-route-15 | f6f5bd9 |
| Hold, flat | 0 ns | +0.007 ns (fast) | top-route-15 | f6f5bd9 |
| Lane utilization | 52% | 52.1% | lane-route-4 | 2a6b443 |
| Outline | 1.6:1, 8,833,400 um2 | 1.59:1, 8,833,312 um2 | top-route-15 | f6f5bd9 |
| Channel between lanes | 30 um | 29.76 um | top-place-3 | 780e50f |
| clk_px insertion, flat | 5.1 ns | 4.087 ns | top-route-15 | f6f5bd9 |
| clk_px skew, flat | 0.7 ns | 0.597 ns func, 0.552 ns shift | top-route-15 | f6f5bd9 |
| Recovery and removal, flat | 0 ns, every domain and mode | met, worst +0.307 ns | top-route-15 | f6f5bd9 |
| IR drop, lane | 1.5% per rail | VDD 0.055%, VSS 0.059% | lane-signoff-6 | 9146eaf |
| IR drop, top | 1.5% per rail | VDD 0.311%, VSS 0.307% | top-route-15 | f6f5bd9 |
| IR drop, lane and top added | 3% per rail | VDD 0.37%, VSS 0.37% | lane-signoff-6, top-route-15 | 9146eaf, f6f5bd9 |
| Global route overflow, top | 0 | 0 | top-route-15 | f6f5bd9 |
| Detailed route violations, top | 0 | 219 markers, 107 shorts | top-route-15 | f6f5bd9 |
| Antenna nets, lane and top | 0 | 0 and 13 | lane-signoff-6, top-route-15 | 9146eaf, f6f5bd9 |
| DRC markers, lane and top | 0 | 0 and 46 | lane-signoff-6, top-route-15 | 9146eaf, f6f5bd9 |
| LVS, lane and top | clean | clean, 40 shorts | lane-signoff-6, top-route-15 | 9146eaf, f6f5bd9 |
| Scan shift at 25 MHz | every chain | 24 chains, 20,611 flops | top-route-15 | f6f5bd9 |

The size limits count cells without buffers and ties, and the top's count leaves the lanes out.
IR drop is static, at the workload's power (123.0 mW at the top, 13.36 mW a lane).

## Closed

- Interface and design specifications, the design review table and the Python reference model.
- Full-size RTL of both levels (SAMPLES = 6), frozen at f960fcf with the outline from the placed lane.
- Self-checking testbench of four runs, with mutants and coverage in CI.
- `tb/inside.sh` checks the six-cycle fetch, the arbiter, the lane clock gates and the sampler windows inside the design.
- Constraints for both modes at both levels.
- Lane placed, scan-stitched (four chains of 831 flops), routed to GDS with its views, and signed off.
- Top scan: eight chains of its own with lockup latches, and all 24 chains shift clean at 25 MHz.
- Top floorplan for routing, with no global routing overflow (runs/gpc_top_floorplan.rst).
- Top clock tree: insertion, skew and the clocks check met.
- One port register set for each lane, in place of the registers that synthesis had merged.
- Antenna repair at global routing and a timing ECO on the routed layout (runs/gpc_top_closure.rst).
- The two-cycle path from word_bank to port_data, guarded by the assertion no_pending_write.
- Project scripts for what sign-off does not measure, each seen to fail once on a bad input.

## Open

- The top's routing has 219 markers and 107 shorts, mostly below the middle pair's lower SRAM, after the ECO's antenna rounds.
- The top's drc finds 46 spacing markers and its lvs 40 shorts, at the same spots.
- 13 of the top's nets break the antenna rule, the worst at a ratio of 584 against 200.
- Top setup misses by 0.465 ns at sign-off (raster read data into the merge) and by 0.570 ns flat (scan_in[3] into a lane).
- At the slow corner 51 top pins are over the slew limit and 138 over capacitance, the worst at 1.345 ns and 464.6 fF.
- The top has no recorded figures in runs/signoff.csv yet.
- The top holds 53,773 placed cells against the first estimate of 15,000, within the corrected plan.
- Detailed routing's first iteration on guide tiles can run without end on one thread, so routing stops at iteration 5.
- The top's clock tree does not yet repeat exactly from run to run.
- The ECO's repairs see no parasitics for the nets that they make.
- No top run has gone through the present flow end to end, because top-route-15's fill was run again by hand.
- The arbiter's four-cycle wait bound has never bitten in `tb/inside.sh`.
- The top's scan stitching and tree repair repeat parts of the lane's hooks.
- The interface specification leaves open a lane stop in test mode, the merge order, the blank rule's RASTER_VALID clause, and the wait bound and fetch latency, which no port shows.

## Building

You need OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, Python 3 with NumPy and KLayout's Python module, and the
`signoff` command, which is the project's sign-off. `make` rebuilds every result into `build/`. Each
level's flow runs at the thread count that its config.mk pins, because the placer and routers
repeat a run only at a fixed count. Sign-off runs take `SIGNOFF_JOBS` cores (12).

| Command | What it does |
|---|---|
| `make ci` | The test command: model, four-state check, testbench, mutants, `tb/inside.sh`, lane placement with its scan and floorplan checks, early checks and coverage of both levels |
| `make bench` | The testbench on RTL at both levels |
| `make views` | Both levels to GDS and the top's hand-off views in `build/handoff/` |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on both levels, `tb/inside.sh` and the project checks (about 2.5 h) |
