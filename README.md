# Severn-GPC

Severn-GPC is the ground-projection symbol compositor of a DMD headlamp controller, on IHP SG13G2.
A host writes up to 16 road symbols over AXI4-Lite. The top draws them as 4-bit coverage into a
double-buffered 320 x 128 road-plane raster held in ten 512 x 64 SRAMs. Four identical warp lanes,
each hardened once and placed four times, project the raster onto their 288-row bands of the
1152 x 1152 mirror array at one mirror per clock, scale each mirror by a glare-free attenuation map,
and send eight bit-planes per 64 mirrors. The main clock runs at 119.44 MHz.

![Top by unit, top-route-24](runs/gpc_top_units.png)

**HEAD is not signed off at the top.** The lane is: lane-signoff-24 ended `SIGNOFF PASS gpc_lane:
29 passed` on the lane of top-route-24. The top's layout of top-route-24 passed every check but one
in the one whole top sign-off run whose verdict was read, top-signoff-24, which ended
`SIGNOFF FAIL gpc_top (not signed off): 30 passed; failed: record`: runs/signoff.csv still held
release 1.2's figures, and three of them moved by more than 2% (cells at synthesis 48,092 against
44,738, cell area 987,839 um2 against 966,966, excepted endpoints 324 against 326). A second whole
run with --record, top-signoff-24r, reached its record step, which runs after every other check, and
wrote the present runs/signoff.csv; its report and verdict line were lost with the build folder when
the machine was replaced, before they were read, so it counts for nothing but that file. No
SIGNOFF PASS of the top stands on this layout. Release 1.2, **ee8a656** (top-route-22), is the last
commit whose top ended SIGNOFF PASS; its figures are in runs/history.rst.

**Antennas on the GDS are open at the top.** Measured on the GDS with the metal and gates inside the
macros, each diode or driver counting only from the metal that joins it (`scripts/strict_antenna.py`,
a project check), the layouts of top-route-24's flow break the kit's antenna rule where
check_antennas and sign-off pass them: a clean build of 66b65dd, which has that flow, on eight nets
into the lanes at the top, the worst u_lane0/rd_data[45] at 1,047 on Metal4 against 200 (measured
with the same deck outside the project's runs, not repeated here), and its lane at one SRAM input
(lane-base-26: two gates at 201.6). HEAD's flow puts a diode beside each input of every SRAM and
every lane and beside each gate that a lane drives (runs/gpc_antenna_gds.rst). HEAD's lane passes the
check with no gate over the limit (lane-antenna-26) and lane sign-off (`SIGNOFF PASS gpc_lane:
28 passed`, top-route-26). No final top GDS of HEAD's flow exists: its ECO (top-route-26c) was
stopped in its second pass. On the top's routing before the ECO (top-route-26b, without fill) the
check finds 371 gates over the limit, the worst at 897.4 from Metal3 (top-antenna-26), and after the
ECO's first pass and antenna round 58, the worst at 636.7 from Metal3 (top-antenna-26p1). All of them
lie on top nets, 152 and then 24, none inside or at a macro, and check_antennas reports each of
them but one, place31223/A, which reads 200.0 on the GDS and 199.46 in check_antennas
(antenna-check-2, runs/gpc_antenna_gds.rst).

top-route-24 is a clean `make -j2 signoff` of ca78f55 in a fresh clone, but it did not run
unattended to its end: two session ends stopped it in the top's ECO. The ECO stage was started again
from the run's own routed database, and then taken up at its fourth pass from the checkpoint that its
third pass had left, by the pass resume mode of 7411b30 (whose flow stage is ca78f55's). The rest of
the flow (fill, final report and GDS merge) ran as `make finish`. Sign-off, the flat timing, the
project checks (`PROJECT CHECKS PASS`, the rail feed check on both final layouts among them) and the
hand-off views then ran over that build from a checkout of 7411b30. The run record is
runs/gpc_top_route24.rst. That build, its views among them, is gone with the machine; `make`
builds it again. top-route-25, a clean `make -j2 signoff` of 909071b (the same flow) on the new
machine, gave the lane file for file, `INSIDE PASS`, and top-route-24's figures at every top stage
up to the ECO (detailed routing in 1 h 38 min, the same violation count after each iteration), and
was stopped in the ECO's first pass by the session's end.

HEAD's RTL and constraints are those of ca78f55, and its flow is ca78f55's with the antenna diodes
above (67e78d2, 6f6c627). ca78f55's flow is release 1.2's with two changes:

- The hub's lane port data registers load only with their strobe (interface specification, Lane
  ports), with their own testbench `tb/port.sh`.
- The SRAM grid's halo is 4 um in place of 5 um (design specification, Power grid), so that the grid
  generator feeds the first rail beyond each raster SRAM edge at the strap pitch. In release 1.2's
  layout eight such rails, 831.6 um each, had no via stack at all (runs/gpc_top_rails.rst), which
  sign-off's ir check passed (VDD 0.30%, VSS 0.47%) while the flow's own IR analysis of its placement
  gave VSS 4.52% on the worst of them (top-rails-0). The rail feed step that fed them after the grid
  generator, `flow/top/rail_feeds.tcl`, is no longer in the build; it runs at eec26fd.

Between ca78f55 and HEAD come only the antenna diodes and `scripts/strict_antenna.py` with
`scripts/routed_gds.sh` and `scripts/antenna_gates.tcl`, the ECO's pass resume mode (`flow/top/eco.tcl` with
`flow/top/eco_resume.tcl`, ECO_RESUME_FROM_PASS), which the flow's own ECO stage does not take, the
gate slack table generator, `scripts/ir_model_probe.tcl` and `flow/top/rail_feeds.tcl`, which
neither make nor CI runs, runs/signoff.csv, documents and run records.

