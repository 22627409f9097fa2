ECO on sign-off's parasitics (top-route-16d to top-route-17d)
=============================================================

top-route-16c left setup, shift-mode hold, slew, antenna and routing misses that its ECO had not seen
or had made. These runs find why, and take each class to its cause.

The ECO's extraction
--------------------

top-route-16c's ECO read +0.081 ns of setup on its own extraction, and sign-off read -0.566 ns on the
same layout. The ECO extracted with the rules' nominal capacitance and no via resistance. Sign-off
gives each cut layer a resistance (Cont 22 ohms, Via1 to Via4 20, TopVia1 4, TopVia2 2.2), since the
rules hold none, and scales the capacitance by 1.12 at slow and 0.88 at fast. The ECO, the lane's
views and the hand-off now extract the same way (``flow/common/extraction.tcl``). On
top-route-16's routing the ECO then read -0.701 ns before repair and -0.352 ns after it, and sign-off
read the same -0.352 ns (top-route-16d).

The lane's views of lane-route-6 had scaled R and C by 1.11 and 0.89. Extracted as sign-off does,
their clock-to-output grows by up to 0.108 ns at slow (``scan_out[0]``), and about 0.09 ns on
``out_data`` and ``fetch_valid``, so the top had been timed optimistically on paths out of the lanes.
The views were written again from lane-route-6's layout, with the same LEF.

The read path into the merge
----------------------------

The failing path of top-route-16c was a read-data capture flop (``sg13g2_sdfrbpq_1``) driving 245 fF
at 1.55 ns of slew, a ``buf_2`` driving 340 fF at 1.08 ns, and a ``nand2_2`` driving 255 fF at
1.36 ns: 4.4 ns in three cells, against the kit's 2.5 ns slew limit, which they all met. 2,928 input
pins saw more than 1.0 ns at slow. The flow's own constraints now limit transition to 1.0 ns (0.75 ns
with the slew margin), so repair buffers long nets at every stage. Sign-off's constraints keep the
kit's limits.

The limit made repair upsize the last read-data flop of 16 bands, whose row a blockage closed right at
the flop's edge, and detailed placement failed. Each band's blockages now start after its fixed cells'
widest drive strength.

Shift-mode hold at the ports
----------------------------

In shift mode the test clock muxes put clk_px on every domain, and the functional delays of the
AXI, IMU and mask ports count from clocks that shift mode stops. The ECO therefore timed no hold path
from them in shift mode, and sign-off found -0.041 ns from ``s_axi_araddr[8]``. A probe with shift
mode's budget (0 ns from clk_px at its mean arrival) read -0.047 ns on that path. The ECO now sets
that budget once functional hold is repaired, then repairs shift-mode hold. OpenSTA cannot unset a
delay with a reference pin, so the ECO's later functional reports carry these budgets too.

Antennas and the ECO's routing
------------------------------

Only 26 of top-route-16's 263 antenna nets after detailed routing had broken the rule at global
routing, where the repair left none. Their wires lie on the same layers in both (``net27910``: 835 um
of Metal3 at global routing, 774 um after detailed routing), but detailed routing joins some of them to
their driver only through a short Metal5 hop (50 um on ``net27910``), so the driver's diffusion no
longer protects the gates until Metal5. A diode at every gate that could break the rule without its
driver would take about 16,000 diodes, so the ECO keeps its diode round on the routed wires.

Each round restarts detailed routing: 13,989 violations in its first iteration in top-route-16d, 240
after the fourth, and 57 after the eighth, where they stayed. The stages that followed the round had
left 47 antenna nets in top-route-16c and 23 slew pins in top-route-16d, because a repair pass sees no
parasitics on the nets that it makes. The ECO now runs the antenna round after its first pass, then
repair passes on the extraction of each result until one changes nothing (at most four), a second
round for the nets those passes routed again, and routing to iteration 8.

The latest clock sink
---------------------

The flat skew of top-route-16c (0.728 ns) came from one flop, ``u_cfg_registers.read_address[10]``,
which the tree builder had hung on a branch net and the tree's hook had given a leaf buffer of its
own, fed over the branch net's long wire (0.425 ns in that buffer). Such a flop now moves to the
nearest leaf net of its own tree with room under the fanout limit, within 200 um. In top-route-17
that served 2 of 9 such flops, and the other 7 took leaf buffers as before.

top-route-17
------------

