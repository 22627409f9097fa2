Repeatability of the top flow
=============================

Two runs of one commit should give the same database at every stage. The clean ``make signoff``
run of cc7d003 (top-route-12) built a tree that differed from top-route-11's, with the same
placement, so it was not clear whether the top's flow repeats. The two runs' logs and databases
were compared stage by stage, and then the floorplan, placement, tree and global routing of
top-route-15 were each run twice again at 2 threads from that run's own input databases and
compared with it. Checksums below are the first 12 digits of the md5 sum of each file.

A database written by OpenROAD holds no path and no time. top-route-11 ran in the project's
checkout and top-route-12 in a clone beside it, yet their floorplans and placements are the same
files, and so are the lane databases of lane-route-4 and of the clean run's lane. The GDS holds its
write time (the two lanes' GDS differ in 2,672 bytes of date fields), and SPEF files hold a date.

top-route-11 against top-route-12
---------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - top-route-11
     - top-route-12
     - Threads (11, 12)
   * - 1_2_yosys.v
     - 2e44abea0ec5
     - 2e44abea0ec5
     -
   * - 1_synth.sdc
     - d165baaf5946
     - d5493a844792
     -
   * - 2_floorplan.odb
     - 43f83d6f9bb3
     - 43f83d6f9bb3
     - 4, 12
   * - 3_place.odb
     - d32e2147411a
     - d32e2147411a
     - 4, 12
   * - 4_1_cts_balanced.odb
     - 258af3665e85
     - 258af3665e85
     - 12, 12
   * - 4_1_cts.odb
     - 967646305f70
     - 12d26a480b1d
     - 12, 12

Every later file differs too. The tree itself is the same, since the tree hook writes
4_1_cts_balanced.odb once the tree is built and balanced, ahead of its timing repair. The repair
then saw a setup path that only top-route-12 timed:

.. code-block:: text

   top-route-11   worst slack max 0.13
                  [INFO RSZ-0098] No setup violations found
   top-route-12   worst slack max -0.96
                  u_pitch_crossing.valid_in$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    7.50    8.46   -0.96 (VIOLATED)
                  [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
                  [WARNING RSZ-0062] Unable to repair all setup violations.
                  worst slack max -0.58

The two runs' constraints differ from synthesis on. top-route-11 took its synthesis from an earlier run in
the project's checkout, whose flow.sdc held two more flow-only lines than any commit does: setup
false paths from scan_in to clk_imu and clk_msk, and from the clk_imu and clk_msk flops to every
SCD pin. The second one matched nothing before scan replacement (STA-0363, pin ``*/SCD`` not found),
and the first went on through 1_synth.sdc and 3_place.sdc into the tree stage. That path, from
scan_in[16] through its port buffer into u_pitch_crossing.valid_in, a clk_imu flop that began
chain 16, is the one that top-route-12 repaired. Placement came out the same anyway, because its setup repair changed nothing in either run.

The tree stage was run twice at 2 threads, on top-place-9's database (the placement of both runs)
and with cc7d003's scripts, once with each run's 3_place.sdc. Each gave back that run's own files
exactly:

.. code-block:: text

   with top-route-11's 3_place.sdc   4_1_cts.odb 967646305f70   4_cts.sdc 781dc50d1e87   (as top-route-11)
   with top-route-12's 3_place.sdc   4_1_cts.odb 12d26a480b1d   4_cts.sdc 31b8cbb0d018   (as top-route-12)

So top-route-11 was not a run of cc7d003 alone, and the tree does repeat. Since 3bc8631 the
functional constraints make every path from scan_in false, so the path is no longer timed.

Repeat runs of top-route-15's stages
------------------------------------

Each stage was run twice (A and B), in work folders of their own, with the scripts of 8f0b289 and
lane-route-4's views. It read top-route-15's input files of that stage, and its result was compared
with top-route-15's, which ran at 12 threads. The scripts were a copy of 8f0b289 at another path,
since other work was changing the scripts in the project's checkout at the time.

.. list-table::
   :header-rows: 1

   * - Stage and file
     - A, 2 threads
     - B, 2 threads
     - top-route-15, 12 threads
   * - floorplan, 2_floorplan.odb
     - c2e77a73e7ba
     - c2e77a73e7ba
     - c2e77a73e7ba
   * - placement, 3_place.odb
     - dc016d8ed601
     - dc016d8ed601
     - dc016d8ed601
   * - tree, 4_1_cts.odb
     - ece53bb94082
     - ece53bb94082
     - ece53bb94082
   * - global routing, 5_1_grt.odb
     - c58fc4f8f8e0
     - 84755b364682
     - c58fc4f8f8e0

Each intermediate file of the floorplan and placement stages matched too, as did every SDC and
route.guide. The floorplan, placement and tree therefore repeat, and give the same result at 2 and
at 12 threads. top-route-11 and -12 showed the same for the floorplan and placement at 4 and 12
threads.

Global routing was run twice more. A third run at 2 threads (C) gave c58fc4f8f8e0, and a run at 1
thread gave 84755b364682, the same as B. The two databases write the same DEF, the same route.guide, and
the same guides and flags on every net and instance. They differ only in the access points of the
233 antenna diodes that the antenna repair after global routing inserts (post_global_route.tcl).
The diode's pin has two access point patterns, with the same points in both runs, but their object
numbers are swapped between the runs (10210 and 10218). The numbering comes from the order in
which the tool's pin access for the new diodes finishes the two patterns. The run at 1 thread gave
B's numbering, and A, C and top-route-15 gave A's. Nothing in the hook decides
it. Detailed routing begins with a full pin access of its own (DRT-0165). The same step, run alone
at 2 threads on both databases (pin_access), gave the same database from each (72a6050c5172), so the
difference should not reach detailed routing.

Scripts read for causes
-----------------------

No hook needed a fix. The top's hooks were read for causes of run-to-run differences, with these
results:

- They use no Tcl arrays. Their dicts iterate in insertion order, which follows the database's own
  order of instances and nets.
- Every sort is Tcl's lsort, a stable merge sort, so equal keys keep the database's order. This
  covers the scan stitching's sorts by row and position, the ECO's sort of clock loads by x and the
  clock split's sort of loads by position after the tree.
- No hook reads the time, the process id, HOME or TMPDIR, and no hook uses random numbers.
- Every OpenROAD stage of ORFS runs with ``-threads`` set to NUM_CORES, and so does the ECO's
  extraction session.

The comment on NUM_CORES in config.mk says that the top's placement, tree and routing repeat only
at 12 threads. The placement and tree gave the same files at 2 and 12 threads, and global routing
differed only in the diodes' access point numbers, which also differ between runs at one thread
count.

Some inputs of a stage come from outside its results folder, so a stage run again later can give
another result with no fault in the flow. The tree hook sources the checkout's flow.sdc and
functional constraints again once the tree is built, rather than the stage's 3_place.sdc. If the
constraints have been edited since synthesis, the repair after the tree times the edited ones. It
also reads the lane's clock report, and the top reads the lane's views from build/gpc_lane, so
rebuilding the lane changes the top's inputs.

top-route-18 against top-route-17
---------------------------------

top-route-18 ran the top from synthesis to detailed routing unattended at 12 threads in a clean
clone of b98a490, whose scripts and variables for those stages equal 3b6041e's, the commit of
top-route-17. Their files, first 12 digits of the md5 sum:

.. list-table::
   :header-rows: 1

   * - File
     - top-route-17
     - top-route-18
   * - 1_2_yosys.v
     - 2e44abea0ec5
     - 2e44abea0ec5
   * - 1_synth.sdc
     - 87d7cdfd7ac2
     - 87d7cdfd7ac2
   * - 2_floorplan.odb (and 3_1, 3_2)
     - 2b77bbee26f8
     - 2b77bbee26f8
   * - 3_3_place_gp.odb
     - 3582d7c9e18f
     - c937d6b4d45c
   * - 3_place.odb
     - 9b550a946881
     - e4ddc0ed59a7
   * - 5_2_route.odb
     - 1c7a65cf50d9
     - 88888ab425de

They part at global placement, and so do all later files. Global placement is timing-driven and
reads the lane's slow and fast Liberty views. Those were written again from lane-route-6's layout
with sign-off's extraction (typical view, LEF and GDS unchanged) at 04:14 on 2026-12-27, while
top-route-17's global placement, which had started at 03:47 with the earlier views, was running.
top-route-18 read the new views from its start. Global placement was run once more at 3 threads
from top-route-17's own 3_2_place_iop.odb with the earlier views (a copy of them kept from that
morning) and the clone's scripts: it gave 3582d7c9e18f, top-route-17's file exactly. So the
difference comes from the lane's views, not from the flow, and global placement repeats at 3 and
12 threads. With the new views top-route-18's global routing overflowed by 2 (top-route-17: 5) and
its detailed routing ended at 3 violations (47).

A clean make signoff (top-route-19)
-----------------------------------

top-route-19 is ``make -j2 signoff`` of f836ce7 in a fresh clone with an empty build folder, run
beside other flow runs. It was stopped by hand once the top had entered its ECO stage, since
top-route-18c had already run that commit's ECO stage on the same routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time from the start
   * - Lane flow to 6_final, views and clock report
     - 3_place, 5_2_route and 6_final.odb and the slow Liberty and LEF views identical to
       lane-route-6's (``cdeb724eb447`` for 6_final.odb)
     - 25 min
   * - ``tb/inside.sh``, beside the lane flow
     - ``INSIDE PASS``
     - 
   * - Lane sign-off, beside the top's flow
     - ``SIGNOFF PASS gpc_lane: 28 passed``
     - 
   * - Top synthesis to detailed routing
     - 1_synth, 2_floorplan, 3_place, 4_1_cts and 5_2_route.odb identical to top-route-18's
       (``88888ab425de`` for 5_2_route.odb); 5_1_grt.odb differs in its file (``f3e155ae5b5f``
       against top-route-18's ``c29fb0c03aa6``) while the detailed routing read from it is the
       same
     - 1 h 28 min

So the committed flow up to the ECO gives the same databases from a clean clone, at the pinned
thread counts, as the runs whose ECO stages top-route-18b to -18e took up.

The release run (top-route-20)
------------------------------

top-route-20 is ``make -j2 signoff`` of 72e48c7 in a fresh clone with an empty build folder, run to
its end: ``/usr/bin/time`` put it at 3 h 45 min 15 s of wall time (started at 23:58 on 2026-12-27). An
ECO probe at 3 threads (top-route-18f) and a lane sign-off run with --release ran beside it for parts
of that time. Its files against top-route-18d's, which took top-route-18's routing through the ECO
stage of c45db11 (equal to 72e48c7's but for comments), first 12 digits of the md5 sum:

.. list-table::
   :header-rows: 1

   * - File
     - top-route-18d
     - top-route-20
   * - lane 6_final.odb
     - cdeb724eb447 (lane-route-6)
     - cdeb724eb447
   * - lane views: gpc_lane.lef, gpc_lane_slow.lib
     - 15eb20b97ff8, 9d2ee0e5d18c
     - 15eb20b97ff8, 9d2ee0e5d18c
   * - 1_2_yosys.v
     - 2e44abea0ec5
     - 2e44abea0ec5
   * - 3_place.odb
     - e4ddc0ed59a7
     - e4ddc0ed59a7
   * - 4_cts.odb
     - a7997618c48f
     - a7997618c48f
   * - 5_1_grt.odb
     - c29fb0c03aa6
     - 68715a343b01
   * - 5_2_route.odb
     - 88888ab425de
     - 88888ab425de
   * - 5_3_fillcell.odb (after the ECO)
     - 6cf3959d7ec7
     - 6cf3959d7ec7
   * - 6_final.odb
     - 3567e9822185
     - 3567e9822185
   * - 6_final.v
     - a905b6b6ae85
     - a905b6b6ae85
   * - 6_final.gds, 6_final.spef
     - 3c7ee2958c57, d7f20f458848
     - 53d8b8f3b118, 83b57fd3b82f

The GDS files differ only in the time stamps of their library and cell headers: an md5 sum over the
GDS records with those two records' contents left out (a short Python reading of the record
stream, run by hand) gave ``d8f9b57f5ced`` for both. The SPEF files differ only in their ``*DATE``
line. 5_1_grt.odb differs in its file as in top-route-19, while the detailed routing read from it
is the same. The ECO's six passes read -3.051, -0.980, -1.306, -0.328, -0.006 and +0.019 ns in both
runs. Sign-off's report of top-route-20 carries the same 99 figures as top-route-18d's record, but
for the RTL simulation's run time.

Its steps, from the start at 23:58:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
   * - Lane flow to 6_final, views and clock report
     - 27 min
   * - Lane sign-off, beside the top's flow: ``SIGNOFF PASS gpc_lane: 28 passed``
     - 43 min
   * - Top synthesis to placement, tree, global routing, detailed routing
     - 50 min, 54 min, 1 h 10 min, 1 h 26 min
   * - Top ECO stage (82 min), then finish and GDS
     - 2 h 48 min, 2 h 52 min
   * - Top sign-off: ``SIGNOFF PASS gpc_top: 30 passed``
     - 3 h 38 min
   * - ``tb/inside.sh`` (``INSIDE PASS``, beside the lane flow) and the project checks:
       ``PROJECT CHECKS PASS``
     - 3 h 45 min

``signoff run --release`` then ran on top-route-20's build from a clone of 72e48c7, with the locked
limits and the recorded figures (runs/signoff.csv) compared: ``SIGNOFF PASS gpc_lane: 29 passed``
(22 min, 6 jobs) and ``SIGNOFF PASS gpc_top: 31 passed`` (25 min, 8 jobs). Two runs with --release
before them, from the clone that had built the layout, ended SIGNOFF PASS with 28 and 30 checks, but
found no locked limits from that folder and so compared none; they are not counted.

So the ECO, fill and the final stage repeat at the pinned 12 threads as well: the committed flow
gives one layout from a clean clone.

The release 1.1 run (top-route-21)
----------------------------------

top-route-21 is ``make -j2 signoff`` of 7b4884e, which takes the iteration cap out of the route
stage, in a fresh clone with an empty build folder, run to its end: ``/usr/bin/time`` put it at
4 h 20 min 24 s of wall time (started at 05:51 on 2026-12-28), with the ECO probe top-route-21p
beside it at 3 threads and low priority for its first 3 h 50 min. Its files against the runs that
made each stage before, first 12 digits of the md5 sum:

.. list-table::
   :header-rows: 1

   * - File
     - earlier run
     - top-route-21
   * - lane 6_final.odb
     - cdeb724eb447 (lane-route-6, top-route-20)
     - cdeb724eb447
   * - lane views: gpc_lane.lef, gpc_lane_slow.lib
     - 15eb20b97ff8, 9d2ee0e5d18c (top-route-20)
     - 15eb20b97ff8, 9d2ee0e5d18c
   * - 1_2_yosys.v, 3_place.odb, 4_cts.odb
     - 2e44abea0ec5, e4ddc0ed59a7, a7997618c48f (top-route-20)
     - 2e44abea0ec5, e4ddc0ed59a7, a7997618c48f
   * - 5_1_grt.odb
     - 68715a343b01 (top-route-20)
     - 67b1bd4b8601
   * - 5_2_route.odb
     - 5b49e8664fe8 (top-route-18-dr)
     - 5b49e8664fe8
   * - 5_3_fillcell.odb (after the ECO), 6_final.odb, 6_final.v
     - 8ba23cf7e053, 9a49e8c31a37, 7cf2a4d99f1c (top-route-18f)
     - 8ba23cf7e053, 9a49e8c31a37, 7cf2a4d99f1c

5_1_grt.odb differs in its file again while the detailed routing read from it is top-route-18-dr's.
The ECO gave top-route-18f's layout, which ran at 3 threads, at the flow's 12: its result did not
depend on the thread count on this input. GDS and SPEF were not compared. Its steps, from the start:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
   * - Lane flow to 6_final, views and clock report
     - 29 min
   * - Lane sign-off, beside the top's flow: ``SIGNOFF PASS gpc_lane: 28 passed``
     - 45 min
   * - Top synthesis to placement, tree, global routing, detailed routing (0 violations after
       iteration 10, 24 min of detailed routing)
     - 54 min, 1 h 00 min, 1 h 26 min, 1 h 52 min
   * - Top ECO stage (84 min), then finish and GDS
     - 3 h 16 min, 3 h 20 min
   * - Top sign-off: ``SIGNOFF PASS gpc_top: 30 passed``
     - 4 h 13 min
   * - ``tb/inside.sh`` (``INSIDE PASS``, beside the lane flow) and the project checks:
       ``PROJECT CHECKS PASS``
     - 4 h 20 min

``signoff run --release`` of the lane then ran on top-route-21's build from a clone of 7b4884e:
``SIGNOFF PASS gpc_lane: 29 passed``. ``signoff run --record`` of the top on the same build
(top-signoff-21) ended ``SIGNOFF PASS gpc_top: 30 passed`` and wrote runs/signoff.csv (c844a28).
``signoff run --release`` of the top on the same build from a clone of c844a28 (top-signoff-21r, on
2026-12-28 at 6 jobs, 24 min) ended ``SIGNOFF PASS gpc_top: 31 passed``, its record check passing
19 of 19 items against that record.

The release 1.2 run (top-route-22)
----------------------------------

top-route-22 is ``make -j2 signoff`` of ee8a656, which takes the routing caps out of the ECO stage,
in a fresh clone with an empty build folder, started at 14:53 on 2026-12-28 and run to its end
(4 h 22 min 12 s of wall time by ``/usr/bin/time``). Its files against the runs that made each stage before, first 12 digits of the md5 sum:

.. list-table::
   :header-rows: 1

   * - File
     - earlier run
     - top-route-22
   * - lane 6_final.odb
     - cdeb724eb447 (lane-route-6, top-route-21)
     - cdeb724eb447
   * - lane views: gpc_lane.lef, gpc_lane_slow.lib, gpc_lane_typ.lib, gpc_lane_fast.lib
     - 15eb20b97ff8, 9d2ee0e5d18c, 6cfa995225bb, 199cceb53645 (top-route-21)
     - 15eb20b97ff8, 9d2ee0e5d18c, 6cfa995225bb, 199cceb53645
   * - 1_2_yosys.v, 3_place.odb, 4_cts.odb
     - 2e44abea0ec5, e4ddc0ed59a7, a7997618c48f (top-route-21)
     - 2e44abea0ec5, e4ddc0ed59a7, a7997618c48f
   * - 5_1_grt.odb
     - 67b1bd4b8601 (top-route-21)
     - 1842053fd38d
   * - 5_2_route.odb
     - 5b49e8664fe8 (top-route-18-dr, top-route-21)
     - 5b49e8664fe8
   * - 5_3_fillcell.odb (after the ECO), 6_final.odb, 6_final.v
     - a10e6222e54a, edc058982fb1, 9651b862215e (top-route-21p)
     - a10e6222e54a, edc058982fb1, 9651b862215e

5_1_grt.odb differs in its file once more while the detailed routing read from it is the same. The
uncapped ECO at the flow's 12 threads gave top-route-21p's layout, which ran at 3 threads, file for
file: each of its twelve routings ended at 0 violations in 2 to 9 iterations, and its passes and its
result read as in that probe. GDS and SPEF were not compared. Its steps, from the start:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
   * - Lane flow to 6_final, views and clock report
     - 29 min
   * - Lane sign-off, beside the top's flow: ``SIGNOFF PASS gpc_lane: 28 passed``
     - 50 min
   * - Top placement, tree, global routing, detailed routing (0 violations after iteration 10)
     - 58 min, 1 h 03 min, 1 h 23 min, 1 h 46 min
   * - Top ECO stage (94 min), then finish and GDS
     - 3 h 20 min, 3 h 24 min
   * - Top sign-off: ``SIGNOFF PASS gpc_top: 30 passed``
     - 4 h 16 min
   * - ``tb/inside.sh`` (``INSIDE PASS``, beside the lane flow) and the project checks:
       ``PROJECT CHECKS PASS``
     - 4 h 22 min

``signoff run --record`` (top-signoff-22) and ``--release`` (top-signoff-22r) of the top then
ran on top-route-22's build, side by side at 7 jobs each. The release run, from a clone of f904c03
against release 1.1's record, ended ``SIGNOFF PASS gpc_top: 31 passed`` after 27 min, its record
check passing 19 of 19 items. The record run ended ``SIGNOFF PASS gpc_top: 30 passed`` and wrote
runs/signoff.csv (acb4c8e). A release run against that record, from a clone of 83052a2 at 14 jobs
(top-signoff-22s), ended ``SIGNOFF PASS gpc_top: 31 passed`` after 14 min. The lane's layout and views are top-route-21's file for file, whose lane release run
ended ``SIGNOFF PASS gpc_lane: 29 passed``; it was not run again.

Not run
-------

Synthesis gave the same netlist in top-route-11, -12, -17, -18, -19, -20 and -21. Global placement has
run at 2, 3 and 12 threads with the same result. The ECO has run at 12 threads only on one input
twice (top-route-18d and -20), and on top-route-18-dr's routing at 3 threads (top-route-18f) and
at 12 (top-route-21) with the same result; without its routing caps it ran on that routing at 3
threads (top-route-21p) and at 12 (top-route-22), again with the same result.
