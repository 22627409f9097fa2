Bank clock gates in the top (top-probe-23g)
============================================

The top now gates chosen register banks in synthesis, besides the four lane branches of the RTL. The
banks are listed by register name, each with its reason, in ``flow/top/clock_gates.tcl``, and
``flow/top/synth.tcl`` gives each bank one ``sg13g2_slgcp_1`` for each enable among its flops. Every
other flop keeps its enable as a feedback multiplexer, so the bit-plane output register, the active
descriptors and the clk_cfg banks stay ungated. top-probe-23g ran the top from synthesis through the
clock tree on the rebuilt lane views of release 1.2, at 4 threads.

Synthesis
---------

The synthesis log names each gate with its bank and flops:

.. code-block:: text

   clock gates: bank merge_queue, 1328 of 1328 flops with an enable (...)
   clock gates: bank skid, 340 of 340 flops with an enable (...)
   clock gates: bank mapping, 84 of 84 flops with an enable (...)
   clock gates: bank mask_fifo, 528 of 528 flops with an enable (...)
   clock gates: 2558 flops with an enable outside the banks stay ungated
   clock gates: clock_gate_merge_queue_0, bank merge_queue, 83 flops (u_output_merge.gen_lane[0].u_queue.entry[0][0] first)
   clock gates: 38 gates on 2280 flops in 4 banks

A merge queue word has 83 flops, since tag bit 5 is a constant. The lane port registers in the hub
load on every cycle with no enable, so they are not listed: a bank without an enabled flop stops
synthesis. The gated flops lose their feedback multiplexers, about 2.3 cells each after ABC.

.. list-table::
   :header-rows: 1

   * - Synthesis (synth_stat.txt)
     - Release 1.2 rebuild
     - top-probe-23g
   * - Cells, ABC buffers included
     - 44,752
     - 36,199
   * - Flops
     - 6,844
     - 6,844
   * - Clock gates
     - 4
     - 42

Scan
----

Synthesis ties each new gate's test enable low. The scan step after the floorplan skipped every
scan-enable pin that already had a net, so those gates would have stayed closed in shift. It now joins
each gate's SCE to scan_en and removes the tie cells: ``scan: 42 clock gate test enables on scan_en,
38 tie cells removed``. ``scripts/scan_enable_check.py`` passed on the placed top (7,315 scan flops,
38 clock gates, 4 lane clock gates, 4 lanes) and failed on ``scan_enable_tied_gate``, a copy of that
database from ``scripts/make_bad_cases.py`` in which one bank gate's SCE hangs on a tie-low cell:
``FAIL, clock gate clock_gate_mapping_0 (sg13g2_slgcp_1) SCE is driven by bad_case_tie
(sg13g2_tielo.L_LO)``. The floorplan check passed on the same database.

Clock tree
----------

The trunk script took every ``sg13g2_slgcp`` on clk_px for a lane gate and stopped unless there were
four. It now takes a lane's gate by the lane pin that it drives, hangs the 22 clk_px bank gates on the
top's root with the other top sinks, and hands the tree builder each bank gate's output net, since it
builds no tree behind a gate whose net is not listed.

The tree builder treats a gate like an SRAM. On clk_px the gates joined the SRAMs' short tree, and
their flops came 0.13 to 0.58 ns before the ungated clk_px flops; on clk_msk, whose own flops need a
short tree, the gates' trees put the mask FIFO words 0.51 to 0.57 ns after the other clk_msk flops.
The tree's hook now takes each clock's mean over its ungated flops alone, and for each bank:

* hangs the gate on the net of its own tree whose arrival brings its flops nearest that mean (within
  BRANCH_FLOP_REACH of the gate and under the fanout limit, two rounds);
* gives a bank that is still early one delay cell at its gate, the master whose delay comes nearest
  its lead;
* gives a clock whose banks stay late one delay cell in front of the tree that the tree builder keeps
  for its ungated flops, before the clock is trimmed as a whole.

