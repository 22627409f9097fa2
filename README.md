# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Top by unit, top-route-17](runs/gpc_top_units.png)

The design is **not signed off**. The lane is signed off (SIGNOFF PASS in lane-signoff-7). The top
was built unattended from synthesis to GDS in top-route-17 and handed off from it. Its whole sign-off
run passed 24 checks and ended SIGNOFF FAIL only on the pending row for drc, which had nothing failing
(the deck found no marker); that row is removed, which leaves SIGNOFF OPEN. Setup and hold slack,
slew and capacitance, antenna, routing and lvs stay open, each listed in signoff/pending with its
figure. Routing and lvs are down to one short.
runs/gpc_top_eco_closure.rst records how it got there. A CI dry run from a clean clone passed on
655ca03; the commits after it change documents only.

## Targets

Each figure names its run (runs/runs.rst) and commit, and runs/history.rst keeps earlier ones.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. Flat
figures come from the project's timing over both netlists with each lane copy's parasitics.
top-route-17 ran the flow unattended from synthesis to GDS, started at 3b6041e; each stage reads the
flow's files as it starts, so its ECO ran 576e030's, and its stages from the resize after global
placement read the lane views of 9add7f2 (runs/gpc_top_eco_closure.rst). Its sign-off run, project
checks, tables and hand-off views ran at 576e030; later commits change documents and scripts that
report, not the flow.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Band time (bench_band_cycles) | 331,776 cycles | 331,776 | top-route-17 | 576e030 |
| Testbench runs, top | all pass | 4 of 4, and the gate-level runs | top-route-17 | 576e030 |
| Testbench runs, lane | all pass | 4 of 4 | lane-signoff-7 | 3f74171 |
| Mutants, top and lane | 26 of 30, 14 of 20 control | pass (3 survivors at the top) | top-route-17, lane-signoff-7 | 576e030, 3f74171 |
| Coverage, top | 90% lines and branches | 99.51% lines, 98.78% branches | coverage check | 8f0b289 |
| Coverage, lane | 90% lines and branches | 100% lines, 99.67% branches | coverage check | 8f0b289 |
| Lane size | 30,000 planned | 12,876 at synthesis | lane-signoff-7 | 3f74171 |
| Top size | 90,000 planned | 44,738 at synthesis (runs/size.rst by unit) | top-route-17 | 576e030 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, figures recorded | lane-signoff-7 | 3f74171 |
| Top sign-off | SIGNOFF PASS | 24 passed, 5 open, drc clean; FAIL on the drc pending row, since removed | top-route-17 | 576e030 |
| Lane setup and hold, sign-off | 0 ns | +0.821 ns, hold +0.030 ns | lane-signoff-7 | 3f74171 |
| Top setup, sign-off | 0 ns | -0.569 ns, 37 endpoints (bank 3's read into its capture flops) | top-route-17 | 576e030 |
| Top hold, sign-off | 0 ns | -0.096 ns at fast, 2 endpoints (bank 3's A_DIN); ports met in both modes | top-route-17 | 576e030 |
| Setup and hold, flat | 0 ns | setup -0.569 ns; hold -0.096 ns at fast in both modes | top-route-17 | 576e030 |
| Lane utilization | 52% | 52.1% routed (46.9% placed) | lane-route-6 | 3f74171 |
| Outline | 1.6:1, 8,833,400 um2 | 1.59:1, 8,833,312 um2 | top-route-17 | 576e030 |
| Channel between lanes | 30 um | 29.76 um | top-place-3 | 780e50f |
| clk_px insertion, flat | 5.1 ns | 3.939 ns in both modes | top-route-17 | 576e030 |
| clk_px skew, flat | 0.7 ns | 0.867 ns in both modes (bank 3's SRAM clock) | top-route-17 | 576e030 |
| Recovery and removal, flat | met, every domain and mode | met on 4,729 pins, worst removal +0.202 ns (shift, fast) | top-route-17 | 576e030 |
| IR drop, lane | 1.5% per rail | VDD 0.059%, VSS 0.058% | lane-signoff-7 | 3f74171 |
| IR drop, top | 1.5% per rail | VDD 0.294%, VSS 0.456% | top-route-17 | 576e030 |
| Power, top | - | 123.4 mW on the workload | top-route-17 | 576e030 |
| Global route overflow, top | 0 | 5 | top-route-17 | 3b6041e |
| Detailed route violations, top | 0 | 47 after routing, 147 after the ECO; sign-off 1 short | top-route-17 | 576e030 |
| Antenna nets, lane and top | 0 | 0 and 3 (worst ratio 326.49) | lane-signoff-7, top-route-17 | 3f74171, 576e030 |
| DRC markers, lane and top | 0 | 0 and 0 | lane-signoff-7, top-route-17 | 3f74171, 576e030 |
| LVS, lane and top | clean | clean, 1 short | lane-signoff-7, top-route-17 | 3f74171, 576e030 |
| Slew and capacitance, top | 0 pins | 11 slew (worst 1.247 ns), 1 capacitance pin at slow | top-route-17 | 576e030 |
| Scan shift at 25 MHz | every chain | 24 chains, 20,611 flops | top-route-17 | 576e030 |
| Scan enables from scan_en | every scan flop and gate | both levels pass | top-route-17, lane-route-6 | 576e030 |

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
- The ECO extracts as sign-off does (cut resistances, capacitance scaled per corner), and its slack equals sign-off's (top-route-16d).
- Shift-mode hold at the ports: the ECO gives the stopped domains' ports shift mode's budget; every port meets hold in both modes.
- A 1.0 ns transition limit in the flow's constraints buffers long nets at every stage.
- Routing to one short and drc clean at the top; antenna from 47 nets to 3.
- Lane and top hooks share their common code in flow/common; the lane flow gives the same databases through the tree.
- Lane views and hand-off SPEF extracted as sign-off does; `make handoff` writes both levels with a manifest.
- Reset distribution report (doc/reset_distribution.rst), integration notes (doc/integration.rst) and the lane clock stop and restart sequence in the design specification.

## Open

- Top setup -0.569 ns and hold -0.096 ns, and flat skew 0.867 ns: bank 3's SRAM clock arrives 0.84 ns after its capture flops', 0.36 ns of it from 16 antenna diodes that the ECO's rounds put on the SRAM clock net.
- 11 slew pins and 1 capacitance pin at slow: the ECO's repair passes did not converge, since each sizes its new buffers on nets without parasitics.
- 3 antenna nets, and one Metal5 short (routing and lvs) along the top edge of the middle pair's lower SRAM, where the ECO's routing stays at 147 violations.
- Each antenna round restarts detailed routing (about 14,000 violations in its first iteration).
- The route stage still stops detailed routing at iteration 5, since top-route-9's and -15's single-thread guide-tile iterations were never traced to a net; the ECO's routing now runs to iteration 8, which in top-route-17 took minutes and stalled at 147 violations.
- The sign-off's mutant check still lists three survivors at the top, since it runs the testbench alone; `tb/inside.sh` catches all three (runs/history.rst).
- No `make signoff` from a clean clone of the present commit has run, and release 1.0 is not made.
- The arbiter's four-cycle wait bound has never bitten in `tb/inside.sh`.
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
| `make doc-tables DOC_RUN=...` | The pin table and the reset report's tables from a finished sign-off run |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on both levels, `tb/inside.sh` and the project checks (about 2.5 h) |
