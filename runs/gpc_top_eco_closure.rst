ECO on sign-off's parasitics (top-route-16d, top-route-17)
==========================================================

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

Not done
--------

- The SRAM clock net's antennas: the round should protect a clock net without loading it (diodes
  at its sinks only, or the net moved up to Metal5 before detailed routing), and the ECO's clock
  split should see a clock net whose loads are mostly diodes.
- The 147 routing violations that detailed routing leaves in the ECO (stuck from iteration 4 or 5 to
  8), along the top edge of the middle pair's lower SRAM (Metal5, at its supply straps), in the
  east column's lower band and at the middle band's west end; sign-off's checker finds one short
  among them.
- Three mutants survive the testbench at the top, as in top-route-15. ``tb/inside.sh`` caught two
  of them, and catches the third, the lane window's in_flight compare, with the grant-order check
  added at 655ca03 (runs/history.rst).
