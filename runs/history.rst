Verification and sign-off history
=================================

This record holds the figures behind the README's status table that no flow record carries: the
testbench and its checks inside the design, mutants, coverage, the project checks' own tests,
clock insertion and skew over the top runs, and static IR drop. The flow runs themselves are in
runs.rst and the records that it names.

Testbench runs and time
-----------------------

At e72b513 the fetch run was folded into workload as its third field, so the top's testbench keeps
every check in four runs (workload, stop_restart, axi, capture). The times below come from three
sign-off bench runs at that commit and from the five-run bench before it:

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Cycles
     - Time of the runs
     - With the build
   * - Before e72b513
     - 5
     - not read
     - 48.8 s
     - not read
   * - e72b513
     - 4
     - 3.62 M
     - 29 to 35 s
     - 52 to 54 s

Every run passes at both levels in the latest whole sign-off runs (``BENCH PASS`` for
test=workload, stop_restart, axi and capture, samples=6, in top-route-15 and in lane-signoff-6).
Sign-off's own figure ``rtl_simulation_s`` was 38.8 s in top-route-15 and 36.5 s in lane-signoff-6.

Checks inside the design
------------------------

``tb/inside.sh`` repeats workload and stop_restart with checks on signals inside the design. At
e72b513 it checked 2,654 and 5,878 uncontended line fetches at edge 6, and every one of its checks
failed on a broken copy of the RTL. ``scripts/make_bad_cases.py`` keeps one such copy, whose lane
clock gate stays open in a stop: the sign-off bench passes it and ``tb/inside.sh`` fails it. The
rasterizer's assertion no_pending_write stopped ``tb/inside.sh`` on a copy that issues the merge's
read a cycle before the previous write, which covers the two-cycle path from word_bank to
port_data. In the clean ``make signoff`` run of cc7d003 (top-route-12), make stopped at flat timing
before ``tb/inside.sh`` ran, and a run afterwards in the same clone ended ``INSIDE PASS``.

The arbiter's four-cycle wait bound never bites in these runs, because contention lasts at most 2
cycles there. The fetch hub's own bench, ``tb/hub.sh`` at 439f643, drives the hub alone with four
lanes on one bank and in lockstep: 20,226 requests waited, the longest exactly the bound of three
lost cycles (8,666 times), and it failed each of three mutated hubs (a priority bit stuck, the
rotation stopped, a queue entry written to the wrong slot).

Mutants
-------

.. code-block:: text

   top-route-15  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                 control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   lane-signoff-6 all     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                 control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

top-route-11 (cc7d003) caught the same 28 of 30 and 19 of 20. The survivors at the top in
top-route-15 are:

.. code-block:: text

   rtl/lane/gpc_lane_window.sv:62   stage2_window[1] stuck at 0 in 'stage2_window == 2'
   rtl/top/gpc_fetch_hub.sv:68      bit 0 of 'first_lane + 2' stuck at 1 (fetch_address)
   rtl/top/gpc_lane_control.sv:64   gen_lane[3] clock_enable inverted in 'if (!request)'

At e72b513 ``tb/inside.sh`` caught the three survivors of that commit's draw. top-route-17's draw
leaves the same three. Each was made by hand in a scratch copy of the RTL, narrowed to the one
instance that the netlist mutates, and run through ``tb/inside.sh`` (both default runs) at 576e030:

.. list-table::
   :header-rows: 1

   * - Survivor
     - tb/inside.sh
   * - lane window in_flight compare (u_lane0 only)
     - passes: window 1's read comes one cycle late on 56 cycles of the SCALE 2.0 field, still before
       the sampler needs it
   * - fetch hub fetch_address bit 0
     - fails, the arbiter check: lane 2's uncontended request for bank 3 is not granted in its cycle
   * - gen_lane[3] clock_enable inverted (as the netlist mutates it, and as the source line reads)
     - fails, the lane clock gate check, at the first lane start or the first stop

The first survived both benches, so ``tb/inside.sh`` got a grant-order check at 655ca03: a
current-row window holding fewer than three words, counting reads in flight, must get the read slot.
On the mutated copy it fails (lane 0 gave the read slot to window 3 with 3 top and 2 bottom words
arrived or in flight), and on the committed RTL it passes, having judged 104,084 such cycles in the
workload run and 223,165 in stop_restart. The sign-off's mutant check runs the testbench alone, so it
still lists the three as survivors.