The tree stage ran eight times on the same placement before this worked (the commits from 7b3ccfa to
f73a76b). The first run listed the lane gates' nets too and stopped on the tree builder's dummy loads.
The later ones replaced a climb up the tree that fixed only late banks, a coarse delay that left banks
up to 0.28 ns late, a leaf of the SRAMs' tree taken for a flop leaf (it clocked
``u_fetch_hub.first_lane[1]`` 1.17 ns early), a swap of delay masters without new parasitics
(EST-0104), a register tree found by the wrong net name, and a trim of clk_msk's ungated flops that
overshot by 0.265 ns. On the last tree (f73a76b) the clk_px banks lie from 0.16 ns before to 0.14 ns
after the ungated mean, and the clk_msk banks 0.04 ns after it:

.. code-block:: text

   clock balance: bank clock_gate_merge_queue_6 from -0.470 ns to -0.159 ns of the ungated mean by sg13g2_dlygate4sd2_1
   clock balance: 60 ungated clk_msk flops below clkbuf_regs_0_ from 1.390 ns to 1.737 ns by sg13g2_dlygate4sd2_1, gated ones at 1.825 ns
   clock balance: 1752 gated clk_px flops at 3.292 ns, 4124 ungated at 3.362 ns
   clock balance: 528 gated clk_msk flops at 3.610 ns, 60 ungated at 3.573 ns

The table compares the tree with the release 1.2 rebuild's 4_cts on the same measure: each sink's
arrival at the slow corner on placement estimates, midway between its early and late edges, with
each lane pin's arrival plus the lane's own insertion from the rebuilt lane's clock report.
The skew counts every clk_px and clk_cfg sink in functional mode and every sink in shift mode. These
figures come from a probe session run on each 4_cts database, not from a project script, and are not
the flat timing of sign-off. The flow's slack is its own report after the hook's repair.

.. list-table::
   :header-rows: 1

   * - 4_cts
     - Release 1.2 rebuild
     - top-probe-23g
   * - clk_px insertion, latest late edge
     - 4.310 ns
     - 4.114 ns
   * - Skew, functional mode
     - 1.208 ns
     - 0.965 ns
   * - Skew, shift mode
     - 1.208 ns
     - 0.965 ns
   * - Earliest and latest sink
     - lane_mask_address[1] flop, 2.897 ns; raster read_data flop, 4.104 ns
     - scan lockup latch, 2.953 ns; raster read_data flop, 3.918 ns
   * - Gated clk_px flops, mean
     - none
     - 3.147 ns (ungated 3.203 ns)
   * - Gated clk_msk flops, mean
     - none
     - 3.410 ns (ungated 3.381 ns)
   * - Setup before and after the hook's repair (flow)
     - -0.63 ns, +0.07 ns
     - -0.38 ns, +0.01 ns
   * - Hold after repair (flow), hold buffers
     - +0.10 ns, 1,002
     - +0.09 ns, 1,747
   * - Cells and area without SRAMs, lanes, taps and fill
     - 54,425 cells, 944,725 um2
     - 49,463 cells, 929,539 um2
   * - Delay cells (hold repair and clock trims)
     - 1,028
     - 1,796

Both trees leave their extremes to the ECO's skew window, as release 1.2 did, and none of the gated
flops is at either end.

Not run or unchecked
--------------------

* Global and detailed routing, the ECO and sign-off were not run, so there is no sign-off timing,
  flat timing (it needs the sign-off netlists and parasitics), power or IR figure for the gated top.
* The ECO's changes (its means taken over ungated flops, one delay cell at an early bank's gate, the
  skew window walked through a gate's clock pin, and plain buffers where a gate's fanout is split) are
  unexercised.
* The scan shift simulation, the testbench on the gated netlist and equivalence were not run.
* The hold repair after the tree inserted 745 more hold buffers than release 1.2's; which paths took
  them was not examined.
* The hook's per-bank choice is judged on placement estimates. Routing moves clock arrivals by up to
  a few tenths of a nanosecond, and only early banks get a delay cell from the ECO.
