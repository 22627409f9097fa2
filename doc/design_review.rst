Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. A second review of the plan added cases 13 to 18. Each
row gives the failing case, its severity, the fix that went into the specification, and the test or
run that covers it. Test names are runs of the top-level testbench (``+test=NAME``).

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
     - workload (band_cycles), main
   * - 2
     - A ready input that only feeds a flop: the output flop's next value is chosen before ready is
       known, so a word is lost or sent twice, and with RREADY held high a read is taken twice.
     - high
     - Each ready drives the hold select of its output register stage; the bit-plane path has a
       skid buffer of at least three words.
     - ready_drops, axi
   * - 3
     - A raster row is 20 words and the raster has five banks, so lanes in lockstep ask the same
       bank for every word, and per-bank arbiters can return two words to one lane in a cycle.
     - medium
     - One hub arbiter grants at most one request per lane and per bank each cycle with rotating
       priority, and lane k starts each row at word k.
     - workload (all lanes start together), fetch latency assertion
   * - 4
     - A 20-word burst at one word per cycle meets a 32-bit line cache write port that takes ten in
       that time.
     - low
     - At most one request every two cycles; each word is written in two halves.
     - workload, lane assertion that no read word is dropped
   * - 5
     - A stopped lane held in reset stalls the mask loader on its port, the crossing FIFO fills and
       the other lanes are left with half-written maps.
     - high
     - A stopped lane's mask words are discarded, it is marked missed for that map and blanks until
       a complete map is swapped in.
     - stop_restart
   * - 6
     - The lane controller's reset output is a scan flop; with the lane's synchronizer bypassed in
       test mode, shifting through it clears the lane's chains.
     - high
     - A reset mux in the top selects rst_n onto each lane's reset in test mode.
     - scan shift simulation through every chain (design specification, Test)
   * - 7
     - In shift mode the test muxes put clk_px onto the small cfg, imu and msk trees near the west
       pins, about 3 ns ahead of the mean, so a chain link into a clk_px flop misses hold.
     - medium
     - Each balancing delay sits after its test mux; chains cross clock branches through lockup
       latches.
     - clock insertion and skew in both modes, shift-mode hold at both corners
   * - 8
     - Back-pressure longer than the idle part of a field, or a short field length, leaves lanes
       mid-band at a field start, and an unconditional swap feeds them from the half being drawn.
     - medium
     - A field start succeeds only when the rasterizer and every joined lane have finished and the
       merge is empty; otherwise it is an overrun. FIELD_LENGTH has a lower limit of 340,000.
     - overrun
   * - 9
     - An address register beside each bank makes the SRAM sample one edge later, so line fetch
       takes 7 cycles against the required 6.
     - high
     - The SRAM samples the arbiter's output at edge 2, with no register between the hub's request
       register and the macro pins.
     - fetch latency assertion in the testbench, placed timing of that path
   * - 10
     - 5,000 scan flops and 10,000 other cells with 15 to 20% for tree and repair need a lane core
       of 1.42 to 1.46 mm2 at 52%, not 1.33 mm2.
     - high
     - The first outline is a lane of about 2,030 x 767 um in a die of about 4,110 x 2,570 um,
       recomputed from the placed lane at RTL freeze.
     - lane utilization measured on the placed lane
   * - 11
     - Clocking the raster macros 0.3 ns early uses 0.59 ns of the 0.7 ns skew window together with
       the derate between long branches.
     - medium
     - Raster macros are clocked at the mean arrival; their read path keeps about 0.96 ns.
     - skew over every flop and macro pin, raster read paths in placed timing
   * - 12
     - 8.372 - 0.25 - 0.355 - 0.41 - 6.8 x 1.05 leaves 0.22 ns, so a stage ending behind a clock
       gate fails by about 0.15 ns after the tree.
     - medium
     - Stages hold at most 6.6 ns of logic and wire before derate, 6.4 ns into SRAM control pins.
     - placed timing at the slow corner, post-tree timing
   * - 13
     - A lane restarted during a map load is running at the next field start but lacks the map, so a
       swap that needs every running lane holds the new map back from the other three; holding
       msk_ready low instead hangs the stream.
     - high
     - The loader records, per lane, whether every word of the map arrived. Lanes with a complete
       map swap at the next successful field start; a lane that missed a word keeps blanking and
       delays nobody.
     - stop_restart
   * - 14
     - A lane with only its reset bit set still counts as running: its mask port stalls the loader,
       and its unfinished band makes every field an overrun until the reset ends.
     - high
     - A lane in reset is isolated exactly like a stopped lane, and a lane counts for the field
       start test only from the field start at which it joins.
     - lane_reset
   * - 15
     - A second map started after msk_last overwrites the back halves of the map that waits to be
       swapped, so lanes end up on a mix of maps.
     - high
     - After msk_last the loader accepts no word until the waiting map is swapped in, so msk_ready
       falls once the crossing FIFO is full.
     - maps
   * - 16
     - Blanking that ends when a map has been written, rather than when it becomes the front half,
       shows unwritten or stale attenuation for the rest of the field.
     - high
     - A lane blanks until the field start at which a complete map becomes its front half.
     - maps, stop_restart
   * - 17
     - At an overrun the maps still swap, so an unfinished lane draws part of its band with one map
       and the rest with another.
     - medium
     - Maps swap only at a successful field start. An unfinished lane completes its band and then
       waits for the next field start.
     - maps, overrun
   * - 18
     - The rasterizer reads a descriptor between two host writes of it and draws the symbol half
       updated for at least one field.
     - medium
     - The host writes shadow descriptors and commits them; the complete set is copied to the active
       set at the next successful field start. Descriptor writes while a commit is pending are
       answered with SLVERR.
     - axi
   * - 19
     - The specification must bound the mapping so that the current and the next mirror row need at
       most four source rows.
     - obligation
     - Every sample of a row reads the same two source rows, so two rows need at most four.
     - workload, horizon
   * - 20
     - Two descriptors that touch one raster word within the read-modify-write pipeline lose
       coverage.
     - obligation
     - The rasterizer writes each word back before it reads the next, checked by an assertion in
       every simulation; the raster is the maximum over all primitives.
     - workload (scene with overlapping symbols)
   * - 21
     - Lanes must change maps in the same field.
     - obligation
     - Every lane that received the whole map swaps at the same successful field start.
     - stop_restart, maps
   * - 22
     - A lane's output must be zero until its front raster half and its map have been written.
     - obligation
     - A lane blanks for a field when RASTER_VALID or its MAP_VALID was 0 at that field start.
     - maps, resets