Coverage
--------

``signoff run --only lock,design,coverage`` on each level at 8f0b289, with no uncommitted
change under rtl/, tb/ or model/, on four threads:

.. code-block:: text

   gpc_lane  lines: 100 % (at least 90), 762 of 762 covered
             branches: 99.666 % (at least 90), 298 of 299 covered; not rtl/lane/gpc_lane_coverage.sv:132 (cond_then)
   gpc_top   lines: 99.51 % (at least 90), 1626 of 1634 covered
             branches: 98.78 % (at least 90), 648 of 656 covered

The top's uncovered points are four angles of the heading cosine table in gpc_raster_setup (2, 6,
10 and 14), the row mapping's horizon saturation at both ends and the sign step (step 15) of its
multiply, and the lane's saturation of a mirror's coverage at 15. The figures equal those of the
whole sign-off runs top-route-15 and lane-signoff-6.

Project checks seen to fail
---------------------------

Every project script was seen to fail once on a bad input: the four-state reset check, the
floorplan check, the scan shift (on a netlist with one scan input tied low), flat timing with clock
insertion, skew and recovery and removal, the TopMetal2 spacing check and the lane utilization
check. The constraints set no clock-path slew limit, so no clock slew measurement is made, and the
project checks fail if such a limit appears.

Clock insertion and skew
------------------------

Flat timing at the slow corner, over every clocked flop and SRAM clock pin of the top and the four
lane copies:

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion, func (ns)
     - Insertion, shift (ns)
     - Skew, func (ns)
     - Skew, shift (ns)
   * - top-route-8
     - 4.768
     - 5.129
     - 1.097
     - 1.426
   * - top-route-11
     - 4.011
     - 4.011
     - 0.631
     - 0.631
   * - top-route-12
     - 3.961
     - not read
     - 0.589
     - not read
   * - top-route-15
     - 4.087
     - 4.087
     - 0.597
     - 0.552
   * - top-route-16c
     - 3.683
     - 3.865
     - 0.728
     - 0.781
   * - top-route-17
     - 3.939
     - 3.939
     - 0.867
     - 0.867
   * - top-route-17d
     - 3.779
     - 3.779
     - 0.799
     - 0.799
   * - top-route-17e
     - 3.779
     - 3.779
     - 0.638
     - 0.638
   * - top-route-18
     - 3.813
     - 3.813
     - 0.792
     - 0.792
   * - top-route-18d
     - 3.780
     - 3.780
     - 0.669
     - 0.664

In top-route-17 the latest sink was bank 3's SRAM clock (3.939 ns), late behind 16 antenna diodes on
its clock net. In top-route-17d the ECO's trim had put bank 4's two SRAMs earliest (2.800 and
2.813 ns nominal) and the latest sinks are capture flops of half 1's bank 2 and the output merge
(3.599 ns nominal); the lanes' flops lie from 2.883 to 3.184 ns and the top's clk_px flops from
3.053 to 3.599 ns (build/scripts/project_checks/flat_timing/func/slow/clock_sinks.csv of that run).
In top-route-17e the ECO brought bank 4's SRAMs to the top's mean and each lane's flops with a
``buf_8`` at its clock pin: the earliest sink is bank 3's SRAM in half 0 (2.961 ns), the latest the
same output merge flop (3.599 ns), and the lanes' flops lie from 3.038 to 3.340 ns. In top-route-18
the top's own clk_px flops spread from 2.839 to 3.631 ns and the clk_cfg flops sat 0.26 ns after
them. In top-route-18d the ECO's tree window holds the top's clk_px flops from 3.078 to 3.600 ns, the
clk_cfg flops lead by ECO_CFG_CLOCK_LEAD and are the earliest sinks in func mode
(``u_cfg_registers.write_data[18]``, 2.931 ns), lane 0's flops are the earliest in shift mode
(2.936 ns), and the latest sink is the output merge's ``bp_data[52]`` (3.600 ns).

The limits are 5.1 ns and 0.7 ns. In top-route-15 the latest late edge is at a lane flop
(u_lane1/u_attenuation.mask_data_q[42]), and the spread from the earliest early to the latest late
edge is 0.961 ns in func mode.

