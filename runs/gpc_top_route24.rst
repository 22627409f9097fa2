Clean run of ca78f55 (top-route-24)
===================================

top-route-24 is a clean ``make -j2 signoff`` of ca78f55 in a fresh clone with an empty build folder,
started at 20:29 UTC. ca78f55's flow is release 1.2's (3d81f59) with two changes: the hub's lane port
data registers load only with their strobe (rtl/top/gpc_lane_port.sv), and the SRAM grid's halo is
4 um in place of 5 um (flow/top/pdn.tcl). The bank clock gates, the smaller clock tree buffers, the
rail feed step after the grid and the power goal, which later commits had added, are not in it. The
session ended while the top's ECO ran, about 5 h 20 min into the run; the run did not reach the top's
sign-off, the flat timing or the project checks. Its figures, read from the flow's logs:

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
     - 237 new or resized cells, 534 nets routed again; its routing went from 12,126 violations to
       336 after the eighth iteration, stayed at 335 to 336 to the eleventh, fell to 287, 74 and 63
       after the twelfth to the fourteenth, and was still running when the session ended
   * - Top finish, sign-off, flat timing, project checks, hand-off views
     - not run

Not checked
-----------

- The ECO's routing markers were not read, since the router writes them only when it ends; whether
  the via stacks on the rails 5.22 um beyond the SRAMs' pin edges take part in its slow convergence is
  not known.
- Sign-off's drc has not seen the stacks that the 4 um halo lets the grid generator build, and the
  IR drop of the final layout was measured neither by sign-off nor by the flow's final report.
