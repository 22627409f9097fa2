Design review
=============

The design was reviewed before the RTL by working concrete cases through it from the requirements.
Cases 13 to 18 were added later, for hazards in the map swap, lane restart and descriptor commit
sequences, and rows 19 to 22 are obligations that the specification must meet. Case 23 records a
floorplan change made after the first routed layouts, and case 24 a power grid fault found in a
routed layout. Each row gives the
failing case, its severity, the fix that went into the specification, and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``), of which there are four:
workload, stop_restart, axi and capture. ``tb/inside.sh`` repeats workload and stop_restart, the runs
that fetch raster rows, with further checks on signals inside the design. A case that nothing covers
yet says so, and is an open item.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Row r+1 starts up to 320 source pixels left of where row r ended. With one window set per
       row the samplers refill after the last mirror and lose at least 4 cycles per row, so a band
       takes about 332,924 cycles against 331,776.
     - high
     - A second window set is filled for the next mirror row during the current row. A band has
       no spare cycle.
     - workload, which prints ``FIGURE band_cycles`` for a field with bp_ready high and fails above
       331,776. The bands of workload and stop_restart, in which consecutive mirror rows share
       source rows, are compared whole with the model. Field 3 of workload (scene_fetch), in which
       every mirror row reads raster rows 0 and 1, compares the first eight rows of each band.
       ``tb/inside.sh`` also checks that a sampler never selects a pixel whose window word has not
       yet arrived.
   * - 2
     - A ready input that only feeds a flop: the output flop's next value is chosen before ready is
       known, so a word is lost or sent twice, and with RREADY held high a read is taken twice.
     - high
     - Each ready drives the hold select of its output register stage; the bit-plane path has a
       skid buffer of at least three words.
     - stop_restart, which from field 2 on drops bp_ready, s_axi_bready and s_axi_rready for single
       cycles at random, and checks that a held word does not change, every band against the model
       and every register access. Every run fails on an AXI response without an outstanding request,
       so a read taken twice with s_axi_rready high shows. axi also holds each ready low over a
       response.
   * - 3
     - A raster row is 20 words and the raster has five banks, so lanes in lockstep ask the same
       bank for every word, and per-bank arbiters can return two words to one lane in a cycle.
     - medium
     - One hub arbiter grants at most one request per lane and per bank each cycle with rotating
       priority, and lane k starts each row at word k.
     - workload, in which all four lanes read raster rows 0 and 1 at the start of field 3 (scene_fetch),
       lane 0 for its second mirror row and the others for their first. Field 3 starts one cycle
       late, so that lane 0 meets the others at the odd steps of the rotating priority, and the first
       eight rows of each band are compared with the model. Field 2 of workload starts the four lanes
       together and compares whole bands. ``tb/inside.sh`` repeats the runs with checks inside the
       design: a request alone on its bank is granted in its cycle, no bank is granted to two lanes,
       a waiting request is granted within four cycles, and each word returns in request order with
       the fetch latency of case 9. No check follows the order of the rotation itself, and a copy of
       the RTL whose priority steps by two lanes each cycle passes workload and stop_restart with
       these checks.
   * - 4
     - A 20-word burst at one word per cycle meets a 32-bit line cache write port that takes ten in
       that time.
     - low
     - At most one request every two cycles; each word is written in two halves.
     - workload and stop_restart compare whole bands with the model, so a dropped read word shows
       only as a wrong or missing output word. No assertion watches the lane's read port or its
       request rate.
   * - 5
     - A stopped lane held in reset stalls the mask loader on its port, the crossing FIFO fills and
       the other lanes are left with half-written maps.
     - high
     - A stopped lane's mask words are discarded, it is marked missed for that map and blanks until
       a complete map is swapped in.
     - stop_restart, which stops, resets and restarts lane 1 while map_full streams, fails if the
       mask stream stalls for more than 32 cycles, and compares the other three bands with map_full
       in field 3.
   * - 6
     - The lane controller's reset output is a scan flop; with the lane's synchronizer bypassed in
       test mode, shifting through it clears the lane's chains.
     - high
     - A reset mux in the top selects rst_n onto each lane's reset in test mode.
     - Scan shift simulation of the top netlist with its lane netlists through every chain, lane
       chains included, with rst_n held high (``scripts/scan_shift.py top``, design specification,
       Verification).
   * - 7
     - In shift mode the test muxes put clk_px onto the small cfg, imu and msk trees near the west
       pins, about 3 ns ahead of the mean, so a chain link into a clk_px flop misses hold.
     - medium
     - Each balancing delay sits after its test mux; chains cross clock branches through lockup
       latches.
     - Flat timing of the top with every lane copy (``scripts/flat_timing.sh``) in func and shift
       mode, with clk_px insertion and skew over every flop, latch and SRAM clock pin at the slow
       corner, and hold at the slow and fast corners. Sign-off also times shift-mode hold at both
       corners at each level.
   * - 8
     - Back-pressure longer than the idle part of a field, or a short field length, leaves lanes
       mid-band at a field start, and an unconditional swap feeds them from the half being drawn.
     - medium
     - A field start succeeds only when the rasterizer and every joined lane have finished and the
       merge is empty; otherwise it is an overrun. FIELD_LENGTH has a lower limit of 340,000.
     - workload, in which bp_ready held low keeps lane 2 in its band past the next field start. The
       run checks that field_start stays low, OVERRUN is set, PITCH, FIELD_COUNT and the waiting map
       are kept, a commit written meanwhile waits, and the next start comes one field length after
       the failed one. Lane 2 reads the empty raster of the first field, and its band must still
       match the blank signature, which a swap to the newly drawn half would break. axi checks the
       lower limit of FIELD_LENGTH. stop_restart runs at that limit and fails on a late field start,
       and workload runs at it too, with its third field one cycle longer.
   * - 9
     - An address register beside each bank makes the SRAM sample one edge later, so line fetch
       takes 7 cycles against the required 6.
     - high
     - The SRAM samples the arbiter's output at edge 2, with no register between the hub's request
       register and the macro pins.
     - ``tb/inside.sh``, which repeats the testbench runs with checks inside the design. A request
       that meets no other request for its bank must reach the lane's data register at edge 6 with
       the word that the front raster half holds, and a run that checks no such request fails. The
       sign-off command's bench and mutants checks cannot run these checks, since they take the
       design only at its ports. The top's setup timing at the slow corner includes the path from
       the hub's request register through the arbiter to the SRAM address pins, but no report gives
       its slack on its own.
   * - 10
     - 5,000 scan flops and 10,000 other cells with 15 to 20% for tree and repair need a lane core
       of 1.42 to 1.46 mm2 at 52%, not 1.33 mm2.
     - high
     - The first outline is a lane of about 2,030 x 767 um in a die of about 4,110 x 2,570 um,
       recomputed from the placed lane at RTL freeze.
     - Lane utilization measured on the placed and the routed lane
       (``scripts/lane_utilization.py``).
   * - 11
     - Clocking the raster macros 0.3 ns early uses 0.59 ns of the 0.7 ns skew window together with
       the derate between long branches.
     - medium
     - Raster macros are clocked at the mean arrival; their read path keeps about 0.96 ns.
     - clk_px skew over every flop and SRAM clock pin in the flat timing run, which reports the
       raster SRAMs as a group of their own, and the raster read paths in the top's setup timing at
       the slow corner.
   * - 12
     - 8.372 - 0.25 - 0.355 - 0.41 - 6.8 x 1.05 leaves 0.22 ns, so a stage ending behind a clock
       gate fails by about 0.15 ns after the tree.
     - medium
     - Stages hold at most 6.6 ns of logic and wire before derate, 6.4 ns into SRAM control pins.
     - Setup at the slow corner after placement and after the clock tree in the flow's reports, and
       sign-off setup with 5% OCV at both levels.
   * - 13
     - A lane restarted during a map load is running at the next field start but lacks the map, so a
       swap that needs every running lane holds the new map back from the other three; holding
       msk_ready low instead hangs the stream.
     - high
     - The loader records, per lane, whether every word of the map arrived. Lanes with a complete
       map swap at the next successful field start; a lane that missed a word keeps blanking and
       delays nobody.
     - stop_restart, in which lane 1 is stopped, reset and restarted during map_full and rejoins
       blank in field 3 while the other three show map_full. workload restarts lane 1 just before
       its words of map_b, so it misses them, and checks that lane 2 takes map_b at field start 1
       while lane 1 joins blank.
   * - 14
     - A lane with only its reset bit set still counts as running: its mask port stalls the loader,
       and its unfinished band makes every field an overrun until the reset ends.
     - high
     - A lane in reset is isolated exactly like a stopped lane, and a lane counts for the field
       start test only from the field start at which it joins.
     - stop_restart, which sets lane 2's reset bit, with its run bit still set, in mid-band while
       map_b streams. It checks that the lane's map is cleared, the mask stream stalls for no more
       than 32 cycles, field start 4 comes on time without OVERRUN, and lane 2 rejoins blank.
   * - 15
     - A second map started after msk_last overwrites the back halves of the map that waits to be
       swapped, so lanes end up on a mix of maps.
     - high
     - After msk_last the loader accepts no word until the waiting map is swapped in, so msk_ready
       falls once the crossing FIFO is full.
     - workload, which offers map_b while map_a waits for field start 2, checks that exactly the 16
       words of the crossing FIFO are taken before that field start, and compares field 2 with
       map_a.
   * - 16
     - Blanking that ends when a map has been written, rather than when it becomes the front half,
       shows unwritten or stale attenuation for the rest of the field.
     - high
     - A lane blanks until the field start at which a complete map becomes its front half.
     - stop_restart, in which lane 1 stays blank for all of field 3 while its words of map_b are
       written, and shows map_b from field start 4. Lane 2, whose reset clears its map in field 3,
       is blank in field 4.
   * - 17
     - At an overrun the maps still swap, so an unfinished lane draws part of its band with one map
       and the rest with another.
     - medium
     - Maps swap only at a successful field start. An unfinished lane completes its band and then
       waits for the next field start.
     - workload, which checks that lane 2 completes its band after the failed field start, and
       through STATUS that map_a still waits and MAP_VALID is unchanged until field start 2, when
       map_a is swapped in and shown bit-exact. Lane 2's band at the overrun is all zero with either
       map, so only STATUS would show a wrong swap.
   * - 18
     - The rasterizer reads a descriptor between two host writes of it and draws the symbol half
       updated for at least one field.
     - medium
     - The host writes shadow descriptors and commits them; the complete set is copied to the active
       set at the next successful field start. Descriptor writes while a commit is pending are
       answered with SLVERR.
     - axi, which checks that a descriptor write while COMMIT_PENDING is set gets SLVERR and leaves
       the descriptor unchanged. stop_restart writes shadow descriptors in mid-field without a
       commit, then commits scene_horizon, and compares fields 3 and 4 with the model.
   * - 19
     - The specification must bound the mapping so that the current and the next mirror row need at
       most four source rows.
     - obligation
     - Every sample of a row reads the same two source rows, so two rows need at most four.
     - workload (scene_dense) and stop_restart (scene_main, and scene_horizon in field 4 with the
       horizon inside lane 1's band), with bands compared whole with the model, and workload's
       field 3 (scene_fetch) on its first eight rows.
   * - 20
     - Two descriptors that touch one raster word within the read-modify-write pipeline lose
       coverage.
     - obligation
     - The rasterizer writes each word back before it reads the next, checked by an assertion in
       every testbench run on the RTL; the raster is the maximum over all primitives.
     - The rasterizer's ``no_pending_write`` assertion in every testbench run on the RTL, and
       workload (scene_dense, sixteen large overlapping symbols) and stop_restart (scene_main,
       partly overlapping), compared with the model.
   * - 21
     - Lanes must change maps in the same field.
     - obligation
     - Every lane that received the whole map swaps at the same successful field start.
     - stop_restart, in which lanes 0, 2 and 3 change to map_full together at field start 3 and
       lanes 0, 1 and 3 to map_b at field start 4, each band compared with the model. In workload
       all four change to map_a at field start 2, with whole bands compared, and to map_b at field
       start 3, with the first eight rows compared. workload also checks through STATUS that lane 2
       takes map_b at field start 1 without lane 1.
   * - 22
     - A lane's output must be zero until its front raster half and its map have been written.
     - obligation
     - A lane blanks for a field when RASTER_VALID or its MAP_VALID was 0 at that field start.
     - workload and stop_restart, whose first field after a chip reset must match the blank
       signature. In workload lane 1 joins field 1 without a map, and in stop_restart lane 1 in
       field 3 and lane 2 in field 4 rejoin without a map. Each must stay blank for the whole field.
   * - 23
     - The fifth raster pair at the die centre splits the hub into two strips 265 um high between
       the pair and the lanes' pin rows. The lanes' port registers, the fetch hub, the mask loader and
       the output merge all meet there, placement reaches 62% and 76% local density against a 0.45
       target, and detailed routing leaves shorts along the pair's lower edge.
     - high
     - The fifth pair stands beside the east column, 90 um from it, and the hub between the four
       pin rows holds only logic. Beside the west column instead, the pair crowded the west column's
       band ends.
     - Global routing of both sides (top-probe-16) and the routed run top-route-16, with their
       density and congestion maps in runs/.
   * - 24
     - The first Metal1 rail beyond each raster SRAM's north edge, 5.22 um from the macro, has no via
       stack to the TopMetal1 straps along the whole 831.6 um of the SRAM, and the straps above the
       two side columns stop short of the last rail below the lanes. Those rails are fed only from
       their ends: the flow's IR analysis of release 1.2's placement gives VSS 4.52% on the rail above
       half 1 bank 2, which serves hub cells, and the band rails run through the read data capture
       flops.
     - high
     - The SRAM grid's halo is 4 um in place of 5 um, so that the grid generator builds the stacks
       on those rails and extends the straps to them (design specification, Power grid).
     - ``scripts/rail_feed.py``, which fails on release 1.2's placement (top-rails-0) and passes in
       the project checks on both final layouts of top-route-24; sign-off's drc and ir checks passed
       on that layout (top-signoff-24: VDD 0.37%, VSS 0.33%), and the flow's own IR analysis gives
       VDD 1.49% and VSS 0.78% there with its estimate resistances (runs/gpc_top_route24.rst).