Static IR drop
--------------

The sign-off ir check of each level, static, with the supplies ideal at the block's pins, at the
power of the workload run (typical corner, activity from a run without cell delays, so glitch power
is left out). The top counts each lane with the 13.36 mW of the lane's own run.

.. code-block:: text

   lane-signoff-6 (13.36 mW, 25 and 26 pin shapes on TopMetal1)
     drop/VSS  0.059 % (at most 1.5), 0.708 mV at clkbuf_4_12_0__09283_ (980.88, 230.969)
     drop/VDD  0.054583 % (at most 1.5), 0.655 mV at clkbuf_leaf_30__09283_ (835.92, 318.027)
   top-route-15 (123.0 mW, 69 pin shapes on TopMetal2 per net)
     drop/VSS  0.30667 % (at most 1.5), 3.68 mV at clkbuf_7_11_0_clk_px_top_regs (671.76, 926.489)
     drop/VDD  0.31108 % (at most 1.5), 3.73 mV at u_raster_buffer.gen_half[0].gen_bank[3].u_sram.u_macro_5414 (3219.01, 892.196)

The drops of the two levels add, so the worst drop through both is the sum of each rail's worst:
0.37% on VDD (4.39 mV) and 0.37% on VSS (4.39 mV), against 3%. The sum is an upper bound, since the
two worst points need not lie on one path.

Top sign-off, top-route-16c
---------------------------

The README's targets before top-route-17, from top-route-16c's whole sign-off run (ECO of 90bc1f1,
constraints of dc57c9d): 24 checks passed; setup -0.566 ns at slow on 25 endpoints (bank 3's read
data into ``u_rasterizer.port_data[46]``), shift-mode hold -0.041 ns from ``s_axi_araddr[8]``;
routing 88 markers and 48 shorts, lvs 24 shorts, drc 12 markers (M2.b 7, M4.b 5), 47 antenna nets
(worst ratio 720.59); 11 slew and 2 capacitance pins at slow; 941,050 um2 of cells, 124.96 mW. Flat
timing: clk_px insertion 3.683 ns (func) and 3.865 ns (shift), skew 0.728 and 0.781 ns, worst
removal +0.286 ns at fast.

Top sign-off, top-route-17
--------------------------

