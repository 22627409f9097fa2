Clean run of ca78f55 (top-route-24)
===================================

top-route-24 is a clean ``make -j2 signoff`` of ca78f55 in a fresh clone with an empty build folder,
started at 20:29 UTC. ca78f55's flow is release 1.2's (3d81f59) with two changes: the hub's lane port
data registers load only with their strobe (rtl/top/gpc_lane_port.sv), and the SRAM grid's halo is
4 um in place of 5 um (flow/top/pdn.tcl). The bank clock gates, the smaller clock tree buffers, the
rail feed step after the grid and the power goal, which later commits had added, are not in it. The
session ended while the top's ECO ran, about 5 h 20 min into the run. The ECO stage was started again
in the same build on the next day, and taken up at its fourth pass in a third session (below); the
flow's ``finish`` target then wrote the fill, the final report and the GDS, and sign-off, the flat
timing, the project checks and the hand-off views ran over the build from a checkout of 7411b30.
Its figures, read from the flow's logs and the runs' reports:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Lane flow to GDS and views
     - done; the lane's flow, RTL and constraints are release 1.2's
   * - Lane sign-off
     - ``SIGNOFF PASS gpc_lane: 28 passed``
   * - ``tb/inside.sh``
     - ``INSIDE PASS`` (workload and stop_restart)
   * - Top synthesis
     - chip area 6,960,465 um2 with the SRAMs and lanes
   * - Top floorplan and placement
     - ``scripts/rail_feed.py``: ``RAIL FEED PASS`` on 2_floorplan.odb and on 3_place.odb
       (``705133b41ebc``), 0 runs longer than the 75.6 um pitch (runs/gpc_top_rails.rst)
   * - Clock tree
     - five sg13g2_buf_16 trunk stages as in release 1.2; after the hook's repair setup +0.049 ns,
       hold +0.100 ns over its margin (flow estimates)
   * - Global route
     - overflow 1 (Metal5); after repair setup -0.424 ns (half 1 bank 1 read_data[31]), hold met
       with 536 buffers
   * - Detailed route
     - 39,376 violations in the first iteration, 0 after the eighth (0th to 7th)
   * - ECO, before its passes (extracted)
     - functional mode setup -0.236 ns, hold -0.029 ns; shift mode setup -0.290 ns, hold -0.447 ns
       before the shift-mode port budgets that the first pass sets
   * - ECO, first pass
     - 237 new or resized cells, 534 nets routed again; routed to 0 violations in twenty iterations
       (2 h 18 min) once the stage was started again (below)
   * - ECO, antenna round 1
     - 280 nets (302 pins) over the antenna rule after the first pass's routing; see below
   * - ECO, passes 2 to 6 and the electrical step
     - 140, 77, 32, 12 and 6 cells; three electrical rounds of 33, 8 and 3 cells; every routing to 0
       violations; setup +0.056 ns, hold +0.047 ns after the step (extracted, flow; below)
   * - Top finish (fill, final report, GDS merge)
     - 5 minutes; the final report's IR analysis VDD 17.9 mV (1.49%), VSS 9.34 mV (0.78%) at 178 mW
       (below)
   * - Lane sign-off from 7411b30's checkout (lane-signoff-24)
     - ``SIGNOFF PASS gpc_lane: 29 passed``; setup +0.821 ns, hold +0.030 ns, 13.48 mW, IR 0.059%
   * - Top sign-off from 7411b30's checkout (top-signoff-24)
     - ``SIGNOFF FAIL gpc_top (not signed off): 30 passed; failed: record`` in 1 h 49 min at 10 jobs:
       every check but record passed, and record failed on release 1.2's figures in runs/signoff.csv
       (below)
   * - Top sign-off with --record from 7411b30's checkout (top-signoff-24r)
     - reached its last check, record, and wrote runs/signoff.csv; its verdict was not read (below)
   * - Flat timing and project checks (``scripts/project_checks.sh``)
     - ``PROJECT CHECKS PASS``: scan shift of 24 chains and 20,611 flops, scan enables at both levels,
       ``RAIL FEED PASS`` on both final layouts, lane utilization 52.1%, TopMetal2 spacing at both
       levels, ``FLAT TIMING PASS``
   * - Hand-off views (``flow/top/handoff.sh``)
     - 24 files in the manifest, 972 s; each level's standalone constraints read back gave the
       project's worst setup and hold at every corner

