Top power before routing (top-power-12p, top-power-12c)
=======================================================

Sign-off measures the top's power only on the final netlist with extracted parasitics. To judge a
change at placement and after the clock tree, ``scripts/power_estimate.sh`` gives the same kind of
figure from an earlier database. It writes the database's netlist, runs the testbench's workload
(``+test=workload +samples=6``) on it in Verilator with the lanes as their RTL and the kit's SRAM
models, and records the activity of every net of the top as SAIF. OpenSTA then reads the typical
Liberty (1.2 V, 25 C), the database, the functional constraints and that activity, with parasitics
estimated from placement by the flow's own layer values, or read from a SPEF file given with
``--spef``. Each lane is a macro at the top, so it counts at a figure given on the command line,
13.47 mW by default (lane-signoff-7). The script stops on a missing file, a workload run that does
not end in ``BENCH PASS``, activity on fewer than 90% of the pins, or a line of the timer's output
that it cannot read.

Both runs below were made on the databases of a clean rebuild of 3d81f59, the release 1.2 design.
The workload ran on each netlist in about 290 s and passed the bench's own checks, with
``FIGURE band_cycles 331776``, and its activity covered every pin (171,689 at placement, 177,283
after the tree).

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - top-power-12p, 3_place
     - top-power-12c, 4_cts
     - Sign-off, top-route-17
   * - Clock tree
     - 0.75
     - 38.28
     - 36.2
   * - Registers
     - 31.35
     - 31.15
     - 31.2
   * - Other logic
     - 0.86
     - 0.87
     - 1.1
   * - Raster SRAMs
     - 1.07
     - 1.07
     - 55.0 with the lanes
   * - Four lanes
     - 53.88
     - 53.88
     -
   * - Total
     - 87.90
     - 125.25
     - 123.4 (126.2 in top-route-22)

The placed database has no clock tree yet, so clk_px reaches its 5,893 sinks as one ideal net that
the port drives. Its 30.9 pF would switch 5.3 mW, which no cell's power holds and the total leaves
out; the report prints it separately. Placement figures therefore rank changes to the registers and
logic, and the tree is judged after the clock tree stage.

After the tree, the estimate lies 0.8% under release 1.2's sign-off total. The tree takes 38.3 mW, of
which 37.7 mW are in 1,458 ``sg13g2_buf_16``, and the 785 buffers at level 20 of the clk_px tree
alone take 21.1 mW. The 26 delay cells on clock nets take 0.13 mW. By unit, the output merge (20.3 mW with its share of the tree), the lane port registers (14.4 mW) and the
raster buffer (8.9 mW) lead. Combinational cells without a path name are counted in the unit of the
cells that they drive, and those that drive only ports in the unit of their drivers.

The script was seen to fail on a missing database, on the lane's database given as the top's (its
netlist defines no ``gpc_top``), and, in the power step alone, on the RTL run's activity, which named
0.97% of the netlist's pins.

Not measured here: the estimate against sign-off on the same final database and extracted parasitics,
power at the slow and fast corners, glitch power (the simulation has no cell delays), and the lanes'
own power, which is taken from their figure and not from the simulation.
