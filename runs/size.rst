Lane size at first synthesis
============================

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