The README's targets before top-route-17d, from top-route-17's whole sign-off run (ECO of 576e030):
24 checks passed; setup -0.569 ns at slow on 37 endpoints (bank 3's reads into their capture flops),
hold -0.096 ns at fast in both modes (bank 3's A_DIN[10]); routing and lvs 1 short, drc clean, 3
antenna nets (worst ratio 326.49); 11 slew pins (worst 1.247 ns at bank 0's A_ADDR[5]) and 1
capacitance pin at slow; 963,597 um2 of cells, 123.4 mW; IR drop 0.294% on VDD and 0.456% on VSS.
Flat timing: clk_px insertion 3.939 ns, skew 0.867 ns in both modes, worst removal +0.202 ns at
fast in shift mode.

Top sign-off, top-route-17d
---------------------------

The README's targets before top-route-17e, from top-route-17d's whole sign-off run (at f1646df): 30
checks passed, SIGNOFF PASS; setup +0.019 ns at slow (output merge ``transit_word[18]``), hold
+0.029 ns at fast in both modes (bank 0's A_DIN[18]); no slew, capacitance or antenna item; routing,
lvs and drc clean; 963,543 um2 of cells, 123.26 mW; IR drop 0.29% on VDD and 0.45% on VSS. Flat
timing: clk_px insertion 3.779 ns, skew 0.799 ns in both modes (limit 0.7 ns), worst removal
+0.238 ns at fast in shift mode, hold +0.006 ns at fast in shift mode.

Top sign-off, top-route-17e
---------------------------

The README's targets before top-route-18d, from top-route-17e's whole sign-off run with --record
and its release run (at 5fb2cad): SIGNOFF PASS with 30 and 31 checks passed; setup +0.019 ns at slow
(output merge ``transit_word[18]``), hold +0.054 ns at fast (shift, ``imu_pitch[10]``) and +0.059 ns
in func mode (bank 0's A_DIN[1]); routing, lvs and drc clean, no antenna, slew or capacitance item;
963,657 um2 of cells, 123.3 mW; IR drop 0.29% on VDD and 0.45% on VSS. Flat timing: setup
+0.019 ns, hold +0.059 ns (func) and +0.042 ns (shift) at fast, clk_px insertion 3.779 ns, skew
0.638 ns in both modes, recovery +3.523 ns and removal +0.262 ns. top-route-17e's layout was the
committed ECO stage run on an earlier run's ECO result, not an unattended run from synthesis.

Top sign-off, top-route-20 (release 1.0)
----------------------------------------

The README's targets before release 1.1, from top-route-20, the clean ``make -j2 signoff`` of
72e48c7, and its runs with --release at both levels (lane 29, top 31 checks passed): setup
+0.020 ns at slow (clk_cfg ``_75392_`` into the output merge's ``transit_word[18]``), hold +0.030 ns
at fast in func mode (clk_cfg descriptors into field control) and +0.041 ns in shift mode (pitch
crossing); detailed routing 3 violations after the route stage's capped routing and 0 after the ECO,
global routing overflow 2; routing, lvs and drc clean, no antenna, slew or capacitance item; 967,019
um2 of cells, 126.2 mW; IR drop 0.30% on VDD and 0.47% on VSS. Flat timing: setup +0.020 ns, hold
+0.030 ns (func) and +0.041 ns (shift) at fast, clk_px insertion 3.780 ns, skew 0.669 ns (func) and
0.664 ns (shift), recovery +2.559 ns and removal +0.291 ns on 4,729 pins. Its layout is top-route-18d's
file for file.

Top sign-off, top-route-21 (release 1.1)
----------------------------------------

The README's targets before release 1.2, from top-route-21, the clean ``make -j2 signoff`` of
7b4884e, its record (top-signoff-21) and its runs with --release (lane 29, top 31 checks passed):
setup +0.030 ns at slow (bp_ready into the output merge's ``bp_tag[16]``), hold +0.030 ns at fast in
func mode (clk_cfg descriptors into field control) and +0.040 ns in shift mode (pitch crossing);
detailed routing 0 violations after the route stage's eleventh iteration and 0 after the ECO, whose
own routings were still capped; global routing overflow 2; routing, lvs and drc clean, no antenna,
slew or capacitance item; 966,994 um2 of cells, 126.3 mW; IR drop 0.30% on VDD and 0.47% on VSS.
Flat timing: setup +0.062 ns, hold +0.030 ns (func) and +0.040 ns (shift) at fast, clk_px insertion
3.785 ns, skew 0.673 ns (func) and 0.668 ns (shift), recovery +2.555 ns and removal +0.293 ns on
4,729 pins.

Top sign-off, top-route-22 (release 1.2)
----------------------------------------

The README's targets before top-route-24, from top-route-22, the clean ``make -j2 signoff`` of
ee8a656 (4 h 22 min), its record (top-signoff-22) and its run with --release (top 31 checks passed,
top-signoff-22s); the lane's figures from lane-signoff-7 (3f74171), whose layout top-route-22 rebuilt
file for file: top setup +0.062 ns at slow (the rasterizer's setup ``index[0]`` into ``x_max[5]``),
hold +0.030 ns at fast in func mode (clk_cfg descriptors into field control) and +0.032 ns in shift
mode (pitch crossing); lane setup +0.821 ns, hold +0.030 ns; global routing overflow 2, detailed
routing 0 violations after eleven iterations and after each of the ECO's twelve routings; routing,
lvs and drc clean, no antenna, slew or capacitance item; 44,738 cells at synthesis, 966,966 um2 of
cells, 126.2 mW; IR drop by sign-off 0.30% on VDD and 0.47% on VSS, and by the flow's own analysis
of its placement VSS 4.52% on a rail beside a raster SRAM that had no via stack (top-rails-0). Flat
timing: setup +0.062 ns, hold +0.030 ns (func) and +0.032 ns (shift) at fast, clk_px insertion
3.787 ns in both modes, skew 0.676 ns (func) and 0.670 ns (shift), recovery +2.618 ns and removal
+0.292 ns on 4,729 pins. Mutants: top 28 of 30 and 19 of 20 control, 3 survivors; coverage 99.51%
lines and 98.78% branches at the top.
