Top closure: antennas, detailed routing, test clock muxes and the ECO (top-route-10, -11, -11b)
=============================================================================================

These runs start from top-place-9 (placement of 3e00504), whose global route had no overflow, and
take it to a routed, filled layout. Each step below names what was seen, the change that followed
and what it gained.

Antennas at global routing (top-route-10)
-----------------------------------------

top-route-8 reported 731 nets over the antenna rule and had no repair, since the repair's
legalization of its diodes had failed (DPL-0036) with the west column overflowing. With no
overflow left, the stock repair on top-place-9's global routes, run as a probe and then in
POST_GLOBAL_ROUTE_TCL with a margin of 30% (``repair_antennas -iterations 5 -ratio_margin 30``),
took under a minute:

.. code-block:: text

   710 nets over the rule
   round 1: 615 jumpers for 531 nets, then 360 diodes    -> 55 left
   round 2: 52 jumpers, 48 diodes                        -> 8 left
   round 3: 6 jumpers, 6 diodes                          -> 1 left
   round 4: 1 jumper                                     -> 0 left

The probe read the worst hold slack at the global routes' estimate as +0.08 ns before the repair and
-0.022 ns after it (s_axi_wdata[11] at the fast corner, whose capture clock came later). Estimating
again inside the stage after the repair stops with EST-0104, so hold is left to the ECO.

Detailed routing stops at iteration 5
-------------------------------------

top-route-9's detailed routing stood at half done in its iteration 6 for over 17 minutes with one
thread busy, twice: once when told to end after 12 iterations and once after 6, since the router's
first iteration on guide tiles runs even then. With ``DETAILED_ROUTE_END_ITERATION = 5`` it runs
iterations 0 to 5 and stops. top-route-10 ran 39,998, 16,077, 15,452, 864, 156 and 65 violations.
Nearly all of the last ones lie in one spot, 2,200 to 2,260 um by 850 to 950 um, below the south-east
corner of the middle pair's lower SRAM: rasterizer read-data logic (nand2, nand4, o21ai and
buffers, 325 cells in 80 x 120 um) whose nets also run north along the SRAM's east edge to mux2
cells at 1,281 to 1,300 um. The same spot held 77 of top-route-9's 97.

Tried and dropped: rerouting the nets at the 65 violations (those named and those of the cells within
2 um, 129 nets, wires taken off, guides kept) with a second detailed routing in the same stage ended
at 120. Detailed routing run again on the routed database with nothing taken off stayed at 65 after
two iterations.

Test clock muxes beside their pins (top-route-11)
-------------------------------------------------

In top-route-8's shift-mode hold miss (-0.559 ns at slow, in the pitch crossing), clk_px reached
the imu test clock mux 0.43 ns later than the trunk's first stage: the muxes stood 700 to 1,100 um
from the clock pins, and the clk_px pin drove 463 fF with a 0.69 ns edge. The tree builder leaves
each mux beside its tree's first buffer wherever placement put it: moving the muxes before the tree
gave the same final places (1,112.64, 858.06 um for the msk mux, from two starting points). The
tree script now moves them after the tree, beside their functional clock pins, each with a
buf_16 after it. The trunk's first stage came 0.1 ns earlier (0.145 against 0.240 ns), and the
shift-mode hold before the ECO went from -0.433 ns (top-route-10) to -0.055 ns. The msk tree
alone is 0.29 ns later than the lanes' mean now, so it needs no delay cell.

The ECO on the routed layout
----------------------------

The flow's timer at global routing read setup +0.03 ns; parasitics extracted from top-route-10's
routed wires read -2.02 ns, on SRAM read paths whose nets were over the capacitance limit. The ECO
(PRE_FILLCELL_TCL, flow/top/eco.tcl) times the routed layout on its extraction and repairs it in
place. Extraction runs in a session of its own: it reorders the wires of the session that runs it,
and detailed routing then stopped on 81 nets with non-orthogonal wires at macro and port pins
(DRT-1010). Estimates from placement read before the extracted values stop the repairs (EST-0104),
so the repairs see only the extracted values, and the nets that they make have none until routed.

