Antennas on the GDS (antenna-check-1, lane-base-26, top-route-26, top-route-26b, top-route-26c)
===============================================================================================

The kit's antenna rule counts, for each gate, the metal area that each layer adds to its net while the
chip is made, against the gate's area: 200 for a gate that no diffusion protects. A driver or diode
protects the gate only from the layer whose metal joins it to the gate. check_antennas and
repair_antennas judge a net that crosses the edge of an SRAM or a lane on the wires outside the macro
alone, since the abstracts show neither the metal nor the gates inside; and the lane's abstract gives
each input the diffusion of the lane's own input diode, which joins the top's wire only on the metal
that the lane's routing chose. The final GDS of 66b65dd's flow breaks the rule at lane inputs at the
top, where check_antennas and sign-off's antenna check pass; its lane breaks it at one SRAM input
(lane-base-26, below).

The check: scripts/strict_antenna.py
------------------------------------

``scripts/strict_antenna.py GDS --top CELL`` writes a copy of the kit's antenna deck at run time, in
its output folder, with three edits: no gate counts as protected, the diodes join each layer's
evaluation, and a layer adds its area only while no diffusion of over 0.16 um2 joins the gate
through the layers up to it. It runs the copy on the GDS with every block merged in and fails on any
gate over the limit, on a deck that one of its edits no longer fits exactly once, and on a run
without a report. ``--kit`` runs the kit's deck as it is, for comparison. ``scripts/project_checks.sh``
runs it on the lane's GDS and on the top's final GDS.

antenna-check-1 (6442e3c): ``scripts/make_bad_cases.py`` writes a 0.2 x 2 um gate with a
0.3 x 600 um Metal2 wire, alone, with a 2 x 2 um diffusion that only Metal3 joins, and with the same
diffusion joined on Metal2:

.. code-block:: text

   case                   this check                      the kit's deck (--kit)
   antenna_bare           FAIL, ratio 451.6 from Metal2   FAIL, ratio 451.6 from Metal2
   antenna_late_diode     FAIL, ratio 451.6 from Metal2   PASS
   antenna_diode          PASS                            PASS

It also failed on a missing GDS and on a copy of the deck in which one edit's text had changed
(``holds 'area(d) > 0.16 ? 1 : 0' 0 times, not once``).

The flow: a diode beside each macro input and each gate that a lane drives
--------------------------------------------------------------------------

``flow/common/pin_diodes.tcl`` puts an sg13g2_antennanp beside each pin that it is given, outside the
macro off the edge nearest the pin, or at a standard cell's place, named for the pin; the stage's
legalization places it. It skips a pin whose diode stands, joins a diode to its pin's net again where
a repair put a buffer in front of the pin, and removes a diode that is left without a net.

* Lane, after global placement: beside each SRAM input but the clocks (a diode on a clock net would be
  a sink of the tree); after global routing's repairs, the clocks too.
* Top, at the floorplan (``flow/top/bands.tcl``): beside each input of the ten SRAMs, in the band's
  rows nearest the pin edge, at the free site nearest the pin after the band's capture flops and tie
  cells, fixed; the clock pins' diodes unconnected.
* Top, after global placement: beside each lane input but the clocks. After global routing's repairs
  (``flow/top/block_diodes.tcl``): the lanes' clock inputs, the SRAM clock diodes joined, and each
  standard cell input that a lane output drives, hold buffers included; again in each of the ECO's
  antenna rounds, for the cells that the ECO's passes add.

top-route-26: clean ``make -j2 signoff`` of 67e78d2
---------------------------------------------------