The ECO stage started again
---------------------------

At 02:13 UTC on the next day the ECO stage was started again in the same clone and build folder, from
the run's own 5_2_route.odb, by the flow's ``finish`` target at the pinned 12 threads; make found
every earlier stage up to date and ran none of them again, and the lane's views were not written
again. The scripts were ca78f55's. The stage repeated the first attempt's figures: the same reports
before the ECO, the same 237 cells and 534 nets in its first pass, and the same violation count after
every routing iteration that both attempts finished.

The first pass's routing, iteration by iteration (violations after the iteration; minutes):

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Minutes
   * - 0 to 3
     - 12,126; 1,969; 1,631; 532
     - 3.5, 3.1, 1.0, 4.8
   * - 4 to 7
     - 452; 415; 369; 336
     - 7.5, 7.3, 4.9, 2.7
   * - 8 to 11
     - 336; 335; 287; 74
     - 8.6, 10.6, 30.8, 10.3
   * - 12 to 15 (the router's guide-tile iterations)
     - 63; 58; 58; 58
     - 10.5, 10.2, 6.4, 6.6
   * - 16 (the router's stubborn-tile iteration)
     - 3
     - 8.9
   * - 17 to 19
     - 3; 2; 0
     - under 0.5
   * - whole routing, with pin access
     - 0
     - 138

From the fourth iteration on, the router's CPU time is within a tenth of its elapsed time: a single
worker tile runs for most of each iteration while the other eleven threads wait. The route stage
shows the same: its iterations 5 and 6 (48 violations) took 27.7 and 26.5 minutes on one thread, and
its stubborn-tile iteration 7 then cleared them in 9 minutes. That stage's report after iteration 5
(5_route_drc.rpt-5.rpt, the only marker report written before a routing ends) puts all 48 markers at
the west corners of half 0 bank 2. Most are Metal2 and Metal4 shorts and spacing between x = 1920
and 2030 um and y = 868 and 945 um, west of and below the SRAM; the placement puts 389 cells there
(x = 1900 to 2016 um, y = 860 to 950 um, 48% of the area: 250 cells of logic with no unit in their
names, 77 placement buffers and 50 of lane 3's port registers). The rest are Metal5 and Metal2 shorts
among the SRAM's read_data pins at its north-west corner (x = 2013 to 2035 um, y = 1138 to 1147 um).
Two markers are Metal4 spacing between a signal net and the core grid's VSS via stack at x = 1988.3
um, y = 941.1 um, 27 um west of the SRAM and 7.6 um below it, a rail outside the old 5 um halo too;
the others lie between signal nets, and none is on a rail that the 4 um halo feeds. Why these tiles
take so long is not known, and the ECO's own routings write no marker report before they end.

The first pass left 280 nets (302 pins) over the antenna rule, and its antenna round put diodes on
them (none on a clock net). That round's routing went from 14,938 violations to 49 in eight
iterations (14 minutes), took 45.5 minutes over its guide-tile iteration 8 on one thread (49), and
6.8 minutes over its stubborn-tile iteration 9 (17), and ended at 0 after its sixteenth iteration
(1 h 44 min in all); 34 nets (35 pins) were still over the rule. The checkpoint after the first pass
(5_3_eco_pass1.odb and its extraction, written at 06:24 UTC) read setup -0.080 ns, hold +0.035 ns and
setup TNS -0.217 ns (the flow's extraction, functional mode with the shift-mode port budgets), with
slew up to 4.15 ns against 1.0 ns on nets that the pass made or the antenna round routed again,
which only the next pass sees extracted. The second pass added or resized 140 cells (the slew,
capacitance and fanout repair resized 63 and put 68 buffers on 180 nets) and routed 253 nets again, to
0 violations in nine iterations (20 minutes). Its antenna round, on 49 nets (51 pins, three diodes on
clock nets), routed to 0 in seven iterations, with 5 nets left over the rule. After the second pass
the extraction read setup -0.220 ns, hold +0.047 ns, TNS -4.002 ns. The third pass added or resized
77 cells and routed 148 nets to 0 in four iterations, and its antenna round left 1 net. After it the
extraction read setup -1.745 ns, hold +0.046 ns, TNS -3.278 ns: the passes had not converged. The
fourth pass (32 cells, 57 nets) was routing when the run was stopped with the session at about
07:58 UTC, 5 h 45 min into the restarted stage. The checkpoints after the first, second and third
passes (5_3_eco_pass1 to 3, the last written at 07:40 UTC) stay in the build folder, from which
ECO_RESUME_FROM_PASS = 4 (below) takes the ECO up.

The ECO's passes write a checkpoint of the layout and its extraction when each begins
(5_3_eco_passN.odb for the pass before). Since d80e7c3, ``flow/top/eco_resume.tcl`` with
ECO_RESUME_FROM_PASS = N takes up the passes at pass N from pass N - 1's checkpoint in a new session
and runs the rest of the ECO stage as the flow does. top-probe-24r ran it on a stand-in checkpoint
(the run's 5_2_route.odb and its extraction, copied as pass 1's) at 4 threads: it loaded the
checkpoint, set the shift-mode port budgets again, repaired the same 237 cells and routed their 534
nets to the same 12,126 violations after the first iteration as the ECO stage, and was stopped
there. With a pass number of 1, and with one whose checkpoint is missing, it stops with an error.

The ECO taken up at its fourth pass
-----------------------------------

In a third session, at 14:23 UTC, ``flow/top/eco_resume.tcl`` with ECO_RESUME_FROM_PASS = 4 took
the ECO up in the same clone and build folder from the checkpoint after the third pass
(5_3_eco_pass3.odb and its extraction), at the pinned 12 threads. The clone's flow was ca78f55's
with ``flow/top/eco.tcl`` and ``flow/top/eco_resume.tcl`` taken from 7411b30, whose flow stage runs
as ca78f55's; every other file, the lane's views among them, stayed as the run had left it. The new
session read the checkpoint at the figures that the stage had reported after its third pass: setup
-1.745 ns, hold +0.046 ns, TNS -3.278 ns.

That setup miss was one net. u_rasterizer.port_data[40] reaches A_DIN[40] of both halves' bank 2
through wire38227, an sg13g2_buf_1 that an earlier pass had put on a long net and judged on pin
loads alone; extracted, it drove 0.528 pF, with 3.34 ns of slew at its output and 4.80 ns at the
SRAM pins, and the SRAM's setup time at that slew is 3.631 ns (read on the checkpoint with the
extraction loaded, functional mode, slow corner). The later passes and the electrical step, which
sizes drivers on the extraction, took it back:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Nets routed again
     - Violations after each routing iteration
     - Setup, hold after the step (ns)
   * - pass 4
     - 32
     - 57
     - 1,264; 75; 27; 0; antenna round on 2 nets (3 diodes on clock nets): 55; 1; 0, none left
     - -1.018, +0.046
   * - pass 5
     - 12
     - 21
     - 590; 28; 24; 0; no antenna net
     - +0.053, +0.046
   * - pass 6, the cap
     - 6
     - 10
     - 287; 7; 3; 0; no antenna net
     - +0.051, +0.046; 39 pins over a slew or capacitance limit
   * - electrical round 1
     - 33
     - 52
     - 1,142; 67; 23; 0; no antenna net
     - +0.056, +0.047; 9 pins over
   * - electrical round 2
     - 8
     - 14
     - 549; 3; 0; no antenna net
     - +0.056, +0.047; 3 pins over
   * - electrical round 3, the cap
     - 3
     - 5
     - 140; 2; 0
     - +0.056, +0.047 in both modes; 1 pin over

Each routing took 4 to 8 minutes, and the whole ECO ended with the fill at 15:17 UTC, 53 minutes
after the session began, with 0 shorts between signal nets after its last routing. The electrical step wrote
wire38227 up to sg13g2_buf_16 and put a buffer beside each SRAM pin. The pin left over is
eco_electrical_21/A, 1.52 ns against the flow's own 1.0 ns transition limit (the flow's constraints):
its net, from wire38094 (sg13g2_buf_16) to that buffer, spans 652 um in x and 42 um in y but has
3,536 um of routed wire. The net first drove place33088/A, and each electrical round put a buffer
beside the load that was over the limit (eco_electrical_9, 16 and 21, each driving the one before),
which did not shorten that wire. Sign-off's electrical check, on the Liberty limits, passed
it (below). The flow's ``finish`` target then ran fill, the final report and the GDS merge in 5
minutes.

Sign-off
--------

Both levels were signed off over the run's build from a checkout of 7411b30, whose RTL, constraints
and flow are ca78f55's but for the pass resume mode, with the locked limits compared.
lane-signoff-24 (``signoff run signoff/gpc_lane.toml``) ended ``SIGNOFF PASS gpc_lane: 29 passed``.
The top's first whole run, top-signoff-24 at 10 jobs, passed every check in 6,519 s, drc the last,
but record: runs/signoff.csv still held release 1.2's figures, and three of them moved by more than
2%: cells at synthesis 48,092 against 44,738 (the lane port registers' load enables are the only RTL
change between the two), cell area 987,839 um2 against 966,966, and excepted endpoints 324 against
326. top-signoff-24r ran the whole top again with --record at 12 jobs. It had passed every check up
to lvs when its log was last read, with drc running, and it reached record, which runs after every
other check has ended and wrote runs/signoff.csv with the same figures as top-signoff-24's. Its report
and verdict line were lost with the build folder when the machine was replaced, before they were
read, and so was the lane's run with --release (lane-signoff-24s). No SIGNOFF PASS of the top on
this layout has been read. The top's figures (top-signoff-24):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.014 (bp_ready into the output merge's ``skid_live[2]``)
     - +0.203
   * - func, typical
     - +1.573
     - +0.107
   * - func, fast
     - +2.443
     - +0.047 (the fetch hub's queue ``entry_bank[2][0]`` into ``entry_bank[2][1]``'s scan input)
   * - shift, slow
     - +17.837
     - +0.178
   * - shift, fast
     - +18.970
     - +0.047 (the same path)

Electrical: no pin over a slew, capacitance or fanout limit at any corner in either mode; the worst
slew is half 0 bank 2's A_DIN[42] at 0.551 ns against 0.595 ns at slow, and the worst capacitance
half 1 bank 3's A_DOUT[27] at 63.4 fF against 64 fF. Routing: 0 opens, 0 shorts, 0 router
violations on 58,858 signal nets; antenna 0 nets; lvs clean over 163,757 instances; drc 0 markers of
862 rules. Power 124.0 mW on the workload at typical; mutants 28 of 30 and 19 of 20 control with the
three survivors of earlier draws; coverage 99.51% lines, 98.80% branches.

Flat timing and project checks
------------------------------

``scripts/project_checks.sh`` ended ``PROJECT CHECKS PASS``. Its flat timing, over both netlists
with each lane copy's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - clk_px insertion, latest late edge (ns)
     - Skew (ns)
   * - func, slow
     - +0.009
     - +0.203
     - 3.935
     - 0.551 over clk_px and clk_cfg (earliest ``u_cfg_registers.write_address[9]`` at 3.197,
       latest lane 3's port register ``lane_map_y_offset[7]`` at 3.748)
   * - func, fast
     - +2.470
     - +0.047
     - 1.831
     - 0.319
   * - shift, slow
     - +17.837
     - +0.178
     - 3.935
     - 0.500 (earliest ``write_address[9]`` at 3.248)
   * - shift, fast
     - +18.970
     - +0.047
     - 1.831
     - 0.302

Recovery and removal are met on all 4,729 reset pins: worst recovery +3.367 ns (func, slow, clk_px
top), worst removal +0.236 ns (shift, fast). The means at the top's clk_px flops are 3.491 ns (func,
slow) and 1.546 ns (func, fast); the lanes' flops average 3.491 to 3.504 ns at slow. The rail feed
check found no rail run longer than the 75.6 um pitch and no unfed rail piece serving cells at either
level (top: 1,149 rail pieces, 7,633 feeds; lane: 229 pieces, 3,470 feeds).

IR drop of the final layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Analysis
     - Power
     - VDD
     - VSS
   * - Flow's final report (``make finish``: slow corner, no activity file)
     - 178 mW
     - 17.9 mV (1.49%), average 0.456 mV
     - 9.34 mV (0.78%), average 0.446 mV
   * - Sign-off's ir check (top-signoff-24: workload activity, typical corner)
     - 124 mW
     - 4.47 mV (0.37%) at clkbuf_leaf_116_clk_px_top_regs (681.84, 1413.21)
     - 3.97 mV (0.33%) at clkbuf_4_11_0_clk_px_top_regs (2870.16, 888.69)

Both put the worst VDD node at one place: the Metal1 rail at y = 1413.72 um, x = 673 to 724 um, in
the channel between half 0 bank 1 (top edge 1363.14 um) and half 1 bank 1 (bottom edge 1466.64 um),
under four sg13g2_buf_16 of the clk_px register tree (clkbuf_7_32_0, clkbuf_7_33_0, clkbuf_7_44_0
and clkbuf_leaf_116). The rail is one Metal1 shape from x = 10.08 to 2005.92 um, fed by a via stack
at every TopMetal1 strap, here at x = 665.3 and 740.9 um (top-probe-24i, which read the layout and the
flow's voltage file). The flow's worst VSS node lies among placement buffers between half 0 bank 2
and half 1 bank 3 at (2880, 1160); sign-off's just north of half 0 bank 3 (north edge 886.86 um).

The difference is the resistance model. The platform's set_layer_rc, which the flow sources at every
stage for its wire estimates, writes the estimate into each technology layer of the database: Metal1
8.54576e-3 kohm/um at its width of 0.16 um becomes 1.367 ohm a square, and the cuts 2 ohm (TopVia1
0.4, TopVia2 0.22). The flow's analysis takes those, while sign-off sets the technology LEF's values
on the layers first: Metal1 0.135 ohm a square, Metal2 to Metal5 0.103, cuts 20 ohm, TopVia1 4.0 and
TopVia2 2.2. Metal1 is thus ten times as resistive in the flow's model and the stacks a tenth, so a
rail segment between two stacks under four strong clock buffers drops four times as much. Both solve
the same network: 354,694 resistors with the same node pairs in the flow's analysis (top-probe-24j,
with its current output) and in sign-off's current file. The source model is not the cause: the
flow's analysis gave the same worst drops with its default sources and with -source_type FULL and
STRAPS (top-probe-24j).

top-probe-24j ran ``scripts/ir_model_probe.tcl`` on the final layout with the flow's activity (slow
Liberty alone, no activity file, 6_final.spef), without the flow's load step, since the analysis
takes set_layer_rc's values over the layers' in a session that has run it:

