Size at synthesis
=================

Lane at first synthesis
-----------------------

The lane was synthesized for each value of SAMPLES with ``scripts/count_cells.tcl`` (Yosys with
read_slang, flattened, mapped to the typical 1.20 V cell library, the two SRAMs as black boxes). ABC
placed no buffers, so the totals need no correction. The counts include the enable multiplexers that
clock gating later removes.

.. list-table::
   :header-rows: 1

   * - SAMPLES
     - Cells
     - Without SRAMs
     - Inverters
     - Flops
   * - 2
     - 10,542
     - 10,540
     - 412
     - 2,988
   * - 3
     - 11,702
     - 11,700
     - 461
     - 3,123
   * - 4
     - 11,943
     - 11,941
     - 484
     - 3,120
   * - 5
     - 13,086
     - 13,084
     - 560
     - 3,262
   * - 6
     - 13,741
     - 13,739
     - 587
     - 3,324

SAMPLES = 6 comes nearest the estimate of 15,000 cells per lane and is the design value. Even at 6 the
lane is about 8% below the estimate, and its 3,324 flops are well below the specification's 5,000, so the lane
area estimate of the specification is high; the outline is recomputed from the placed lane.

Top by unit
-----------

The flow synthesizes the top flat, so the cells of its netlist carry no unit name. The count by unit
below is printed by ``scripts/count_top_units.tcl``, run at commit 8f0b289, whose RTL is that of the
freeze (f960fcf). The script reads rtl/common and rtl/top with read_slang, keeps every instance as its
own module, and maps with the steps of the flow's synthesis (typical 1.20 V cell library, ABC area
script at the clk_px period, the same excluded cells, tie cells). The lanes and the SRAMs are black
boxes, so the lanes are not counted and the ten raster SRAMs are counted apart from the cells. Copies
of one module are added up in one row. You can repeat the count from the repository's root with
``yosys -c scripts/count_top_units.tcl`` (about 40 s).

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Without buffers and ties
     - Flops
     - Share (%)
     - Job
   * - ``u_rasterizer``
     - 1
     - 9,991
     - 9,373
     - 647
     - 24.9
     - descriptor setup, four edge functions, read-modify-write of raster words
   * - ``u_output_merge``
     - 1
     - 9,499
     - 8,747
     - 1,905
     - 23.7
     - four queues of four 84-bit lane words, round-robin onto bp_*, skid buffer
   * - ``u_cfg_registers``
     - 1
     - 4,847
     - 4,361
     - 809
     - 12.1
     - AXI4-Lite slave, registers, written descriptors
   * - ``u_fetch_hub``
     - 1
     - 4,219
     - 3,887
     - 286
     - 10.5
     - request queues and arbiter onto the five front-half banks, read data return
   * - ``u_mask_fifo``
     - 1
     - 3,171
     - 2,899
     - 638
     - 7.9
     - 16-entry Gray-pointer FIFO from clk_msk
   * - ``u_raster_buffer``
     - 1
     - 3,076
     - 2,889
     - 642
     - 7.7
     - ten raster SRAMs (counted apart), bank selection, read data capture
   * - ``u_field_control``
     - 1
     - 2,719
     - 2,592
     - 845
     - 6.8
     - field timer, swap, active descriptors, row mapping
   * - ``gen_lane[*].u_lane_port``
     - 4
     - 1,548
     - 1,540
     - 1,308
     - 3.9
     - hub registers on each lane's ports
   * - ``u_mask_loader``
     - 1
     - 521
     - 496
     - 141
     - 1.3
     - 64-bit words into each lane's back map half
   * - ``gen_lane[*].u_lane_control``
     - 4
     - 324
     - 324
     - 48
     - 0.8
     - stop, reset and restart of each lane
   * - ``u_pitch_crossing``
     - 1
     - 173
     - 165
     - 59
     - 0.4
     - newest pitch sample, toggle handshake from clk_imu
   * - ``gpc_top`` itself
     - 1
     - 35
     - 25
     - 1
     - 0.1
     - glue logic and the px_alive flop
   * - ``u_*_reset_sync``
     - 4
     - 16
     - 12
     - 8
     - 0.0
     - reset release in each domain, with test bypass
   * - ``gen_lane[*].u_clock_gate``
     - 4
     - 4
     - 4
     - 0
     - 0.0
     - lane clock gates
   * - ``gen_lane[*].u_reset_mux``
     - 4
     - 4
     - 4
     - 0
     - 0.0
     - test reset muxes of the lanes
   * - ``u_*_clock_mux``
     - 3
     - 3
     - 3
     - 0
     - 0.0
     - test clock muxes of clk_cfg, clk_imu and clk_msk
   * - Total
     -
     - 40,150
     - 37,321
     - 7,337
     - 100
     -

The rasterizer and the output merge take almost half of the top. The merge holds the most flops,
because every lane has a queue of four 84-bit words ahead of the round-robin. The 16 descriptors
(592 bits) are held twice, as written in the registers and as active for the field in the field
control.

The units add up to a different count from the flow's flat netlist, because flattening lets synthesis
and ABC optimise across units. The script run flat (``FLATTEN=1``) comes within 183 cells (0.4%) of
the flow's netlist, so the difference comes from the flattening and not from the mapping:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers and ties
     - Flops
     - Buffers
   * - Script, by unit
     - 40,150
     - 37,321
     - 7,337
     - 2,774
   * - Script, flat
     - 44,555
     - 34,037
     - 6,844
     - 10,516
   * - Flow's synthesis, as counted by sign-off (top-route-15)
     - 44,738
     - 34,230
     - 6,844
     - 10,506

Without buffers and ties, which is the count that the size check judges, the units hold 3,091 cells
(9.0%) more than the flow's netlist. Of these, 493 are flops that flattening removes. 471 of them are
the lane ports' copies of the mapping constants and of the mask write address and data, which hold the
same value in all four ports, so the flat netlist keeps one set of these registers for the four lanes
where the specification places one beside each lane's pin corner. The full count goes the other way.
ABC's buffering places 10,506 buffers in the flat netlist against 2,774 in the units, presumably
because only the flat netlist shows it the nets and paths that cross units whole. The units therefore
hold 4,588 cells (10.3%) fewer than the flow's 44,738. The 55 tie cells of the units, one of each
kind per module, become 2 in the flat netlist.