Release 1.3's power work (bank clock gates, a clock tree of smaller buffers and a power goal of
100 mW) is not in the build: top-probe-23h, which held it, missed setup by 1.091 ns at global route,
and no layout run took it through routing. Its records stay in runs/ (gpc_top_power.rst,
gpc_top_power_estimate.rst, gpc_top_gating.rst, gpc_top_tree_buffers.rst, bank_duty.rst) with the
scripts that made them (`scripts/bank_duty.sh`, `scripts/power_estimate.sh`); neither `make signoff`
nor `make ci` runs them.

## Targets

Each figure names its run (runs/runs.rst) and commit; runs/history.rst keeps earlier ones. The
layout figures come from top-route-24, the run of ca78f55 above, and the sign-off figures from its
sign-off runs at 7411b30 (lane-signoff-24, and top-signoff-24, whose figures runs/signoff.csv
records); the flat timing and the project checks ran from the same checkout. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. Flat figures come from the
project's timing over both netlists with each lane copy's parasitics.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Band time (bench_band_cycles) | 331,776 cycles | 331,776 | top-signoff-24 | 7411b30 |
| Testbench runs, top | all pass | 4 of 4, and the gate-level runs on the synthesized and final netlists | top-signoff-24 | 7411b30 |
| Lane stop, reset and restart mid-field (stop_restart) | other lanes bit-exact throughout | passes on RTL and on the final netlist; `INSIDE PASS` | top-signoff-24, top-route-24 | 7411b30, ca78f55 |
| Testbench runs, lane | all pass | 4 of 4 | lane-signoff-24 | 7411b30 |
| Mutants, top and lane | 26 of 30, 14 of 20 control | pass (top 28 of 30 and 19 of 20: 3 survivors; lane 90% and 90% control) | top-signoff-24, lane-signoff-24 | 7411b30 |
| Coverage, top | 90% lines and branches | 99.51% lines, 98.80% branches | top-signoff-24 | 7411b30 |
| Coverage, lane | 90% lines and branches | 100% lines, 99.67% branches | lane-signoff-24 | 7411b30 |
| Lane size | 30,000 planned | 12,876 at synthesis (11,973 without buffers and ties) | lane-signoff-24 | 7411b30 |
| Top size | 90,000 planned | 48,092 at synthesis (36,808 without buffers and ties; runs/size.rst by unit, release 1.2) | top-signoff-24 | 7411b30 |
| Lane sign-off | SIGNOFF PASS | HEAD's lane: SIGNOFF PASS (28 passed, lock not compared) in top-route-26's own make; top-route-24's lane: SIGNOFF PASS (29 passed) | top-route-26, lane-signoff-24 | 67e78d2, 7411b30 |
| Top sign-off | SIGNOFF PASS | not met: SIGNOFF FAIL, 30 passed, failed record alone (release 1.2's figures in runs/signoff.csv); the run with --record that wrote its figures (top-signoff-24r) was not read to its verdict | top-signoff-24, top-signoff-24r | 7411b30 |
| Lane setup and hold, sign-off | 0 ns | HEAD's lane: +0.831 ns, hold +0.027 ns; top-route-24's lane: +0.821 ns, hold +0.030 ns | top-route-26, lane-signoff-24 | 67e78d2, 7411b30 |
| Top setup, sign-off | 0 ns | +0.014 ns (bp_ready into the output merge's skid_live[2]) | top-signoff-24 | 7411b30 |
| Top hold, sign-off | 0 ns | +0.047 ns at fast in both modes (fetch hub queue entry_bank[2][0] into the next entry's scan input) | top-signoff-24 | 7411b30 |
| Setup and hold, flat | 0 ns | setup +0.009 ns; hold +0.047 ns func and shift at fast | top-route-24 | 7411b30 |
| Lane utilization | 52% | 52.1% routed (46.9% placed) | top-route-24 | ca78f55 |
| Outline | 1.6:1, 8,833,400 um2 | 1.59:1, 8,833,312 um2 | top-route-24 | ca78f55 |
| Channel between lanes | 30 um | 29.76 um | top-place-3 | 780e50f |
| clk_px insertion, flat | 5.1 ns | 3.935 ns in both modes | top-route-24 | 7411b30 |
| clk_px skew, flat | 0.7 ns | 0.551 ns func, 0.500 ns shift (earliest clk_cfg's write_address[9] at 3.197 ns in func and 3.248 ns in shift, latest lane 3's port register lane_map_y_offset[7] at 3.748 ns) | top-route-24 | 7411b30 |
| Recovery and removal, flat | met, every domain and mode | met on 4,729 pins, worst recovery +3.367 ns (func, slow), removal +0.236 ns (shift, fast) | top-route-24 | 7411b30 |
| IR drop, lane | 1.5% per rail | HEAD's lane: VDD 0.075%, VSS 0.054%; top-route-24's lane: VDD 0.059%, VSS 0.058% | top-route-26, lane-signoff-24 | 67e78d2, 7411b30 |
| IR drop, top | 1.5% per rail | sign-off VDD 0.37%, VSS 0.33% at the workload's power; the flow's final report VDD 1.49%, VSS 0.78% at its own activity, with the platform's wire-estimate resistances (see Open) | top-signoff-24, top-route-24 | 7411b30, ca78f55 |
| Power, top | - | 124.0 mW on the workload | top-signoff-24 | 7411b30 |
| Global route overflow, top | 0 | HEAD's flow: 11 (Metal3 2, Metal5 9); top-route-24: 1 (Metal5) | top-route-26b, top-route-24 | 6f6c627, ca78f55 |
| Detailed route violations, top | 0 | 0 after routing (eight iterations) and after each of the ECO's routings; sign-off routing passed | top-route-24 | ca78f55, 7411b30 |
| Antenna nets (check_antennas), lane and top | 0 | 0 and 0; HEAD's lane 0 | lane-signoff-24, top-signoff-24, top-route-26 | 7411b30, 67e78d2 |
| Antennas on the GDS, each diode from its own metal (`scripts/strict_antenna.py`), lane and top | 0 gates over 200 | not met: HEAD's lane 0; HEAD's top no final GDS, 371 gates on its routing before the ECO and 58 after the ECO's first pass, all on top nets; 66b65dd's top 8 nets, worst 1,047 on Metal4 (measured outside the project's runs), its lane 2 gates at 201.6 | lane-antenna-26, top-antenna-26, top-antenna-26p1, lane-base-26 | 67e78d2, 6f6c627, 66b65dd |
| DRC markers, lane and top | 0 | 0 and 0 | lane-signoff-24, top-signoff-24 | 7411b30 |
| LVS, lane and top | clean | clean and clean | lane-signoff-24, top-signoff-24 | 7411b30 |
| Slew and capacitance, top | 0 pins | 0 at all three corners on the Liberty limits; 1 pin over the flow's own 1.0 ns transition limit (see Open) | top-signoff-24, top-route-24 | 7411b30 |
| Scan shift at 25 MHz | every chain | 24 chains, 20,611 flops | top-route-24 | 7411b30 |
| Scan enables from scan_en | every scan flop and gate | both levels pass | top-route-24 | 7411b30 |
| Unattended run of the committed flow | SIGNOFF PASS | not met: top-route-24 was stopped twice in the ECO and taken up again (above); release 1.2's top-route-22 was the last unattended run | top-route-24 | ca78f55 |
| Clean `make signoff` | runs to its end | not in one session: top-route-24 took the top to its ECO, then the ECO 5 h 45 min and 53 min from its pass-3 checkpoint; top-route-25 reached the ECO in 3 h 44 min on the new machine (detailed routing 1 h 38 min); HEAD's flow: top-route-26 (67e78d2) stopped at the top's global route, and top-route-26b, the top of 6f6c627 on top-route-26's lane, routed to 0 violations in 1 h 33 min and was stopped at the start of its ECO | top-route-24, top-route-25, top-route-26, top-route-26b | ca78f55, 909071b, 67e78d2, 6f6c627 |

The size limits count cells without buffers and ties, and the top's count leaves the lanes out.
IR drop is static.

## Closed

- The interface specification states idle imu_ready, the edge at which a register write takes
  effect, the next access after a response, FIELD_LENGTH below the running timer, the blank first
  field after reset, the active set after reset, a status event against its clear, a DESC write at a
  committing field start, a map completing at a field start, and the lane's field_start, mask and
  out_credit timing; the integration notes allow clk_imu and clk_msk to stop in functional mode.
- Interface and design specifications, the design review table and the Python reference model.
- Full-size RTL of both levels (SAMPLES = 6), frozen at f960fcf with the outline from the placed lane.
- Self-checking testbench of four runs, with mutants and coverage in CI.
- `tb/inside.sh` checks the six-cycle fetch, the arbiter, the lane clock gates and the sampler windows inside the design.
- `tb/hub.sh` (`make hub`, in `make ci`) drives the fetch hub alone until requests wait the whole four-cycle bound (reached 8,666 times), checks the arbiter rules and every returned word, and fails three mutated copies of the hub, among them the sign-off's fetch_address survivor.
- `tb/port.sh` (`make port`, in `make ci`) runs the whole top over four fields and checks at each lane's pins that map_*, the map write and rd_data change only with their strobes, that each field_start and map write carries the value of the registers, the pitch and the mask stream, and that lane 1, left out of field 3, keeps its field 2 map_* throughout; all 15 bands match the model, and six one-line mutants of the hub's port registers each fail their rule (port-bench-1, 53 s).
- Constraints for both modes at both levels.
- Lane placed, scan-stitched (four chains of 831 flops), routed to GDS with its views, and signed off.
- Top scan: eight chains of its own with lockup latches, and all 24 chains shift clean at 25 MHz.
- Top floorplan for routing: closed SRAM bands with their own buffers, side columns at the spine ends (runs/gpc_top_floorplan.rst).
- Top clock tree: insertion within 5.1 ns, the sign-off clocks check met, and flat clk_px skew 0.669 ns: after routing the ECO brings the top's clk_px flops into a 0.55 ns window by delay cells in the tree, clk_cfg 0.25 ns before the mean and clk_imu and clk_msk to it after their test clock muxes, and each SRAM and lane to the mean in both directions (top-route-18d).
- One port register set for each lane, in place of the registers that synthesis had merged.
- Antenna repair at global routing and a timing ECO on the routed layout (runs/gpc_top_closure.rst).
- The two-cycle path from word_bank to port_data, guarded by the assertion no_pending_write.
- Project scripts for what sign-off does not measure, each seen to fail once on a bad input.
- `scripts/strict_antenna.py` judges the antennas of a GDS with the metal and gates inside the macros,
  each diode or driver counting only from the metal that joins it; it fails a gate whose diode only
  Metal3 joins, which the kit's deck passes (antenna-check-1), and runs in the project checks on the
  lane's and the top's GDS.
- A diode beside each SRAM input in the lane; HEAD's lane passes `scripts/strict_antenna.py`
  (lane-antenna-26), where 66b65dd's lane had two gates over the limit (lane-base-26).
- Fifth raster pair beside the east column, so the hub between the lanes' pin rows holds only logic (design review case 23).
- Antenna diodes at every lane input, inside the lane, carried in the lane's abstract.
- Slew and capacitance repaired 25% under their limits; the ECO locks placed cells in its antenna round and trims the SRAM clocks to the top's mean.
- Scan paths into and out of the lanes are false in functional mode, backed by `scripts/scan_enable_check.py`.
- Lane clock buffers over 0.12 ns of slew made stronger after routing; the lane is signed off again.
- Runs repeat stage by stage at one thread count, and at 2 and 12 threads up to the tree; top-route-18 parts from top-route-17 at global placement only because the lane's slow and fast views were written again during top-route-17's placement, which a repeat with the earlier views reproduced exactly (runs/repeatability.rst).
- The ECO extracts as sign-off does (cut resistances, capacitance scaled per corner), and its slack equals sign-off's (top-route-16d).
- Shift-mode hold at the ports: the ECO gives the stopped domains' ports shift mode's budget; every port meets hold in both modes.
- A 1.0 ns transition limit in the flow's constraints buffers long nets at every stage.
- Top setup and hold met at sign-off (+0.014 and +0.047 ns in top-signoff-24), and in flat timing in both modes.
- The ECO's passes alternate with antenna rounds until one changes nothing and check_antennas finds no antenna net; it finds none at the top (top-signoff-24). The GDS is another matter (Open).
- The ECO's electrical step sizes drivers on the extracted wires, in rounds, in a session of its own: no pin over a slew or capacitance limit at any corner.
- Routing, drc and lvs clean at the top; the ECO routes a short that comes back with a keep-out around it.
- Lane and top hooks share their common code in flow/common; the lane flow gives the same databases through the tree.
- Lane views and hand-off SPEF extracted as sign-off does; `make handoff` writes both levels with a manifest.
- Whole sign-off runs of both levels with the release bars (`signoff run --release`): SIGNOFF PASS at both levels on release 1.0's build (top-route-20: lane 29 passed, top 31 passed) on release 1.1's (top-route-21: lane 29 passed, top 31 passed in top-signoff-21r) and on release 1.2's (top-route-22: top 31 passed against its own record in top-signoff-22s).
- Release 1.0: a clean `make -j2 signoff` of 72e48c7 ran to its end (top-route-20): SIGNOFF PASS at both levels, `INSIDE PASS`, PROJECT CHECKS PASS, and every stage's database the same as in the earlier runs of the same scripts (runs/repeatability.rst); the flow's own make runs one target at a time, so that make -j2 gets past the floorplan.
- Release 1.1: detailed routing runs to its end without an iteration cap; the clean `make -j2 signoff` of 7b4884e (top-route-21) routed to 0 violations in eleven iterations and signed off both levels, and gave top-route-18-dr's routing and top-route-18f's layout file for file.
- Release 1.2: the ECO's detailed routings run to their end without the caps of 3 and 8 iterations; the clean `make -j2 signoff` of ee8a656 (top-route-22) ended each of the ECO's twelve routings at 0 violations, signed off both levels with top setup +0.062 ns, and gave the ECO probe top-route-21p's layout file for file at 12 threads against its 3.
- The rails beside the raster SRAMs are fed at the strap pitch: with the SRAM grid's 4 um halo the
  grid generator builds the via stacks on the first rail beyond each SRAM edge and extends the straps
  above the side columns to it. `scripts/rail_feed.py` fails on release 1.2's placement (top-rails-0,
  eight unfed runs) and passes on top-route-24's floorplan, placement and final layouts of both
  levels; sign-off's drc passed the stacks inside the old halo (top-signoff-24).
- The flow of HEAD laid out to a finished layout and handed off: top-route-24's layout (ca78f55's flow,
  its ECO taken up by 7411b30's pass resume mode) passed lane sign-off (lane-signoff-24), every check
  of the top's sign-off but record (top-signoff-24), the flat timing, every project check and
  `flow/top/handoff.sh` (24 files in the manifest, 972 s); both IR analyses of the final layout and
  the cause of their difference are in runs/gpc_top_route24.rst. The top's sign-off is open (below).
- Reset distribution report (doc/reset_distribution.rst), integration notes (doc/integration.rst) and the lane clock stop and restart sequence in the design specification.

## Open

- Antennas on the top's GDS. The layouts of top-route-24's flow break the kit's rule at lane inputs,
  measured with the macros' metal and gates and each diode counting from its own metal;
  check_antennas and sign-off do not see it, since the abstracts carry neither. HEAD's flow puts a
  diode beside each input of the ten SRAMs, in their bands at the floorplan, beside each lane input
  and beside each gate that a lane drives (runs/gpc_antenna_gds.rst). No final top GDS of HEAD's flow
  exists: the ECO of top-route-26c stopped with the session in its second pass; its checkpoint after
  the first pass stays in that build folder, outside the repository, for ECO_RESUME_FROM_PASS = 2
  while the folder lasts. Its routing breaks the rule on
  152 top nets before the ECO (top-antenna-26) and on 24 after the first pass and antenna round
  (top-antenna-26p1), none at a macro. The ECO's antenna rounds repair to check_antennas' own limit
  with no margin, and place31223/A stays at 200.0 on the GDS (199.46 in check_antennas), so the
  final GDS can keep a gate at the limit. The diodes' joins to their pins are not steered to a
  layer, so only the GDS check shows whether each protects its pin. The first global route of HEAD's top overflows by 11 (Metal3 2,
  Metal5 9; top-route-26b) against 1 in top-route-25. The top's own abstract carries no antenna
  values; the integration notes ask for diodes at its pins.
- `make top-final` (and every target after it) in a built folder writes the lane's views again, whose
  new dates make the top's flow run again from synthesis, though its databases through the I/O
  placement came out the same by checksum (top-route-26c): make follows dates there, not content. Running the flow's `finish` target of the
  top alone avoids it.
- The top is not signed off on HEAD's layout. Its one whole sign-off run read to its end,
  top-signoff-24, failed record alone, on release 1.2's figures; top-signoff-24r wrote the new record
  but its verdict was lost with the machine. top-route-25 built the layout again from 909071b, whose
  flow is top-route-24's, up to the ECO, where the session's end stopped it; the ECO alone took over
  six hours in top-route-24, so it does not fit in one session with the stages before it. Until a
  sign-off run ends SIGNOFF PASS on the top, ee8a656 (release 1.2) is the last commit with a
  signed-off top.
- top-route-24 did not run unattended to its end: two session ends stopped it in the top's ECO, and
  its layout comes from the ECO stage started again on its own routed database and then taken up at
  its fourth pass from its pass-3 checkpoint (runs/gpc_top_route24.rst). The pass resume mode sets
  the shift-mode port budgets again on the checkpoint, so the layout need not equal that of an
  unbroken stage, and no run of ca78f55 or of HEAD has gone from synthesis to sign-off in one go.
- Setup margins are thin: +0.014 ns at sign-off (bp_ready into the output merge's skid_live[2]) and
  +0.009 ns in flat timing, at slow.
- One pin breaks the flow's own 1.0 ns transition limit (the flow's constraints; sign-off's electrical
  check on the Liberty limits passed): eco_electrical_21/A at 1.52 ns, whose net from wire38094
  (sg13g2_buf_16) spans 652 um in x but has 3,536 um of routed wire. Each electrical round put a
  buffer beside the load that was over, which did not shorten that wire.
- The flow's IR analysis and sign-off's differ by four on the worst VDD node, the same node in both
  (Metal1 rail y = 1413.72 um between the stacks at x = 665.3 and 740.9 um, under four clock tree
  sg13g2_buf_16): the flow's final report gives VDD 1.49% and VSS 0.78% at its own activity (178 mW
  at slow), sign-off VDD 0.37% and VSS 0.33% at the workload's (124 mW at typical). The flow's
  analysis takes the resistances that the platform's set_layer_rc gives for wire estimates (Metal1
  1.367 ohm a square, ten times the technology LEF's 0.135; cuts 2 ohm against 20), sign-off the
  technology LEF's. With the technology LEF's resistances the flow's own analysis at its own activity
  gives VDD 0.38% and VSS 0.32%, at sign-off's worst nodes (top-probe-24j, `scripts/ir_model_probe.tcl`;
  runs/gpc_top_route24.rst). Sign-off's figure is the signed-off one; the flow's final report still
  reads the estimate resistances.
