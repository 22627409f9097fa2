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

Clock gate model on the gated top (top-power-12h, top-power-23h)
----------------------------------------------------------------

On the top with 111 bank clock gates (``sg13g2_slgcp_1`` from synthesis), the estimate's bench did
not build. Verilator 5.046 stopped in its localize pass::

  %Error: Internal Error: tb/gpc_tb.sv:2031:7: ../V3Localize.cpp:210: AstVarRef not under function

With ``-fno-localize`` it failed later with ``Verilator internal fault``. The tree after Verilator's
trace pass shows the cause. The testbench's clk_px process, a coroutine of its own, had been given
an activity flag, and the flag's setting for its first ``co_await`` was placed after the
coroutine's body instead of inside it. The same coroutine has no flag in the build on release 1.2.
The gate model in the testbench's cell file drives ``GCLK`` with a continuous assignment, so
Verilator traces each gated clock net as the expression ``CLK & open`` of the bench's clock. With
111 such nets the clk_px coroutine became a source of trace activity. A model with the same latch
and an ``always_comb`` output failed in the same way, since Verilator substitutes that assignment
too.

The estimate now reads its own model of the gate (``scripts/power_cells.sv``) ahead of the
testbench's cell file, and Verilator keeps the first of the two definitions. The model latches the
enable and gates the clock in one process, so each gated clock net is traced as a variable and the
clk_px coroutine gets no flag. Its function is that of the testbench's model.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Gate model
     - Build
     - Pins with activity
     - Total (mW)
   * - top-power-12c
     - release 1.2, 4_cts
     - testbench's
     - passes
     - 177,283 (100%)
     - 125.25
   * - top-power-12h
     - release 1.2, 4_cts
     - estimate's
     - passes
     - 177,283 (100%)
     - 125.25
   * - top-power-23h, before
     - gated top (p23h), 4_cts
     - testbench's
     - V3Localize internal error
     - none
     - none
   * - top-power-23h
     - gated top (p23h), 4_cts
     - estimate's
     - passes
     - 156,348 (100%)
     - 78.49

On release 1.2's database the activity file, the instance table and every line of the report below
its header are the same as those of top-power-12c. On the gated top the workload passed with
``FIGURE band_cycles 331776`` in 233 s. Each gated clock pulses once per enabled cycle: the four
skid gates toggled 106,060 times and the merge queue's entry gates 21,328 times, twice the enabled
cycles that the RTL bench counted for those banks (53,030 and 10,664, bank-duty-2).

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - top-power-12c, release 1.2
     - top-power-23h, gated top
   * - Clock tree
     - 38.28
     - 11.44
   * - Registers
     - 31.15
     - 11.29
   * - Other logic
     - 0.87
     - 0.80
   * - Raster SRAMs
     - 1.07
     - 1.07
   * - Four lanes
     - 53.88
     - 53.88
   * - Total
     - 125.25
     - 78.49

In top-power-23h, clk_px takes 9.74 mW in 2,231 tree cells and 9.24 mW in 5,876 registers, and
clk_cfg 1.49 mW in its tree and 1.89 mW in its registers. The 115 gates (111 bank gates and the
four lane branch gates) take 0.21 mW, and the 60 delay cells on clock nets 0.25 mW.

Not checked: Verilator's own rule for which coroutines get an activity flag was not read in its
source, so the cause above rests on its tree dumps, its generated code and the three gate models
tried. The fix depends on Verilator keeping the first of two module definitions. With the files
read the other way round, the build on the gated top stops with the same internal error, so the
swap cannot go unnoticed there.
