Clean run of ca78f55 (top-route-24)
===================================

top-route-24 is a clean ``make -j2 signoff`` of ca78f55 in a fresh clone with an empty build folder,
started at 20:29 UTC. ca78f55's flow is release 1.2's (3d81f59) with two changes: the hub's lane port
data registers load only with their strobe (rtl/top/gpc_lane_port.sv), and the SRAM grid's halo is
4 um in place of 5 um (flow/top/pdn.tcl). The bank clock gates, the smaller clock tree buffers, the
rail feed step after the grid and the power goal, which later commits had added, are not in it. The
session ended while the top's ECO ran, about 5 h 20 min into the run. The ECO stage was started again
in the same build on the next day (below); the run has not reached the top's sign-off, the flat timing
or the project checks. Its figures, read from the flow's logs:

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
   * - Top finish, sign-off, flat timing, project checks, hand-off views
     - not run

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

Not checked
-----------

- The ECO's routing markers were not read, since the router writes them only when a routing ends;
  only the route stage's report after its iteration 5 was read (above).
- Sign-off's drc has not seen the stacks that the 4 um halo lets the grid generator build, and the
  IR drop of the final layout was measured neither by sign-off nor by the flow's final report.