- Detailed routing of HEAD's layout is slow: the route stage took 94 minutes (31 for the routing
  that release 1.2 gives, top-route-18-dr) and the ECO's first routing 2 h 18 min in twenty
  iterations, where release 1.2's twelve ECO routings ended at 0 in 2 to 9; the ECO's routings after
  its third pass took 4 to 8 minutes each. From the fourth iteration on, one worker tile runs for 6 to
  45 minutes an iteration on one thread while the others wait, until the router's stubborn-tile
  iteration clears what is left. The route stage's markers lay at the west corners of half 0 bank 2,
  between signal nets but for two against a core grid stack on a rail that the 5 um halo fed too;
  none is on a rail that the 4 um halo feeds. In top-route-25's placement the hub is packed at 45 to
  90% across its width and at 60 to 100% south and west of half 0 bank 2, against a placement
  density of 0.45. The cause of the slow tiles is not known (runs/gpc_top_route24.rst).
- Release 1.3's power work (bank clock gates, smaller tree buffers, the 100 mW goal) is not in the
  build; top-probe-23h missed setup by 1.091 ns at global route with it.
- `flow/top/eco_resume.tcl` with ECO_RESUME_FROM_ECO or ECO_RESUME_FROM_SHORTS takes up the ECO
  layouts of top-route-17b (3c5588f) and top-route-17c (1914af6); neither make nor CI runs these
  modes, and they have not run since top-route-17d (ec675e0). With ECO_RESUME_FROM_PASS = N (since
  d80e7c3) it takes up the ECO's passes at pass N from the checkpoint of pass N - 1, for a run that a
  session stop broke; it ran on a stand-in checkpoint (top-probe-24r) and in top-route-24 from pass 4
  (7411b30), and neither make nor CI runs it.