.. list-table::
   :header-rows: 1

   * - Resistances
     - VDD, worst at a cell terminal
     - VSS, worst at a cell terminal
   * - the database's (set_layer_rc's)
     - 17.94 mV (1.49%) at (694.56, 1413.72)
     - 9.34 mV (0.78%) at (2880.24, 1160.46)
   * - the technology LEF's
     - 4.59 mV (0.38%) at (694.56, 1413.72)
     - 3.84 mV (0.32%) at (2880.24, 888.30)

With the database's resistances it gives the final report's figures; with the technology LEF's it
comes within 0.13 mV of sign-off at sign-off's worst nodes, and the rest follows from the two
activities (178 mW at slow against 124 mW at typical). In a session of the flow's own load step, with
the per-instance powers that sign-off's ir step applied (read from its run folder) set on the
instances, the estimate resistances gave VDD 39.6 mV (3.30%) and VSS 15.8 mV (1.32%), and setting the
layers' resistances there changed nothing. The drop of the lane, 0.059% at sign-off, adds to either.

Not checked
-----------

- The ECO's routing markers were not read, since the router writes them only when a routing ends;
  only the route stage's report after its iteration 5 was read (above).
- The flow's IR analysis was not run again with the technology LEF's resistances inside the flow; its
  final report still reads set_layer_rc's values.
