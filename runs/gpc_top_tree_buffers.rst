Clock tree buffer sizes (top-tree-23a to 23c, lane-tree-23a)
============================================================

The top's power estimate after the clock tree of release 1.2 (top-power-12c) puts 38.28 mW of
125.25 mW in the clock tree, and 37.66 mW of that in 1,458 ``sg13g2_buf_16``. The 785 buffers at the
last level of the clk_px tree take 21.13 mW alone, although each of them drives at most 8 flop clock
pins (about 22 fF at slow) and a short wire.

Cause
-----

The hook before the tree stage gives the tree builder no buffer list, so it infers one. It holds each
candidate to 1% of its Liberty capacitance limit (``CTS-0053 Max cap limit derate of 0.010 was used
to infer root or sink buffers``), and only ``sg13g2_buf_16`` (4.8 pF, so 48 fF) covers an 8-flop
cluster. Its root, leaf and characterization buffer are then all buf_16. Given a list, it builds the
tree's stages from the largest buffer in it and infers the root and leaf buffers by the same rule,
unless ``-sink_clustering_buffer`` names the leaf (``-root_buf`` names the root, which was not tried
here). A probe session on the same placement, stopped after the tree builder, with the list buf_2 to
buf_16 took buf_16 for root and leaf at the default derate, and buf_2 for the root and buf_4 for the
leaves with ``-sink_buffer_max_cap_derate 1.0``. The lane's tree (stock arguments) is built the same way: in the lane's sign-off power on the
clean rebuild of 3d81f59, 857 buf_16 take 6.75 of its 13.47 mW.

At the slow corner a ``sg13g2_buf_4`` drives 40 fF with a transition of about 0.09 ns and a buf_2
with 0.14 ns, against 0.04 ns for buf_16. Sign-off's clock check allows 150 ps at clock pins at the
typical corner, the constraints set no clock-path limit, and the flow's own limit is 1.0 ns. Each
switching cycle costs a buf_16 0.144 pJ inside the cell at typical, a buf_8 0.073, a buf_4 0.037 and a
buf_2 0.020, and their inputs are 17.0, 8.6, 3.7 and 2.6 fF.

Runs
----

Each run repeats only the top's tree stage (``make do-cts`` with ``NUM_CORES=4``) on the clean
rebuild's 3_place of 3d81f59, with the rebuild's lane views and lane clock report. The trunk, the
lane clock gates' buffers and the test clock muxes' drivers stay ``sg13g2_buf_16``
(CLOCK_TRUNK_BUFFER). The variants are set by CLOCK_TREE_BUFFERS and CLOCK_TREE_LEAF_BUFFER:

- top-tree-23a: list buf_2, buf_4 and buf_8. The builder took buf_8 for the root, the stages and
  the leaves, since no smaller one passes its 1% rule.
- top-tree-23b: list buf_4 and buf_8, leaves buf_4. Stages and root buf_8.
- top-tree-23c: buf_4 alone, for root, stages and leaves.

Insertion is the late arrival at the slow corner from the clock's pin, with placement estimates, as
the tree's hook reads it. The hook prints group means only, so the minimum and maximum come from a
separate timing session, outside the flow, on each run's 4_cts.odb and 4_cts.sdc with the same libraries and wire
values. Power is ``scripts/power_estimate.sh`` on each 4_cts.odb (workload run passed with
``FIGURE band_cycles 331776`` in every run, activity on 100% of the pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (rebuild, top-power-12c)
     - top-tree-23a
     - top-tree-23b
     - top-tree-23c
   * - Tree cells buf_16 / buf_8 / buf_4
     - 1,458 / 61 / 0
     - 32 / 1,462 / 0
     - 32 / 355 / 1,108
     - 35 / 0 / 1,402
   * - Delay cells added by the hook
     - 29
     - 33
     - 38
     - 44
   * - Top tree alone, clk_px mean (ns)
     - 3.333
     - 3.417
     - 3.435
     - 4.050
   * - Lane clock pins (ns)
     - 1.629
     - 1.734
     - 1.840
     - 2.456
   * - Top clk_px flops, min / mean / max (ns)
     - 3.042 / 3.336 / 4.310
     - 3.167 / 3.415 / 4.348
     - 3.181 / 3.433 / 4.349
     - 3.741 / 4.045 / 4.878
   * - Spread of the top's clk_px flops (ns)
     - 1.268
     - 1.180
     - 1.168
     - 1.137
   * - Raster SRAM clock pins, mean (ns)
     - 3.454
     - 3.557
     - 3.565
     - 4.091
   * - clk_cfg flops, mean (ns)
     - 3.594
     - 3.648
     - 3.671
     - 4.070
   * - Slew at clock pins, worst, slow / typical (ns)
     - 0.165 / 0.104
     - 0.165 / 0.104
     - 0.176 / 0.128
     - 0.179 / 0.129
   * - Setup WNS / TNS before repair (ns)
     - -0.63 / -71.85
     - -0.56 / -62.21
     - -0.59 / -63.62
     - -0.43 / -39.03
   * - After repair: setup WNS, TNS, hold WNS (ns)
     - +0.07, 0, +0.10
     - +0.07, 0, +0.10
     - +0.05, 0, +0.10
     - +0.07, 0, +0.10
   * - Hold buffers
     - 1,002
     - 703
     - 589
     - 704
   * - Clock tree power (mW)
     - 38.28
     - 25.10
     - 19.92
     - 18.37
   * - Register power (mW)
     - 31.15
     - 31.06
     - 30.78
     - 30.77
   * - Top total with four lanes at 13.47 mW (mW)
     - 125.25
     - 111.97
     - 106.51
     - 104.96
   * - Cell area (um2)
     - 944,725
     - 908,457
     - 896,562
     - 895,031

The lanes set the reference: the hook delays the top's root until its flops reach the
lanes' mean flop arrival (3.331 ns), and delays the lanes at their clock gates where the top's tree
alone is more than 0.05 ns later. Release 1.2's tree came to 3.333 ns by itself, so every smaller
tree delays the lanes and moves every sink later: 0.08 ns (23a), 0.10 ns (23b) and 0.71 ns (23c) on
the mean, and 0.04, 0.04 and 0.57 ns at the latest flop. The spread of the top's flops narrows by
0.09 to 0.13 ns in all three. Its latest flops in every run are the read data capture flops of
raster bank (1, 3); in release 1.2's routed design the latest sink of the flat skew was a raster read
data flop at 3.607 ns (top-route-22). The worst transition at an input of a tree cell, at slow, was
1.069 ns in release 1.2, at a leaf buffer of the output merge's queue (over the flow's own 1.0 ns),
and 0.784, 0.627 and 0.729 ns in the three variants.

