# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Top by unit, top-route-16c](runs/gpc_top_units.png)

The design is **not signed off**. The lane is signed off (SIGNOFF PASS in lane-signoff-7). The top
is routed to GDS and handed off from top-route-16c. Its whole sign-off run passed 24 checks and
ended SIGNOFF FAIL only on the pending row for the recorded figures, which it wrote (the row is now
removed, which leaves SIGNOFF OPEN). Routing, drc, lvs, antenna, setup and shift-mode hold slack,
and slew and capacitance stay open, each listed in signoff/pending with its figure.
runs/gpc_top_signoff_closure.rst records how it got there.

## Targets

Each figure names its run (runs/runs.rst) and commit, and runs/history.rst keeps earlier ones.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. Flat
figures come from the project's timing over both netlists with each lane copy's parasitics.
top-route-16c is the committed flow of 90bc1f1 (synthesis to detailed routing unattended from
461039d, whose stages the later commits do not change, and the ECO and finish stages rerun at
90bc1f1); its sign-off run used the constraints of dc57c9d.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Band time (bench_band_cycles) | 331,776 cycles | 331,776 | top-route-16c | dc57c9d |
| Testbench runs, top | all pass | 4 of 4 | top-route-16c | dc57c9d |
| Testbench runs, lane | all pass | 4 of 4 | lane-signoff-7 | 3f74171 |
| Mutants, top and lane | 26 of 30, 14 of 20 control | pass | top-route-16c, lane-signoff-7 | dc57c9d, 3f74171 |
| Coverage, top | 90% lines and branches | 99.51% lines, 98.78% branches | coverage check | 8f0b289 |
| Coverage, lane | 90% lines and branches | 100% lines, 99.67% branches | coverage check | 8f0b289 |
| Lane size | 30,000 planned | 12,876 at synthesis | lane-signoff-7 | 3f74171 |
| Top size | 90,000 planned | 44,738 at synthesis (runs/size.rst by unit) | top-route-15 | f6f5bd9 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, figures recorded | lane-signoff-7 | 3f74171 |
| Top sign-off | SIGNOFF PASS | 24 passed, 6 open; FAIL on the stale record row, since removed | top-route-16c | dc57c9d |
| Lane setup and hold, sign-off | 0 ns | +0.821 ns, hold +0.030 ns | lane-signoff-7 | 3f74171 |
| Top setup, sign-off | 0 ns | -0.566 ns, 25 endpoints (read data into the merge) | top-route-16c | dc57c9d |
| Top hold, sign-off | 0 ns | func met; shift -0.041 ns, one port input | top-route-16c | dc57c9d |
| Setup and hold, flat | 0 ns | setup -0.566 ns; hold func +0.035 ns, shift -0.040 ns | top-route-16c | dc57c9d |
| Lane utilization | 52% | 52.1% routed (46.9% placed) | lane-route-6 | 3f74171 |
| Outline | 1.6:1, 8,833,400 um2 | 1.59:1, 8,833,312 um2 | top-route-16c | dc57c9d |
| Channel between lanes | 30 um | 29.76 um | top-place-3 | 780e50f |
| clk_px insertion, flat | 5.1 ns | 3.683 ns func, 3.865 ns shift | top-route-16c | dc57c9d |
| clk_px skew, flat | 0.7 ns | 0.728 ns func, 0.781 ns shift | top-route-16c | dc57c9d |
| Recovery and removal, flat | met, every domain and mode | met, worst removal +0.286 ns (fast) | top-route-16c | dc57c9d |
| IR drop, lane | 1.5% per rail | VDD 0.055%, VSS 0.059% | lane-signoff-6 | 9146eaf |
| IR drop, top | 1.5% per rail | passes | top-route-16c | dc57c9d |
| Global route overflow, top | 0 | 6 | top-route-16 | 461039d |
| Detailed route violations, top | 0 | 5 after routing, 287 after the ECO; sign-off 88 markers, 48 shorts | top-route-16c | 90bc1f1 |
| Antenna nets, lane and top | 0 | 0 and 47 | lane-signoff-7, top-route-16c | 3f74171, dc57c9d |
| DRC markers, lane and top | 0 | 0 and 12 (M2.b 7, M4.b 5) | lane-signoff-7, top-route-16c | 3f74171, dc57c9d |
| LVS, lane and top | clean | clean, 24 shorts | lane-signoff-7, top-route-16c | 3f74171, dc57c9d |
| Scan shift at 25 MHz | every chain | 24 chains, 20,611 flops | top-route-16c | dc57c9d |
| Scan enables from scan_en | every scan flop and gate | both levels pass | top-route-16c, lane-route-6 | dc57c9d |