A fresh clone with an empty build folder, started at 23:59 UTC. 67e78d2 placed the top's SRAM diodes
after global placement, like the lanes' (not in the bands).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Lane, after global placement
     - 236 input diodes, as before; 586 diodes beside the two SRAMs' inputs
   * - Lane, after global routing
     - 6 more diodes (the SRAM clocks); 106 diodes joined again to their pins' nets after repair's
       buffers; 26 antenna nets before the repair, 0 after it (17 jumpers, 12 diodes)
   * - Lane, detailed routing
     - 0 violations, 33 min
   * - Lane diodes in the final layout
     - the SRAM diodes lie 22 um from their pins at the median, 54 um at most
   * - Lane sign-off (the make's own run)
     - ``SIGNOFF PASS gpc_lane: 28 passed``; setup +0.831 ns, hold +0.027 ns (fast); IR 0.075%;
       cell area 392,941 um2 (lane-signoff-24: +0.821 ns, +0.030 ns, 391,275 um2)
   * - Lane GDS, ``scripts/strict_antenna.py`` (lane-antenna-26, 3 threads, 9 min)
     - ``STRICT ANTENNA PASS``, 0 gates over the limit
   * - Lane's routed layout before its ECO, ``scripts/routed_gds.sh lane`` (181fde6) and
       ``scripts/strict_antenna.py`` (3 threads, 6 min)
     - the GDS written with no merge error; ``STRICT ANTENNA PASS``, 0 gates over the limit
   * - ``tb/inside.sh``
     - ``INSIDE PASS``
   * - Top, after global placement
     - 3,764 diodes beside the SRAMs' and the lanes' inputs; the legalizer set the 2,820 SRAM diodes
       outside the closed bands, 87 um from their pins at the median and up to 320 um, and the lanes'
       23 um from theirs
   * - Top, clock tree
     - setup +0.05 ns, hold +0.10 ns after the hook's repair (flow estimates), as in top-route-24
   * - Top, global route
     - overflow 5 (2 on a horizontal layer) before repair; after repair setup -1.405 ns (half 0 bank 3
       read_data[31]), against -0.424 ns in top-route-25; hold repair stopped at -0.177 ns (half 0
       bank 3 A_ADDR[4]) with 23 buffers (RSZ-0064), against 536; 465 more diodes (lane clocks and
       lane-driven gates); 576 antenna nets, 222 after the jumpers; the repair's diodes found no site
       (DPL-0036) and the stage stopped

The SRAM diodes far outside the bands guarded nothing and their wires crowded the hub, so 6f6c627 sets
them in the bands at the floorplan. On top-route-26's floorplan the band placement sets all 2,840
within 31 um of their pins (median 14 um), with no overlap and none under a hard blockage.

top-route-26b: the top of 6f6c627 on top-route-26's lane
--------------------------------------------------------

``make top-final`` in top-route-26's clone at 6f6c627, with the top's results from the macro
placement on removed, started at 02:47 UTC; the lane is top-route-26's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Top floorplan
     - each band's 542 fixed cells as before, and 568 diodes beside its two SRAMs' inputs: 2,840 in
       all, 20 of them (the clock pins') unconnected
   * - Top, after global placement
     - 944 diodes beside the lanes' inputs; the band diodes joined again where the band buffers had
       rewired their pins; detailed placement moved cells 3.5 um on average and 238.4 um at most
       (top-route-26: 9.0 and 307.7 um)
   * - Top, clock tree
     - setup +0.05 ns, hold +0.10 ns after the hook's repair (flow estimates), as in top-route-24
   * - Top, global route
     - overflow 11 (Metal3 2, Metal5 9) in the first routing, against 1 (Metal5) in top-route-25;
       after repair setup +0.007 ns, 3 endpoints under the 0.05 ns repair margin (top-route-25:
       -0.424 ns), hold met with 661 buffers (top-route-25: 536); 445 more diodes (the lanes' clock
       inputs and the lane-driven gates) and the 20 SRAM clock diodes joined; check_antennas 396 nets
       over the rule before the repair and 0 after it (305 jumpers, 218 diodes), 24 min
   * - Diodes at global route
     - 2,840 beside the SRAM inputs, 14 um from their pins at the median and 31 um at most; 805
       nearest a lane input, 23 and 35 um; 584 nearest a standard cell input, 4 and 30 um; none
       unconnected
   * - Top, detailed routing
     - 40,183 violations after its first iteration, then 14,265, 13,023, 827, 121, 47, 20 after the
       seventh (56 min), 13 after the eighth and 0 after the tenth (1 h 33 min), against
       top-route-25's 39,376 to 0 in eight; 5_2_route.odb ``395fe754048b``. The ECO was stopped at its
       start, since it takes over six hours
   * - Top routed layout before the ECO, ``scripts/routed_gds.sh top`` (26 s) and
       ``scripts/strict_antenna.py`` at 14 threads (top-antenna-26)
     - ``STRICT ANTENNA FAIL``, 371 gate shapes over the limit, the worst at 897.4 from Metal3 at (440.4, 1412.7) um, on the routing before the ECO's antenna rounds

top-antenna-26: where its gates lie
-----------------------------------

``scripts/antenna_gates.tcl`` names the instance that holds each gate over the limit, and the input
pin, net and driver behind it, from the layout whose GDS was checked and the gate list that
``scripts/strict_antenna.py --gates`` writes. The instance is exact (the one whose outline holds the
gate); the pin is read from the pins' shapes and is a guess, named with every candidate where two
inputs' shapes lie within 0.1 um of the gate. On top-antenna-26's 371 gates, from its report, and
top-route-26b's 5_2_route.odb:

* all 371 gates lie in top standard cells: none inside an SRAM or a lane, and none on a net that an
  SRAM or a lane drives or that enters one;
* they are 159 inputs of 158 cells on 152 nets (8 inputs named with two candidate pins); 2 nets come
  from input ports (imu_pitch[3] and s_axi_wdata[22], through hold delay cells, at 897.4 and 858.5);
  the first layer over the limit is Metal3 on 110, Metal4 on 40 and Metal2 on 2; 127 are at 220 or
  over;
* check_antennas on the same database, run beside it, reports 151 nets and 158 pins over the rule,
  on 157 cells; each of the 159 inputs but one is, or has a candidate, among those pins; the one
  other is place31223/A, at 200.0 here and 199.46 in check_antennas (its limit 200).

So the routing before the ECO breaks the rule on ordinary top nets that the router laid long on
Metal3 and Metal4, which check_antennas sees too and which the ECO's antenna rounds exist to repair;
it shows no fault at a macro pin. The script stops with an error on a gate that lies in no instance
(a gate at (1, 1) um), on a line that it cannot read and on a missing file (antenna-check-2).

top-route-26c: the ECO of top-route-26b's routing
-------------------------------------------------

The ORFS ``finish`` target of the top in top-route-26b's clone, brought to 2723999 (whose flow is
6f6c627's), from top-route-26b's 5_2_route.odb, at the pinned 12 threads, started at 06:43 UTC. The
clone's ``make top-final``, tried first, wrote the lane's views again, which made the top's
synthesis, its floorplan and its I/O placement run again before it was stopped; each of their
databases equalled top-route-26b's by its checksum (1_synth ``305223d25e12``, 2_floorplan to
3_2_place_iop ``0e31106c1fac``), so the later stages' files were dated after them again and the
``finish`` target alone started from the routed database. Figures from the
stage's log (extracted, functional mode):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before the ECO
     - setup -0.333 ns, hold -0.194 ns
   * - Pass 1
     - 253 new or resized cells, 544 nets routed again: 26,338 violations after the first
       iteration, 0 after the twenty-first (1 h 59 min); check_antennas then 188 nets, 196 pins
   * - Antenna round 1
     - 302 diodes from the repair and 2 beside macro inputs and lane-driven gates that pass 1 added;
       the 10 SRAM clock-pin diodes on the nets of the delay cells in front of those pins, as
       intended; routing 11,221 violations to 0 in nineteen iterations (1 h 50 min); check_antennas
       then 23 nets, 24 pins
   * - Checkpoint after pass 1 (5_3_eco_pass1.odb, 10:46 UTC)
     - setup -1.432 ns, hold +0.046 ns (functional mode with the shift-mode port budgets)
   * - Pass 2
     - 159 new or resized cells, 271 nets routed again; routing when the session ended

top-antenna-26p1: the GDS after the ECO's first pass
----------------------------------------------------

``scripts/routed_gds.sh top OUT 5_3_eco_pass1.odb`` (21 s) and ``scripts/strict_antenna.py`` at 10
threads beside the ECO (24 min 41 s, 3.3 GB): ``STRICT ANTENNA FAIL``, 58 gates over the limit, the
worst at 636.7 from Metal3 (_41499_/B, net net37043 from wire37045, sg13g2_buf_8).
``scripts/antenna_gates.tcl`` on the checkpoint: 25 inputs of 24 top standard cells on 24 nets, none
inside or at a macro, and no net with a macro pin; Metal3 first over the limit on 19, Metal4 on 5.
check_antennas on the checkpoint reports 23 nets and 24 pins, and every one of the 25 inputs but
place31223/A is among them. place31223/A (sg13g2_buf_4, net _20665_ from _56036_) reads 200.0 here
and 199.46 in check_antennas, on 5_2_route.odb and on the checkpoint alike: its net was not routed
again, and the ECO's antenna rounds, which run only while check_antennas finds a net and repair with
no margin, do not take it up.

lane-base-26: the lane of 66b65dd
---------------------------------

``make lane-views`` of 66b65dd in a fresh clone, and ``scripts/strict_antenna.py`` on its GDS
(3 threads, 8 min): ``STRICT ANTENNA FAIL``, two gates at 201.6 from Metal2, at (457.36, 483.66) and
(457.36, 481.85) um inside the attenuation SRAM (u_attenuation.u_sram.u_macro), 6 to 8 um from its
pin A_DIN[11]: the SRAM's own wire behind the pin with the lane's wire in front of it, which
check_antennas passed with its 30% margin on the lane's wire alone. top-route-26's lane, with a
diode beside each SRAM input, has none.

Open
----

* No final top GDS of HEAD's flow exists: top-route-26c's ECO stopped with the session in its second
  pass. Its routing before the ECO (top-antenna-26) and after the first pass and antenna round
  (top-antenna-26p1) break the rule only on top nets, which check_antennas reports too, but for one
  gate at the limit; no fault has been seen at a macro pin in HEAD's top.
* place31223/A reads 200.0 on the GDS and 199.46 in check_antennas: the ECO's antenna rounds repair
  to check_antennas' own limit, with no margin, so a gate within the estimate's error of the limit
  can stay over it on the GDS.
* A diode beside a pin protects the gates behind it from the metal on which the router joins it;
  the flow sets the diodes beside the pins but does not steer the router's layers, so the GDS check
  is what shows it.
* The lane diodes at the top lie up to 35 um from their pins, past the lanes' 20 um pin clearance.
* The top's own abstract carries no antenna values (see the integration notes).