On top-route-11 (cc7d003) it did, in one stage of 13 minutes:

.. code-block:: text

   before, extracted:    setup -2.162 ns (u_rasterizer.port_data[0], SRAM read path), hold +0.045 func,
                         -0.055 shift (test clock muxes held on clk_px)
   clock split:          clkbuf_0_msk_clock drove 16 clock loads; 2 new buffers take 8 each
   repair_design:        166 capacitance, 18 slew, 3 fanout misses; 50 buffers, 9 cells resized
   repair_timing setup:  27 endpoints; 32 cells resized, 3 pin swaps; -2.162 -> +0.008 ns
   repair_timing hold:   shift 22 buffers (-0.018 -> +0.051), func 1 buffer
   legalized:            115 new or resized cells, the rest locked; 244 nets rerouted
   detailed routing:     10,838 / 2,035 / 1,690 / 309 / 191 / 87 violations (iterations 0 to 5)
   after, extracted:     setup -0.321 ns func, hold +0.038 func and +0.030 shift

The repairs judge the nets that they make without parasitics (EST-0027), so the rerouted layout
loses part of what they gained: the setup repair's +0.008 ns came out at -0.321 ns once routed.

Tried and dropped (top-route-11b, the same routed layout): antenna repair with diodes in the ECO,
and slew and capacitance repaired 20% under their limits. Diodes placed after the other repairs
with the other cells locked left three scan pins with no access point (DRT-1231); placed with the
cells free after the other repairs, their legalization failed (DPL-0036); placed first, before the
other repairs, 575 of them left 164 nets over the rule, against 356, but detailed routing ended at
447 violations, against 87, and setup at -1.781 ns, against -0.321 ns.

Sign-off of top-route-11
------------------------

The whole sign-off run (about 41 minutes at -j 12) ends SIGNOFF OPEN with 23 checks passed and
these open, each in signoff/pending:

.. code-block:: text

   routing     85 markers, 42 shorts: below the middle pair's lower SRAM's south-east corner (the
               read-data spot above) and in the pair's gap beside a supply strap (2,102 to 2,131 um,
               1,140 to 1,203 um)
   drc         16 spacing markers (M2.b 7, M4.b 3, M5.b 4, M5.e 2), at the same two spots
   lvs         19 shorts, at the same two spots
   antenna     356 nets
   slack       setup -1.170 ns, slow, func: scan_in[16] to u_pitch_crossing.valid_in/SCD, a clk_imu flop
               (the crossing's 8 ns bound ignores clock latency, but the port's input delay of 7.77 ns
               holds clk_px's mean arrival); -0.947 ns from u_rasterizer.word_bank[0] to port_data[0]
               and -0.630 ns from u_raster_buffer.select_captured to lane_rd_data (SRAM read data);
               75 endpoints, -10.49 ns in all. Hold -0.030 ns, fast, shift: msk_data[26] to
               u_mask_fifo.data_in[26]
   clocks      one pin at 205 ps of slew at typical (u_mask_fifo.read_pointer[2]), limit 150
   electrical  87 slew pins at slow (worst 1.845 ns at the middle pair's A_DIN[61], limit 0.595),
               228 capacitance pins (worst 894 fF at a lane map register, limit 600)
   record      the top has no recorded figures

Against top-route-8 (7a002e3): routing markers 988 -> 85, drc 78 -> 16, antenna nets 731 -> 356,
setup -1.48 -> -1.17 ns, func hold -0.024 -> met, shift hold -0.559 -> -0.030 ns, clock pin slew
368 -> 205 ps; lvs shorts 1 -> 19.

What limits it: the rasterizer's read-data logic, which gathers the SRAM outputs, crowds one corner of
the middle pair, and detailed routing cannot end its violations there in the six iterations it
completes, and the read-data paths through it miss setup; the crossing bound on the scan input
that enters a clk_imu flop counts clk_px's latency, which its input delay holds; and repairs on the
routed layout see no parasitics for the nets they make.

A second ECO round (probe, not in the flow)
-------------------------------------------

The ECO run again on top-route-11's result (its routed layout after the ECO, before fill), so that
the nets the first round made now have extracted parasitics: 130 capacitance and 12 slew misses
(31 buffers, 4 cells resized), 7 cells resized for setup, 3 hold buffers; 45 new or resized cells,
84 nets rerouted. Detailed routing went 2,608 / 389 / 343 / 106 / 92 / 54 violations (87 before),
and the extracted setup from -0.321 to -0.191 ns, hold +0.067 ns; antenna nets 356 -> 353. It took
18 minutes with 8 threads. The flow does not run it yet, and no sign-off run has seen it.

The same second round on top-route-12's result (the clean run) did not repeat the gain: its setup
repair reached -0.834 ns (56 cells resized), but routed it came out at -3.912 ns against -4.266 ns
before, and detailed routing went from 24 to 80 violations (10,986 / 1,699 / 1,495 / 233 / 134 /
80). So a second round is not yet a fix: the read-data nets that the ECO reroutes come out longer
than its repairs assume.

Setup repair within the cells' footprints (probe, not kept)
-----------------------------------------------------------

On the layout of the clean `make signoff` run (cc7d003), whose ECO took setup from -2.273 to -4.266
ns on extracted parasitics, the ECO's setup repair was run again limited to cells of the same
footprint, to see whether displaced resized cells caused the loss. The legalizer's largest move was
the same (263.9 um, so not a resized cell), detailed routing reached 95 violations after its
iteration 3, and its iteration 4 then stood at 30% with one thread busy for about four minutes,
against about a minute for the earlier ones, and was stopped. The change was not kept.

The clean `make signoff` run (top-route-12)
-------------------------------------------

`make signoff` from a clean clone of cc7d003, in a checkout beside the project's (so the lock,
which sign-off finds beside the checkout, was not there to compare: lock N/A), took about 2 h 25 min
to the end of the top's sign-off, with other runs sharing the machine. The lane it rebuilt matches
lane-route-4 at every stage's database checksum, and its sign-off ends SIGNOFF PASS (28 checks
passed). The top's placement matches top-place-9; its tree does not match top-route-11's (setup
-0.58 ns after the tree, against +0.13 ns), and every stage after it differs:

.. code-block:: text

   detailed routing     39,484 / 15,618 / 15,260 / 898 / 245 / 167 (iterations 0 to 5)
   ECO                  setup -2.273 -> -4.266 ns, hold -0.014 -> +0.053 ns func (extracted);
                        82 new or resized cells, 189 nets rerouted, routing 167 -> 24 violations
   sign-off             SIGNOFF OPEN, 22 passed (lock N/A); open:
     routing            22 markers, 3 shorts, all at the read-data spot (2,232 to 2,235 um, 871 um)
     drc                7 M2.b markers at the same spot
     lvs                2 shorts at the same spot
     antenna            310 nets
     slack              setup -5.320 ns at slow, u_rasterizer.word_bank[3] to port_data[0], 90
                        endpoints, -24.45 ns in all; hold met in both modes (+0.003 ns)
     clocks             one pin at 166 ps at typical (u_mask_fifo.read_pointer[2])
     electrical         107 slew pins (worst 4.04 ns at the middle pair's A_DIN[62]), 253 capacitance
     record             no recorded top figures

Its routing is the cleanest yet (22 markers against top-route-11's 85, 2 lvs shorts against 19), and
its setup the worst: the read-data path from word_bank[3] to port_data[0] crosses nets that the ECO
rerouted, with gates driving 0.21 to 0.37 pF (nor2_2 at 2.4 ns of slew), so the ECO's rerouting
lengthened them. Which of the two results a run of cc7d003 gives depends on the tree, which does not
yet repeat.

Probes on top-route-12 and the changes they led to
--------------------------------------------------

Each finding below was read from top-route-12's databases (the clean run of cc7d003) and led to the
change named after it; top-route-13 and -14 are the runs with those changes.

Merged lane port registers. The worst capacitance pins (894 fF against 600) and the worst antenna net
(a ratio of 1,484 against 200) were flops of ``gen_lane[3].u_lane_port`` that drove the same pin on
all four lanes: synthesis had merged the four lanes' copies of every map parameter and mask word
register (157 flops), so each drove wires to the four corners of the die. flow/top/lane_registers.tcl
copies each such flop once for each other lane, after the floorplan and before scan replacement, with
the RTL register's name of that lane (471 copies). The equivalence check handles cloned registers.

Estimated against extracted wires. The read-data paths read -0.477 ns at global routing and -2.273 ns
on the extraction of the routed layout. A least-squares fit of each net's wire capacitance against
its global routing guides' length per layer (7,333 nets, scripts/layer_rc_dump.tcl and
layer_rc_fit.py) gave, in fF/um:

.. code-block:: text

   layer    estimate  extracted  ratio
   Metal2    0.1375    0.1104    0.80
   Metal3    0.1706    0.2080    1.22
   Metal4    0.1557    0.1425    0.92
   Metal5    0.0759    0.2111    2.78
   nets over 30 fF extracted: 1,094, extracted over estimated 1.37

The platform's Metal5 capacitance is a third of the extracted one, and global routing puts the long
nets on Metal5. flow/top/layer_rc.tcl (LAYER_PARASITICS_FILE) now gives each layer the platform's
value scaled by that ratio, so placement, the tree and global routing repair against wires as
extraction sees them.

The scan input crossing. top-route-11's chain 16 started on a clk_imu flop, so scan_in[16] crossed
into an asynchronous clock in functional mode, under the 8 ns crossing bound that also counted the
port's input delay (-1.170 ns). Chains now start and end on clk_px or clk_cfg flops: the line of flops
starts with one clk_px flop, then the small branches, then the rest of clk_px, and is cut only
between clk_px or clk_cfg flops (chain 16: clk_px, clk_imu, clk_msk, clk_cfg; four lockup latches).

The merge path. The worst setup paths of top-route-11 and -12 ran from the rasterizer's word_bank to
its port_data. word_bank loads at the edge after a read is issued and port_data at the edge after the
word's write, and the rasterizer's assertion no_pending_write fails any run in which a write follows
a read by less than two cycles, so the functional constraints give these paths two cycles. The
assertion failed, as it should, on a copy of the RTL that issues the read at a word's first group
(scripts/make_bad_cases.py, rtl_early_read; tb/inside.sh stopped at the assertion in the workload
run).

A flop on a branch net. The clock pin over the slew limit (u_mask_fifo.read_pointer[2], 166 ps at
typical) was a flop that the tree builder had hung on a branch net among its clock buffers, 670 um
from the net's driver. The tree script now gives each flop on a branch net a leaf buffer of its own
(14 flops in top-route-13).

Antennas after detailed routing. The repair on the routed layout first stopped with DPL-0036: one
diode, at an SRAM pin inside the west column, found no site at the legalizer's default reach, since
the bands' rows are closed by placement blockages. With those blockages taken off for the repair:

.. code-block:: text

   round 1: 310 nets over the rule, 573 diodes; routing 24 -> 18 violations; 22 nets left (11 min, 5 threads)
   round 2: 33 diodes; routing 18 -> 2 violations; 1 net left (13 min)

Of the 310 nets, the gates over the rule were 70 lane pins, 58 SRAM pins and 217 cell pins. The ECO
now runs up to two such rounds after its own rerouting (ECO_ANTENNA_ROUNDS).

top-route-13: the changes above, from the floorplan
---------------------------------------------------

The synthesized netlist of cc7d003, from the floorplan on at 12 threads with the changes above (the
ECO's antenna rounds were not reached). Figures at each stage:

.. code-block:: text

   floorplan            157 flops drove more than one lane; 471 copies
   scan                 7,315 scan flops; chains of 914 and 915 flops; chain 16 runs clk_px, clk_imu,
                        clk_msk, clk_cfg; chain 17 clk_cfg, clk_px; 4 lockup latches
   placement            setup -0.96 ns after repair (estimate now fitted to extraction)
   tree                 the tree builder's long-wire repair put two buffers ahead of the test clock muxes
                        (taken out, see above); 14 flops on branch nets given leaf buffers; top tree
                        3.597 ns against the lanes' 3.320 ns, so the lanes' branches are delayed;
                        setup -1.03 ns after repair
   global routing       overflow 26 (Metal3 3, Metal5 23, over the west column's east end); setup -0.846 ns
                        after repair (-1.240 ns read afterwards with all clocks propagated)
   detailed routing     43,125 / 16,876 / 16,779 / 1,958 / 1,030 / 524 violations (iterations 0 to 5),
                        most below the middle pair's lower SRAM: 2,200 to 2,300 um by 800 to 900 um (the
                        read-data spot, 173) and 1,400 to 1,700 um by 800 to 950 um (about 330)

The worst path at global routing ran from a clk_cfg flop into the output merge through two chains of
rebuffer cells, thirteen buf_1 in one (1.6 ns). The setup repair after the tree had left three such
chains of five or more; taking out every chain of three or more from the global routing's netlist,
with nothing else repaired, moved the worst slack from -1.240 to -0.51 ns. The tree script now takes
them out after its repair (top-route-14). Taking them out in the ECO instead failed: removing
buffers on routed nets during incremental global routing stops with GRT-0703.

At the two routing spots, the cells filled 62% (2,200 to 2,300 um by 800 to 900 um, 283 cells,
1,445 pins) and 76% (1,400 to 1,700 um by 850 to 950 um, 1,003 cells) of the area, against a
placement density of 0.55: the repairs after global placement add their buffers where the logic is.
The run was stopped after detailed routing, since top-route-14 has the same placement and tree.

top-route-14: the rebuffer chains taken out after the tree
----------------------------------------------------------

top-route-13's placement, with the tree script taking the rebuffer chains out. Stopped in the ECO's
first antenna round, once top-route-15 had routed cleaner:

.. code-block:: text

   tree                 77 buffers in rebuffer chains taken out; setup +0.04 ns after repair (top-route-13:
                        -1.03 ns)
   global routing       overflow 25; setup -0.165 ns after repair
   detailed routing     43,059 / 17,257 / 16,708 / 1,362 / 485 / 162 violations
   ECO, extracted       before: setup -0.209 ns func (-1.937 ns in all), hold +0.048 ns func, -0.000 ns
                        shift (top-route-12: setup -2.273 ns)
   ECO                  43 new or resized cells, 87 nets routed again: 7,650 / 1,475 / 1,290 / 586 / 566 /
                        466 violations; 360 nets over the antenna rule
   antenna round 1      598 diodes; detailed routing 21,529 / 5,380 / 4,821 / 2,386 (stopped)

In the dense spots below the middle pair the ECO's rerouting and the antenna round's diodes made
detailed routing worse, not better, unlike on top-route-12's sparser result (24 to 18 to 2).

top-route-15: placement density 0.45
------------------------------------

top-route-14's flow with a placement density under the hub's uniform density: the placer raises the
target to 0.48 (GPL-0302) and spreads the logic evenly. From global placement on:

.. code-block:: text

   placement            setup -0.89 ns after repair
   tree                 top tree 3.647 ns against the lanes' 3.321 ns (the lanes' branches delayed); no
                        rebuffer chain formed; setup +0.06 ns and hold over the 0.10 ns margin after repair
   global routing       overflow 0 (demand 800,857 against top-route-14's 872,178); setup -0.174 ns after
                        repair; antennas 258 nets -> 0 in four rounds
   detailed routing     37,858 / 13,297 / 12,716 / 714 / 171 / 56 violations (iterations 0 to 5)
   ECO, extracted       before: setup -0.579 ns func (-2.071 ns in all), hold -0.050 ns func and -0.063 ns
                        shift; 1 clock net split; 29 buffers for 35 capacitance, 6 slew and 4 fanout misses;
                        17 setup endpoints (3 cells resized, 2 pin swaps, not all repaired); 34 hold buffers
                        in shift, 1 in func; 69 new or resized cells, 140 nets routed again
   ECO routing          2,924 / 454 / 392 / 86 violations (iterations 0 to 3); 360 nets over the antenna rule
   antenna round 1      674 diodes; 18,364 / 2,736 / 2,344 / 357 violations; 47 nets over the rule
   antenna round 2      93 diodes; 3,709 / 1,245 / 1,160 / 590 violations; 13 nets over the rule
   ECO, extracted       after: setup +0.124 ns and hold +0.018 ns func

Two steps failed on the way and were fixed in the flow: the ECO's first attempt stood in its detailed
routing's iteration 4, already the router's first on guide tiles, with one thread busy for over ten
minutes (stopped; the ECO now routes up to iteration 3), and the fill stage's row check failed on 239
diodes that sat in closed band rows once the blockages were put back (DPL-0033; the blockages now
stay off, and this run's fill was run again from the ECO's database with them off, as the flow now
does).

The antenna rounds trade routing violations for antennas here: the first took the nets over the rule
from 360 to 47 and the routing violations from 86 to 357, the second to 13 and 590. Each round's
detailed routing starts again from its iteration 0 with the new diodes, and four iterations do not
bring it back down in the hub's denser parts.

The whole sign-off run (about 52 minutes at -j 12, drc alone 49) passed 23 checks and ended SIGNOFF
FAIL only on the clocks check's pending row, under which nothing failed any more; the row is now
removed, and the clocks check run again alone with the committed pending list passes all 19 items,
which leaves the run SIGNOFF OPEN. Against top-route-12:

.. code-block:: text

   clocks       every item met (was one clock pin at 166 ps of slew at typical)
   antenna      13 nets (was 310); worst ratio 583.57 at a lane's mask_data[34] pin on Metal4
   slack        setup -0.465 ns at slow, func: raster read data to the merge
                (gen_half[0].gen_bank[1] read_data[11] to u_rasterizer.port_data[10]), 82 of 16,329
                endpoints, -8.79 ns in all (was -5.320 ns, 90 endpoints); shift mode met; hold met in
                both modes at every corner
   electrical   slew 51 pins at slow (worst 1.345 ns at bank 3's A_DIN[29], limit 0.595), capacitance 138
                pins (41 output buffers, 30 SRAM A_DOUT, 25 read-data capture flops, 13 lane port
                registers; worst 464.6 fF at a buffer the ECO's repair made, limit 300); was 107 and 253
   routing      219 markers, 107 shorts (was 22): 95 at the lower SRAM's south-west corner (1,400 to
                1,500 um by 900 to 950 um), 70 between 2,000 and 2,400 um along its bottom edge, 14 at
                the west column's east end
   drc          46 spacing markers (M2.b 14, M3.b 3, M4.b 18, M5.b 8, M5.e 3) at the same spots (was 7)
   lvs          40 shorts at the same spots, some to VDD and VSS (was 2)
   figures      53,773 placed cells, 924,018 um2 of cells, 123.0 mW

The project checks on it: scan shift of all 24 chains (20,611 flops) clean, lane utilization and
TopMetal2 spacing pass; flat timing fails on setup only: -0.570 ns at slow in func mode on 83
endpoints, the worst from scan_in[3] into lane 0's scan input (the lanes' scan pins carry the
bit-plane budget in functional mode), with insertion 4.087 ns, skew 0.597 ns (func) and 0.552 ns
(shift), hold met (+0.007 ns), and recovery and removal met everywhere (worst removal 0.307 ns).

What limits it now: the ECO's antenna rounds, whose diodes restart detailed routing in the hub's
denser parts (86 violations before them, 590 after), and the nets that the ECO's repairs make
without parasitics (the capacitance misses at its own buffers). The read-data paths into the merge
still miss by 0.465 ns.