- Each ECO pass judges the nets that it makes without parasitics, so top-route-18d's first three passes left undersized buffers that the next pass sized, and the passes ran to their cap of six. In top-route-24 setup read -0.080, -0.220 and -1.745 ns after passes 1 to 3 (the last from wire38227, an sg13g2_buf_1 that a pass had put on a net of 0.528 pF), before passes 4 to 6 and the electrical step brought it to +0.056 ns; top-route-18e, with placement estimates and setup repair without buffers, converged faster but was not run to the end (runs/gpc_top_eco_closure.rst).
- The ECO of 5fb2cad stopped in top-route-18's first antenna round (DRT-0206 on a clock net whose wires its clock antenna buffers had taken off); since 9d39f7d such pins get diodes, and the router's cause is not found.
- Global routing overflows by 2 on Metal3 in top-route-22 and by 1 on Metal5 in top-route-24; detailed routing routes it clean in both.
- `make views` and `make handoff` are not incremental: in top-route-20's finished build, `make handoff` began the lane's GDS merge again (stopped at once), since its lane and top targets always run and the lane's klayout.lyt, written again by the views step, is newer than 6_final.def. top-route-20's hand-off views were written by `flow/top/handoff.sh` alone.
- The sign-off's mutant check still lists three survivors at the top, since it runs the testbench alone; `tb/inside.sh` catches all three (runs/history.rst), and `tb/hub.sh` the fetch_address one.
- The hub's word and request registers load only with out_valid and fetch_valid, but no port shows it: the merge queue and the fetch queue use their content only with word_valid and request_valid, so a copy that loads them in every cycle passes `tb/port.sh` (port-probe-1). In the same bench the check that a lane left out of a field keeps its map_* never fails first on a mutant, since the port register rule sees such a change in the same cycle.
- The arbiter's four-cycle wait bound is reached only in the fetch hub's own bench (`tb/hub.sh`), never in the full-chip runs of `tb/inside.sh`.
- The interface specification leaves open a lane stop in test mode and whether the merge's round-robin order between lanes may be checked. The wait bound and the six-cycle fetch, which no port shows, are checked inside the design by `tb/inside.sh` and `tb/hub.sh`.