The size limits count cells without buffers and ties, and the top's count leaves the lanes out.
IR drop is static, at the workload's power.

## Closed

- Interface and design specifications, the design review table and the Python reference model.
- Full-size RTL of both levels (SAMPLES = 6), frozen at f960fcf with the outline from the placed lane.
- Self-checking testbench of four runs, with mutants and coverage in CI.
- `tb/inside.sh` checks the six-cycle fetch, the arbiter, the lane clock gates and the sampler windows inside the design.
- Constraints for both modes at both levels.
- Lane placed, scan-stitched (four chains of 831 flops), routed to GDS with its views, and signed off.
- Top scan: eight chains of its own with lockup latches, and all 24 chains shift clean at 25 MHz.
- Top floorplan for routing: closed SRAM bands with their own buffers, side columns at the spine ends (runs/gpc_top_floorplan.rst).
- Top clock tree: insertion within 5.1 ns and the sign-off clocks check met; flat skew is open.
- One port register set for each lane, in place of the registers that synthesis had merged.
- Antenna repair at global routing and a timing ECO on the routed layout (runs/gpc_top_closure.rst).
- The two-cycle path from word_bank to port_data, guarded by the assertion no_pending_write.
- Project scripts for what sign-off does not measure, each seen to fail once on a bad input.
- Fifth raster pair beside the east column, so the hub between the lanes' pin rows holds only logic (design review case 23).
- Antenna diodes at every lane input, carried in the lane's abstract: no top antenna net ends on a lane pin.
- Slew and capacitance repaired 25% under their limits; the ECO locks placed cells in its antenna round and trims the SRAM clocks to the top's mean.
- Scan paths into and out of the lanes are false in functional mode, backed by `scripts/scan_enable_check.py`.
- Lane clock buffers over 0.12 ns of slew made stronger after routing; the lane is signed off again.
- Runs repeat stage by stage at one thread count, and at 2 and 12 threads up to the tree (runs/repeatability.rst).

## Open

- Top routing: 88 markers and 48 shorts, at the fifth pair's south-west corner, its band's west end and the west column's lower band end; lvs 24 shorts, drc 12 markers.
- The ECO's antenna round restarts detailed routing (about 13,300 violations, 190 left after four iterations); 47 antenna nets remain.
- Top setup -0.566 ns at sign-off on SRAM read data into the merge, against +0.081 ns on the ECO's own extraction, which has no slow-corner RC scaling.
- Shift-mode hold -0.041 ns from s_axi_araddr[8]; the ECO repairs hold on the functional constraints only.
- Flat skew 0.728 ns (func) and 0.781 ns (shift) against 0.7: one clk_cfg flop on its own leaf buffer (u_cfg_registers.read_address[10], 3.617 ns) against flops at 2.889 ns.
- 11 slew pins (SRAM write data, worst 1.525 ns against 0.595) and 2 capacitance pins (400.1 fF against 300) at slow.
- Detailed routing's guide-tile iterations can run for tens of minutes on one thread, so routing stops at iteration 5 (3 in the ECO).
- No `make signoff` from a clean clone of the present commit has run; top-route-16c ran its ECO and finish stages again from top-route-16's routed database, with the flow's own stage targets.
- The arbiter's four-cycle wait bound has never bitten in `tb/inside.sh`.
- The top's scan stitching and leaf balancing repeat parts of the lane's hooks.
- The interface specification leaves open a lane stop in test mode, the merge order, the blank rule's RASTER_VALID clause, and the wait bound and fetch latency, which no port shows.

## Building

You need OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, Python 3 with NumPy and KLayout's Python module, and the
`signoff` command, which is the project's sign-off. `make` rebuilds every result into `build/`. Each
level's flow runs at the thread count that its config.mk pins, so that runs compare stage by
stage. Sign-off runs take `SIGNOFF_JOBS` cores (12).

| Command | What it does |
|---|---|
| `make ci` | The test command: model, four-state check, testbench, mutants, `tb/inside.sh`, lane placement with its scan and floorplan checks, early checks and coverage of both levels |
| `make bench` | The testbench on RTL at both levels |
| `make views` | Both levels to GDS and their hand-off views and manifest in `build/handoff/` |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on both levels, `tb/inside.sh` and the project checks (about 2.5 h) |