top-route-17 ran the flow unattended from synthesis to GDS, started at 3b6041e. Each stage reads the
flow's files when it starts, so its ECO ran the ``eco.tcl`` of 576e030, and its stages from the
resize after global placement on read the lane views written again at 9add7f2 (synthesis, floorplan
and global placement read lane-route-6's earlier views). With the 1.0 ns transition limit, global
placement took 27 minutes (10 before), and the repair after it inserted 640 buffers. Global routing
overflowed by 5 (6 in top-route-16) on 6.78 m of wire (6.98 m), and detailed routing ended at 47
violations after iteration 5.

.. list-table:: The ECO of top-route-17, each row on sign-off's extraction of the layout at that point
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Cells changed
     - Routing violations
   * - Before the ECO
     - -0.168
     - -0.009, shift -0.114
     - -
     - 47
   * - After pass 1 (clock splits, SRAM clock trim, all repairs; 115 violations) and antenna round 1
       (263 nets, routed to iteration 8)
     - -3.050
     - -0.095
     - 242 and diodes
     - 118, the same from iteration 5
   * - After pass 2
     - -0.073
     - +0.042
     - 163
     - 132
   * - After pass 3
     - -0.075
     - +0.043
     - 71
     - 140
   * - After pass 4 (23 cells, 146 violations) and antenna round 2 (45 nets, routed to iteration 8)
     - -0.569
     - -0.096
     - 23 and diodes
     - 147, the same from iteration 4; 3 antenna nets

Each repair pass changed fewer cells than the one before (242, 163, 71, 23), but slew did not
converge: 50 pins were still over their limits after pass 3 (up to 3.82 ns at bank 2's A_DIN[48]),
since each pass sizes the buffers that it inserts on nets that have no parasitics yet. The first
pass's buffers sat at up to 3.99 ns once routed. Each antenna round also undoes part of the repair.
The two antenna rounds put 16 diodes, eight each, on the long clock net that feeds the east
column's SRAM clock delay cells (``wire35278``: 16 of its 20 loads are diodes, 0.564 pF). Bank 3's
clock arrives 0.36 ns later than the first pass left it (3.58 to 3.94 ns at slow), 0.84 ns after its
capture flops' clock. That is both the setup miss (the SRAM's 6.83 ns read into ``read_data[29]``)
and the hold miss (``A_DIN[10]`` at fast).

Sign-off of top-route-17
------------------------

The whole sign-off run (``signoff run signoff/gpc_top.toml --record``, 10 jobs) against
top-route-16c's:

.. list-table::
   :header-rows: 1

   * - Class
     - top-route-16c
     - top-route-17
   * - Routing (sign-off's checker)
     - 88 markers, 48 shorts
     - 1 short (Metal5, 2400.0 x 1137.4 um, a band buffer's net against bank 2's A_BM[21])
   * - LVS
     - 24 shorts
     - 1 short, the same
   * - DRC
     - 12 markers
     - 0 markers (862 rules; density not checked)
   * - Antenna
     - 47 nets, worst 720.59
     - 3 nets, worst 326.49 (Metal3)
   * - Setup, slow
     - -0.566 ns, 25 endpoints
     - -0.569 ns, 37 endpoints, -4.758 ns in all: 35 of bank 3's SRAM reads into their capture flops,
       2 into the output merge's transit_word; no read into the merge (port_data) misses
   * - Hold
     - shift -0.041 ns at s_axi_araddr[8]
     - ports met in both modes; -0.096 ns at fast into bank 3's A_DIN[10], 2 endpoints
   * - Slew and capacitance, slow
     - 11 and 2 pins
     - 11 and 1 (worst 1.247 ns at bank 0's A_ADDR[5]; 412.5 fF at wire37330/X)
   * - Flat skew, slow
     - 0.728 ns func, 0.781 ns shift
     - 0.867 ns in both, the latest sink bank 3's SRAM clock at 3.939 ns

The run ended SIGNOFF FAIL with 24 checks passed, only because the pending row for drc, written
while the run went on, had nothing failing under it: the deck found no marker. With that row removed
the same figures leave SIGNOFF OPEN. Routing, lvs, drc, antenna, and the shift-mode port hold are the
classes that moved; the rest of the
setup, hold and skew misses share one cause, the antenna round's diodes on the east column's SRAM
clock net.

top-route-17b: passes until converged
-------------------------------------

top-route-17b is an ECO of 3c5588f on top-route-17's routing (``5_2_route.odb``, 12 threads). Its
passes now alternate with antenna rounds: each pass repairs on the extraction of the layout that the
one before left, routes its changes, and is followed by an antenna round wherever its routing broke
the rule, until a pass changes nothing and leaves no antenna, or six have run. The SRAM clock trim
runs in every pass; its ladder steps through ``dlygate4sd2`` as well, a step stands only if it brings
the SRAM nearer the top's clk_px mean, and a step that gains nothing (a stronger last buffer that loads
the delay cell ahead of it more) is undone and the trim goes on at the cell ahead. Clock gates over
the antenna rule get a ``buf_8`` beside them in place of diodes; in top-route-17b no clock net broke
the rule, since the first pass's trim had routed bank 3's clock net again.

.. list-table:: The passes of top-route-17b, each row on sign-off's extraction of the layout after it
   :header-rows: 1

   * - Pass
     - Cells changed
     - Antenna round
     - Setup (ns)
     - Hold (ns)
     - Routing violations after it
   * - Before the ECO
     - -
     - -
     - -0.168
     - -0.009, shift -0.114
     - 47
   * - 1 (clock split, SRAM clock trim of 13 cells, all repairs)
     - 242
     - 257 nets
     - -2.530
     - +0.044
     - 142
   * - 2
     - 134
     - 45 nets
     - -0.010
     - +0.026
     - 178
   * - 3
     - 78
     - 11 nets
     - -0.090
     - +0.034
     - 186
   * - 4
     - 24
     - 1 net
     - +0.014
     - +0.029
     - 198
   * - 5
     - 8
     - none
     - +0.017
     - +0.030
     - 200
   * - 6, and routing to iteration 8
     - 3
     - none
     - +0.018
     - +0.033
     - 204, the same from iteration 0 to 8

The first pass's trim put the ten raster SRAMs' clocks within 0.18 ns of the top's mean on the
extraction before the pass (3.317 ns at slow); on the extraction after it they stood from 2.94 to
3.44 ns, bank 3's at 3.10 ns where top-route-17 had it at 3.94 ns. Later passes trimmed nothing:
half 0's bank 0, 0.13 ns late, had no step that brought it nearer the mean.

The whole sign-off run of the passes' layout (``signoff run --record``, 12 jobs, at 3c5588f) met
setup (+0.018 ns, func slow) and hold (+0.033 ns, fast, both modes), antenna (no net over the rule),
drc (3 of 3) and 21 other checks. It ended SIGNOFF FAIL only because the pending rows for slack and
antenna had nothing failing under them. Left: 3 slew pins at slow (bank 0's A_ADDR[5] at 1.223 ns
and A_ADDR[3] at 1.211 ns against 0.595) and 2 capacitance pins (``wire37330/X`` 381.7 fF against
300, bank 3's A_DOUT[16] 65.7 fF against 64), and 2 Metal5 shorts of ``net28908``, the input net of
``band_buffer_118`` (routing; lvs 1 short). Its figures are in runs/signoff.csv until a later run's
replaced them: cell area 963,240 um2, power 123.26 mW.

The electrical step (top-route-17b, -17c)
-----------------------------------------

Each pass's repair_design judges the buffers that it inserts on nets that have no parasitics yet, so
a long net could end on an undersized buffer in every pass: ``wire37330`` was a ``buf_1`` on
0.38 pF over 1.1 mm (2.43 ns of slew at its loads), a new one after each pass on the same two loads,
and two ``buf_4`` drove 0.43 pF each into bank 0's A_ADDR[3] and A_ADDR[5]. The ECO's electrical step
sizes the driver of every net with a pin over a limit on the net's extracted wires, which stay bound
to the same pins through a swap: a buffer steps up to ``buf_16`` until no pin of its net is over, a
driver that cannot be sized (an SRAM output, a flop) gets a ``buf_8`` beside it that takes its
loads, and a load still over its limit with its driver at ``buf_16`` gets a ``buf_8`` beside it. It
runs in rounds, each on the extraction of the one before.

top-route-17b ran one round of 69bb2e6 on the passes' layout, loaded anew (``eco_resume.tcl``): 11
pins over the flow's limits, 8 cells changed, and 2 SRAM inputs over the fast corner's 0.38 ns and
an SRAM output over capacitance left. top-route-17c ran the rounds of 1914af6 on the same layout:
round 1 changed 11 cells (3 buffers beside loads), round 2 changed 2, and round 3 found no pin over
a limit at slow or fast. Setup stayed at +0.019 ns and hold at +0.029 ns on the ECO's extraction.

Detailed routing in the session that ran the passes stayed at its violations (204, the same from
iteration 0 to 8 of their last routing). The electrical step's routing, on the same layout loaded
in a new session, went from 327 violations to 1 in top-route-17b and in top-route-17c's first
round. eco.tcl now runs the electrical step, the shorts and the fill in a session of its own on the
passes' layout (5e7c882); no run has gone through that path from the passes unattended yet.

The short that was left each time is ``net28908`` against another net on Metal5, at the top edge of
the middle pair's lower SRAM. ``net28908`` runs 820 um from ``place28910`` to ``place28909`` along
that edge, where Metal5 is the only routing layer over the SRAM's top strip and the tracks above it
in the band carry long horizontal nets on nearly every Metal5 track from 1136.8 to 1143.3 um (read
from the GDS of top-route-17b's passes at 2060 um), and at the short one net crosses the other by a
wrong-way Metal5 jog. top-route-17c routed both nets again on new global routes and came back to the same
short. A probe on top-route-17c's layout (4 threads) kept a 1.5 x 1.2 um box of Metal5 out around
the marker while the two nets were routed again, and detailed routing ended at zero violations; the
box is taken off afterwards, which can break no rule. The ECO does so for a short that comes back
(ec675e0), and top-route-17d is top-route-17c's ECO result with that routing run on it in a session
of its own: detailed routing ended at zero violations, with no antenna and no pin over a limit.

top-route-17c's own sign-off run (with 1ac5b88's pending rows for routing and lvs, stopped during drc once
top-route-17d's was under way) passed every check it reached but routing and lvs, and those two
failed only because their pending rows had nothing failing under them: sign-off's checker found no
short where detailed routing reported one. So the keep-out took away a marker of the router's own
checker, not a short that sign-off saw.

Clock balance (top-route-17e)
-----------------------------

top-route-17d met every sign-off check, but the project's flat timing read a clk_px skew of 0.799 ns
against 0.7 ns in both modes, from bank 4's two SRAMs (2.800 and 2.813 ns, nominal) to the top's
latest flops, the capture flops of half 1's bank 2 and the output merge's ``bp_data[62]`` (3.599 ns).
Two causes stood behind it. The ECO's SRAM clock trim only made delay cells smaller: it had judged
bank 4 on the wires before its own routing (3.33 ns, late edges) and cut its delay cells to
``dlygate4sd1``, and once extracted they sat at 2.94 ns against the top's mean of 3.319 ns, with no
step to take them back. And the lanes' flops, taken as the arrival at each lane's clock pin plus the
lane's mean insertion from its own clock report (1.614 ns at slow, 1.695 ns as a late edge), came at
3.165 to 3.198 ns, 0.12 to 0.15 ns before the top's mean; in flat timing they spread from 2.883 to
3.184 ns nominal.

The ECO now balances both in every pass (5fb2cad). Each raster SRAM steps its delay cells down the
ladder ``dlygate4sd3``, ``dlygate4sd2``, ``dlygate4sd1``, ``buf_2``, ``buf_8`` while it is more than
ECO_LATE_CLOCK (0.1 ns) after the mean, and up the ladder, or takes a new delay cell at its pin, while
it is more than ECO_EARLY_SRAM_CLOCK (0.2 ns) before it. The early side is wider because an early
SRAM clock gives its read, the top's longest path, more time: in a probe on top-route-17d's layout,
bank 3's SRAMs (3.105 ns) stepped to ``dlygate4sd3`` came to 3.434 ns, and their reads into the
capture flops failed setup by up to 0.26 ns. A step that takes a pin past the other side of the
window is undone. Each lane gets a delay cell at its clock pin, after its clock gate, so that the
gate's own enable checks stay as they were, while its flops are more than ECO_LATE_CLOCK before the
mean.

top-route-17e is the committed ECO stage of ffe2b61 (the same procedures as 5fb2cad, whose only change
reads the lane's insertion by one expression) run on top-route-17d's ECO result as its routed layout,
at 8 threads, then finish and GDS. Both of the ECO's sessions ran from the stage unattended, in 22
minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Clocks (late edges, ECO extraction)
     - Routing violations
   * - Pass 1
     - 7 new or resized: a ``buf_8`` at each lane's clock pin, bank 4's delay cells to
       ``dlygate4sd3``
     - lanes 3.307 to 3.341 ns, bank 4 3.360 and 3.382 ns, bank 3 3.108 and 3.110 ns, against the
       mean of 3.319 ns
     - 111 after iteration 0, 0 after iteration 3
   * - Pass 2
     - none; no antenna
     - unchanged
     - routing to iteration 8: 231, 1, 0
   * - Electrical session
     - none (no pin over a limit), no short
     - 
     - 0

After it the ECO read setup +0.019 ns and hold +0.059 ns in functional mode on its extraction. In
the project's flat timing on sign-off's netlist and parasitics (func, slow) the clk_px skew is
0.638 ns over 20,006 sinks, from bank 3's half 0 SRAM (2.961 ns) to the same ``bp_data[62]``
(3.599 ns); the lanes' flops now span 3.038 to 3.340 ns.

The whole sign-off run with --record (12 jobs, at 5fb2cad) ended SIGNOFF PASS with 30 checks passed,
and the run with --release that followed (8 jobs) compared its 19 recorded figures and passed. The
release run's last lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 122 s
   PASS  clocks       19 of 19 items passed, 222 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  lvs          11 of 11 items passed, 663 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gpc_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's run with --release on lane-route-6's layout (at 5fb2cad) ended ``SIGNOFF PASS gpc_lane:
29 passed``. The project's checks on top-route-17e all passed (``PROJECT CHECKS PASS``).

The first run from synthesis (top-route-18)
-------------------------------------------

top-route-17e ran both of the committed ECO's sessions from the stage unattended, but on a layout
that an earlier ECO had already closed. top-route-18 is the first run of the top from synthesis
through the committed ECO: synthesis to detailed routing unattended in a clean clone of b98a490
with lane-route-6's views (1 h 18 min at 12 threads), then the ECO stage of 5fb2cad in the same
clone. Its first pass changed 243 cells (14 steps of the SRAM clock trim, all SRAMs 0.2 to 0.57 ns
after the top's mean of 3.135 ns), its routing went from 8,623 violations to 35, and its first
antenna round found 239 nets over the rule, among them four delay-cell inputs on ``net35294``, a
clock net that spans 1.1 mm (half perimeter) from the repair buffer ``wire35296`` to four delay
cells in front of SRAM clocks. The round put a ``buf_8`` in front of each of the four and took the net's wires off;
detailed routing then stopped in its iteration 3 (DRT-0206: ``net35294``, its driver's pin not
reached). The net had guides over every pin after global routing (a probe that repeated the
pass at 4 threads printed them), and no non-default rule; the router's cause was not found.
Since 9d39f7d clock gates over the rule get diodes again, as in top-route-17, which leave the net's
wires in place, and the two-way trim of the next pass takes back the slower edge.

The ECO stage of 018dc25 then ran again on the same routing, unattended through both sessions to
finish and GDS (93 minutes at 12 threads). The first antenna round put 16 diodes on ``net35294``,
and its routing went from 11,480 violations to 45; the next pass's trim took the SRAMs behind it
from 3.88 and 3.76 ns back to 3.13 and 3.06 ns, and bank 3's and 4's from 2.78 to 2.86 ns up to
3.10 to 3.18 ns, against the top's mean of 3.137 ns. The passes changed 243, 116, 54, 18, 8 and 8
cells, with antenna rounds on 239, 36, 8, 4, 3 and 2 nets, and stopped at the sixth without
converging. Setup stood at -0.237 to -0.306 ns after each of passes 2 to 6 (-0.273 ns after the
sixth), although each pass's own repair ended at +0.007 to +0.023 ns: the worst paths run from a
clk_cfg flop clocked late (``_75392_``, 3.424 ns) into the output merge's ``transit_word`` and the
fetch hub's lane 3 queue, clocked early (2.88 to 2.92 ns), and end on drivers that the repair
judges without parasitics on the nets that it has just changed (``_40792_``, a ``nor2_2`` with
0.86 ns on 46 fF after routing). The electrical step changed 21, 1 and 0 cells; 4 shorts were left,
6 after the routing with keep-outs, and the last routing ended at 10 violations.

top-route-18's whole sign-off run (no record, at 018dc25 with this commit's documents) failed
slack (setup -0.272 ns on 14 endpoints, func slow; hold met), routing (4 Metal5 short markers on 3
shorts: ``net30728`` to ``s_axi_araddr[10]``, ``net30927`` to ``s_axi_rdata[21]``, ``net37376`` to a
raster read-data net) and lvs (the same 3 shorts), and
passed bench, gatesim, equiv, crossings, electrical, antenna, clocks, power, ir and mutants;
drc passed (3 of 3), and record failed because its setup and power (126.15 mW) differ from
top-route-17e's recorded figures; SIGNOFF FAIL, 27 checks passed. The project's flat
timing failed setup (-0.272 ns) and skew (0.792 ns in both modes at slow): its top clk_px flops
spread from 2.839 to 3.631 ns, and its clk_cfg flops sit at a mean of 3.256 ns against the clk_px
flops' 2.994 ns, which is what puts ``_75392_`` late against its captures. The tree hook balanced
clk_cfg to the lanes' mean on placement estimates; the ECO balances SRAMs and lanes, and delays
only flops more than 0.3 ns early, so neither the clk_cfg offset nor the spread of the top's own
tree is taken back after routing. The other project checks passed.

Clock domains and the top's own tree after routing (top-route-18b to -18d)
--------------------------------------------------------------------------

top-route-18, the top from synthesis through the ECO of 018dc25, failed sign-off on setup
(-0.272 ns) and the project's flat timing on skew (0.792 ns). Both came from clocks that the ECO did
not balance again after routing.

- clk_cfg, clk_imu and clk_msk. The tree's hook delays each of them after its test clock mux to the
  lanes' mean on placement estimates, one ``dlygate4sd3`` at a time, and keeps the last cell while
  it overshoots by less than half its delay. clk_cfg took three and stood 0.246 ns late there;
  routed, its flops came 0.26 ns after the top's clk_px flops (3.256 against 2.994 ns nominal), and
  the paths from the clk_cfg flop ``_75392_`` into the output merge's ``transit_word`` and the fetch
  hub's lane 3 queue failed.
- The top's own tree. Its flops spread from 2.839 to 3.631 ns nominal. The latest were half 0's
  bank 3 capture flops, on a branch in the east whose leaf buffers (x 3,400 to 3,700 um) took their
  clock 0.67 ns after the earliest leaves, behind a 0.35 ns wire buffer and with 0.3 to 0.5 ns in
  each leaf. The earliest were lane port registers beside the hub.

The ECO now does three more things in each pass, before its repairs:

- The delay cells between each test clock mux and the driver after it step up or down the delay
  ladder until the domain's mean flop arrival lies within ECO_LATE_CLOCK (0.1 ns) of its target:
  the top's clk_px mean for clk_imu and clk_msk, and ECO_CFG_CLOCK_LEAD (0.25 ns) before it for
  clk_cfg. Paths from clk_cfg into clk_px share no clock path with their captures, so they carry
  the OCV of both trees in full, while the worst path into a clk_cfg flop had 1.07 ns to spare in
  top-route-18c.
- From the root of the top's clk_px tree down, each tree cell whose flops all come before the
  latest top flop takes a delay cell in front of it: the smallest on the ladder that lifts its
  earliest flop into a window of ECO_SKEW_WINDOW (0.55 ns of late edges) below the latest, or else
  the largest that keeps its latest flop inside, and the cells below it are judged again. A flop
  that no tree cell serves takes its cell at its own pin.
- A lane may sit up to ECO_EARLY_LANE_CLOCK (0.2 ns) before the top's mean, since an early lane
  gives the paths from the lanes into the output merge more time, and the lanes' inputs have over
  4 ns to spare.

Probes on top-route-18's final layout (its own extraction, func, slow): one step of clk_cfg's third
delay cell (``dlygate4sd3`` to ``dlygate4sd2``) took the clk_cfg flops from 3.420 to 3.102 ns (late
edges) and setup from -0.272 to +0.032 ns. The window put six delay cells into the tree and brought
the top's flops from 2.981 to 3.813 ns to 3.247 to 3.716 ns, on placement estimates for the nets it
split.

top-route-18b ran the ECO stage of 3d21e86 on top-route-18's routing (copied into a clean clone at
the pinned 12 threads). That commit also estimated every net from placement under the extraction,
so that the repairs would judge the nets that they make on wires, and swapped no pins. Its first
pass stopped in repair_design on the estimator's state (EST-0104), since the clock edits change
nets in the database directly; f73258a estimated again after them, and the stage ran. Its first pass
put 5 delay cells into the tree (top flops 3.160 to 3.643 ns), but the setup repair, now seeing
wires on the nets that it made, strung buffers along the clk_cfg paths into the output merge: 109
``rebuffer`` cells in chains of three or more, 21 ``buf_1`` on one path. Setup read -1.530 ns
after the pass's routing and -4.371 ns after the second pass, and the run was stopped in its third.
Without the chains the first pass's layout read -0.747 ns, and a setup repair that only sized gates
took it to -0.591 ns. The estimates were taken out again (f836ce7).

top-route-18c ran the ECO stage of f836ce7 (extraction alone, pin swaps allowed, clk_cfg brought to
the mean) on the same routing. After the second pass clk_cfg stood at 3.423 ns against the mean of
3.391 ns, inside the window, and ``_75392_`` into ``transit_word[18]`` still failed by 0.272 ns
(-0.341 ns after the third pass): the path ends on a ``buf_8`` that drives 0.43 pF across the hub
to ``_40792_``, and from the clk_cfg tree into the clk_px tree no common clock path takes back any
OCV. The run was stopped in its third pass, and clk_cfg got its lead (c45db11). On that layout one
step brought clk_cfg to 3.105 ns and setup to +0.046 ns; hold read -0.019 ns on short paths from
clk_cfg into the field control's descriptors, for the pass's hold repair.

top-route-18d ran the ECO stage of c45db11 on the same routing, unattended through both of the ECO's
sessions, then finish and GDS (70 minutes at 12 threads, with other runs on the machine):

.. list-table::
   :header-rows: 1

   * - Pass
     - Clock edits
     - Cells
     - After the pass (extracted, func)
   * - 1
     - window: 5 delay cells, top flops 2.976 to 3.708 ns before, 3.160 to 3.643 after (late
       edges); clk_cfg 3.422 to 3.104 ns against 3.086; 6 SRAM and lane steps
     - 286; antenna round on 237 nets
     - setup -3.051, hold +0.030
   * - 2
     - 2 window cells, 2 domain steps, 6 SRAM and lane steps
     - 101; antenna round on 32 nets
     - setup -0.980, hold +0.030
   * - 3
     - 2 SRAM steps
     - 42; antenna round on 4 nets
     - setup -1.306
   * - 4 to 6
     - none
     - 18, 9, 5; antenna rounds on 1 net each in 4 and 5
     - -0.328, -0.006, then +0.019 after the last routing
   * - Electrical session
     - 
     - 22 drivers sized in its first round, none in its second; no short
     - setup +0.018, hold +0.030; shift mode hold +0.041

The misses after passes 1 to 3 each sat on a ``buf_1`` that the pass's repair_design had put on a
long wire without parasitics on its new net (0.28 to 0.40 pF into an SRAM address pin), which the
next pass sized; the passes' own routing stayed at 63 to 97 violations, and the electrical session's
routing, on the layout loaded anew, took them to none. The top's clk_px flops stood from 3.231 to
3.780 ns (late edges) from the third pass on, clk_cfg at 3.10 ns, and the lanes 0.18 to 0.20 ns before
the mean of 3.411 ns.

top-route-18d's whole sign-off run with --record (12 jobs, from the repository at 3b484d2, whose
sign-off inputs equal c45db11's) ended SIGNOFF PASS with 30 checks passed, in 42 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 117 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  lvs          11 of 11 items passed, 892 s
   PASS  drc          3 of 3 items passed, 2511 s
   SIGNOFF PASS gpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.020 ns at slow (``_75392_`` into ``transit_word[18]``), hold +0.030 ns at fast (func,
from clk_cfg's ``shadow_descriptors[580]`` into the field control) and +0.041 ns in shift mode; no
pin is over a slew, capacitance or fanout limit, no net breaks the antenna rule, and routing, lvs and
drc are clean. The cell area is 967,019 um2 and the workload's power 126.2 mW; the IR drop is 0.30%
on VDD and 0.47% on VSS. The project's checks all passed on it: flat setup +0.020 ns, hold
+0.030 ns (func) and +0.041 ns (shift) at fast, clk_px insertion 3.780 ns, skew 0.669 ns in func mode
(from clk_cfg's ``write_data[18]`` at 2.931 ns to the output merge's ``bp_data[52]`` at 3.600 ns)
and 0.664 ns in shift mode, recovery +2.559 ns and removal +0.291 ns at worst. The run with --release
that followed (12 jobs, at 3c32db5, which records these figures) compared its 19 recorded figures and
ended ``SIGNOFF PASS gpc_top: 31 passed`` in 22 minutes.

top-route-18e ran the ECO stage of 3b484d2 on the same routing beside it: placement estimates under
the extraction again, with setup repair that sizes, swaps and clones but inserts no buffers. It read
-0.345 ns after its first pass and -0.058 ns after its second, against -3.051 and -0.980 ns in
top-route-18d, since its repair_design sized the buffers it put on long wires for their estimated
wires. It was stopped in its third pass once top-route-18d's layout had passed the project's checks,
and the flow went back to c45db11's repairs (404810e, which changes comments only against c45db11).

The route stage without its cap (top-route-18f)
-----------------------------------------------

top-route-18-dr had taken top-route-18's global routing through the route stage without the
iteration cap, to 0 violations after its eleventh iteration. top-route-18f took that routing through
the ECO stage of 72e48c7, then finish and GDS, at 3 threads as a probe beside the release run
(top-route-20), in 2 h 58 min. Its passes read -3.042, +0.018, +0.062, -0.300, -0.002 and +0.025 ns
of setup (top-route-18d: -3.051, -0.980, -1.306, -0.328, -0.006 and +0.019 ns), so the uncapped
routing converged no worse; the fourth pass's miss is the same undersized-buffer effect as in
top-route-18d's passes. The passes' routing stalled at 117 violations, and the electrical session's
routing took them to none, as in top-route-18d. After the ECO the flow read setup +0.026 ns and hold
+0.030 ns (func) and +0.040 ns (shift); the top's clk_px flops stood from 3.308 to 3.783 ns.
Sign-off's layout checks on it (``signoff run --only`` with routing, antenna, drc, lvs, parasitics,
corners, slack, clocks, electrical, power, ir, grid, placement and macros, 4 jobs) passed placement,
antenna, grid, parasitics, electrical, corners, slack, macros, clocks, routing, power and ir, with
setup +0.030 ns at slow and hold +0.030 ns (func) and +0.040 ns (shift) at fast, against +0.020,
+0.030 and +0.041 ns in the release. The run ended SIGNOFF FAIL on two checks that it could not decide:
lvs stopped on the lane, since the probe's build held no sign-off record of the lane's layout (a copy
of top-route-20's lane record beside it did not serve either), and one drc deck (extra0) was killed
by the kernel for want of memory at 12.6 GB, beside a CI run and other sign-off runs, after 1 h 55
min. So the probe's layout is not shown drc or lvs clean.

This is one run at another thread count than the flow's, not a run of the committed flow, so the
cap stayed in the route stage of release 1.0. 7b4884e took it out, and its clean ``make -j2 signoff``
(top-route-21) gave top-route-18-dr's routing and top-route-18f's layout file for file at the flow's
12 threads, and signed off both levels, drc and lvs included.

The ECO's routing caps (top-route-21p)
--------------------------------------

top-route-21p ran the ECO stage of 7b4884e on the same routing at 3 threads with
ECO_ROUTE_END_ITERATION and ECO_FINAL_ROUTE_END_ITERATION at 64. Each of its twelve routings ended at
0 violations in 2 to 9 iterations, its passes read -2.966, +0.020 and then +0.062 ns four times, and
the ECO ended at setup +0.062 ns and hold +0.030 ns (func) and +0.032 ns (shift) in the flow. It had
no sign-off run, so the caps stayed in release 1.1.

ee8a656 took the caps out of the ECO: every detailed routing of its passes, antenna rounds,
electrical rounds and short rounds runs to its end, and the last routing after the passes, which
ran on to iteration 8, is gone, since each pass now routes to the end. Its clean ``make -j2 signoff``
(top-route-22) gave top-route-21p's layout file for file at the flow's 12 threads (5_3_fillcell.odb
``a10e6222e54a``, 6_final.odb ``edc058982fb1``), the ECO stage taking 94 minutes against 84 with the
caps in top-route-21. Sign-off read setup +0.062 ns (the rasterizer's setup ``index[0]`` into
``x_max[5]``) against +0.030 ns with the caps, hold +0.030 ns (func) and +0.032 ns (shift) at fast,
and routing, drc and lvs clean.

Not done
--------

- Each pass's repair still judges the nets that it makes without parasitics, so passes 1 to 3 of
  top-route-18d left undersized buffers that only the next pass sized, and the passes ran to their
  cap of six (the sixth changed 5 cells). top-route-18e's estimates avoided that but were not run to
  the end.
- The flat clk_px skew of top-route-18d, 0.669 ns against 0.7 ns, leaves 31 ps: the lanes sit 0.18
  to 0.20 ns before the top's mean, inside ECO_EARLY_LANE_CLOCK, and their earliest flops set the
  early end.
- (Closed in top-route-22.) The ECO's detailed routing stopped after iteration 3 in each pass and
  after iteration 8 in its last routing (above).
- (Closed in top-route-21.) The route stage stopped detailed routing at iteration 5. A probe ran the route stage on
  top-route-18's global routing without the cap (DETAILED_ROUTE_END_ITERATION = 64, 12 threads,
  at low priority beside other runs): 39,106, 13,408, 12,337, 653 and 18 violations after
  iterations 0 to 4, then 3, 2, 2, 1, 1 and 0, done in 31 minutes; the iterations after the fifth
  took 6 s, 1 s, 1 s, 1 min 55 s and under a second each, so none stalled on one thread as in
  top-route-9 and -15. Its routing went through the ECO in top-route-18f (above). The cap stays
  until a full run of the committed flow takes it out, since release 1.0's routing was made with it.
- Three mutants survive the testbench at the top, as in top-route-15. ``tb/inside.sh`` caught two
  of them, and catches the third, the lane window's in_flight compare, with the grant-order check
  added at 655ca03 (runs/history.rst).