top-tree-23b comes to 18.7 mW (15%) under release 1.2, with no clock pin over any limit and a
narrower spread, but clocks every sink about 0.1 ns later on the mean and 0.04 ns later at the latest
flop. top-tree-23c saves 1.55 mW more in the tree but puts the latest top flop at 4.878 ns, 0.22 ns
under the specification's 5.1 ns.

What else adds clock buffers
----------------------------

- The tree stage's own long-wire repair (``-repair_clock_nets``) adds 15 to 18 ``sg13g2_buf_16``
  whatever the list holds.
- The tree's hook splits nets over the fanout limit with new buffers of the driver's size, gives a
  flop on a branch net a leaf buffer of the branch's size (12 in each run), and puts a
  CLOCK_TRUNK_BUFFER after each test clock mux. Its delay cells are dlygate4sd3, dlygate4sd1 and buf_2.
- The ECO after routing splits a clock net over ECO_CLOCK_FANOUT with buffers of the driver's size,
  and its delay ladder is buf_8, buf_2 and dlygate4sd1 to sd3. Its electrical step leaves clock nets
  as they are.

None of these brings buf_16 back into the tree. None repairs a clock pin's slew at the top either: a
leaf that routing takes over 150 ps at typical stays so until sign-off's clock check.

The lane
--------

lane-tree-23a repeats the lane's tree stage (``make do-cts``, 76 s) on the rebuild's lane 3_place,
with stage buffers buf_8 and leaves buf_4 (CTS_ARGS given in full on make's command line). Figures
are from ``flow/lane/clock_report.sh``'s script on each 4_cts.odb, with placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (rebuild's 4_cts)
     - lane-tree-23a
   * - Tree cells
     - 850 buf_16, 29 buf_8, 712 buf_1
     - 511 buf_8, 369 buf_4, 1,024 buf_1
   * - Flop insertion, slow, min / mean / max (ns)
     - 1.726 / 1.780 / 1.911
     - 1.909 / 1.965 / 2.046
   * - Flop skew, slow / typical (ns)
     - 0.185 / 0.153
     - 0.137 / 0.135
   * - Setup WNS after repair (ns)
     - +0.43
     - +0.27
   * - Hold WNS after repair (ns)
     - +0.10
     - +0.09
   * - Cell area (um2)
     - 387,623
     - 368,813

Both have two clock pins over 150 ps at typical at this stage (worst 0.237 ns); release 1.2's lane
passed sign-off's clock check after routing and its ECO. The leaf balancing added 312 more buf_1
cells to the smaller tree. At that sign-off's activity a buf_16 of the lane's tree switches about 39
million times a second on average (its internal power over the cell's energy per cycle), and at that rate the smaller tree
would save about 2.9 mW inside its cells and 0.5 mW in their input capacitance, less 0.1 mW for the
added buf_1 cells: about 3.2 mW a lane, or 13 mW for the four placements. This is arithmetic on
sign-off's figures, not a measurement. The lane's flops would also come about 0.19 ns later, which
the top's tree follows.

Not run or not checked
----------------------

- No variant was routed, so clock-pin slew on extracted parasitics, sign-off's clock check and the
  flat clk_px skew after the ECO are not known for any of them.
- The lane variant went no further than its tree stage: its views, its ECO (whose clock slew step
  swaps drivers to buf_4) and its sign-off power were not run.
- A tree with buf_16 stages and buf_4 leaves, which would move the sinks least, was not run.