- top-signoff-24 and lane-signoff-24 judged a build whose ECO was taken up from a checkpoint; no
  layout of an unbroken run of ca78f55 exists to compare with it.
- The verdicts of top-signoff-24r and of the lane's run with --release were not read, and the build
  folder of top-route-24, with its layouts and hand-off views, no longer exists.

The same flow again on a new machine (top-route-25)
---------------------------------------------------

The machine was replaced after top-route-24's sign-off runs, and its build folder with it. On the new
machine (15 cores of an Intel Xeon at 2.0 GHz), top-route-25 is ``make -j2 signoff`` of 909071b, whose
flow is 7411b30's, in a fresh clone with an empty build folder, started at 06:44 UTC and stopped by
the session's end in the top's ECO. What it gave, against top-route-24:

.. list-table::
   :header-rows: 1

   * - Step
     - top-route-25
   * - Lane flow, views and sign-off
     - 6_final.odb ``cdeb724eb447`` and the four views (``15eb20b97ff8``, ``9d2ee0e5d18c``,
       ``6cfa995225bb``, ``199cceb53645``), file for file as top-route-22's;
       ``SIGNOFF PASS gpc_lane: 28 passed``; ``INSIDE PASS``
   * - Top synthesis
     - chip area 6,960,465 um2, as top-route-24
   * - Top placement
     - 3_place.odb ``6c2b59a764d9``, against top-route-24's ``705133b41ebc``; ``RAIL FEED PASS``, 0 runs
       longer than the pitch; global placement took 31 min at 12 threads
   * - Global route
     - overflow 1 (Metal5); after repair setup -0.424 ns at half 1 bank 1 read_data[31], TNS
       -275.6 ns, 536 hold buffers, as top-route-24
   * - Detailed route
     - 39,376 violations after iteration 0, then 14,506; 13,670; 820; 58; 48 and 48 (iterations 5 and
       6, the guide-tile iterations, 22.7 and 25.9 min with one thread busy) and 0 after the
       stubborn-tile iteration 7; 1 h 38 min; 5_2_route.odb ``acaede71bdbe``
   * - ECO, before its passes (extracted)
     - func setup -0.236 ns, hold -0.029 ns; shift setup -0.290 ns, hold -0.447 ns, as top-route-24
   * - ECO, first pass
     - stopped by the session's end while routing

Every figure that both runs report is equal, but the placed database's checksum differs, and the
earlier databases were not compared, since top-route-24's checksums of them were not recorded; so
it is not shown that the two layouts are file for file the same. In the placement that the run made
(5_1_grt.odb, cell area by cell centre in 20 um bins, scratch script), the hub between the lanes'
pin rows and the middle pair is packed at 45 to 90% across its width and at 60 to 100% in the bins
south and west of half 0 bank 2 (x = 1700 to 2200 um, y = 860 to 940 um), against a placement
density of 0.45; the route stage's slow guide-tile iterations ran on that corner in top-route-24.
Why one tile there takes over 20 minutes an iteration was not found.