## Building

You need OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, Python 3 with NumPy and KLayout's Python module, and the
`signoff` command, which is the project's sign-off. `make` rebuilds every result into `build/`. Each
level's flow runs at the thread count that its config.mk pins, so that runs compare stage by
stage. Sign-off runs take `SIGNOFF_JOBS` cores (12).

| Command | What it does |
|---|---|
| `make ci` | The test command: model, four-state check, testbench, mutants, `tb/inside.sh`, the fetch hub and lane port register benches, lane placement with its scan and floorplan checks, early checks and coverage of both levels |
| `make bench` | The testbench on RTL at both levels |
| `make hub` | The fetch hub's own testbench, and its three mutants, which it must fail |
| `make port` | The lane port register testbench on the whole top, and its six mutants, which it must fail |
| `make views` | Both levels to GDS and their hand-off views and manifest in `build/handoff/`; in a build that is already finished, run `flow/top/handoff.sh` instead (see Open) |
| `make doc-tables DOC_RUN=...` | The pin table and the reset report's tables from a finished sign-off run |
| `make -j2 signoff` | Every level from a clean checkout to GDS, `signoff run` on both levels, `tb/inside.sh` and the project checks; under `-j2` `tb/inside.sh` and the lane's sign-off run beside the top's flow (3 h 45 min in top-route-20) |
| `python3 scripts/strict_antenna.py GDS --top CELL` | The antenna check of a GDS with the macros merged in, each diode or driver counting only from the metal that joins it (runs/gpc_antenna_gds.rst); the project checks run it on both levels' final GDS, and `scripts/routed_gds.sh` writes the top's routed layout before the ECO as a GDS for it; about 10 minutes for the lane |
| `ANTENNA_ODB=DB ANTENNA_GATES=FILE ANTENNA_OUT=OUT openroad -no_init -exit scripts/antenna_gates.tcl` | Names the instance, input pin (a guess from the pins' shapes, with its candidates), net and driver of each gate in the list that `scripts/strict_antenna.py --gates FILE` writes (the project checks write `gates.txt` beside each report), on the layout whose GDS was checked |
| `scripts/power_estimate.sh --db ODB --run NAME --out DIR` | The top's power at the typical corner on the workload's activity, from a placed, clock-tree or routed database (`--spef` for extracted parasitics, `--lane-mw` for the lanes' figure), by part, unit, clock and tree level; about 12 minutes (runs/gpc_top_power_estimate.rst) |
