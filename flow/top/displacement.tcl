# Detailed placement reach

# Let every legalization of the stage move a cell as far as DETAIL_PLACEMENT_REACH allows. Repair and clock
# buffers that land over an SRAM column, where the bands and gaps are closed, find their nearest free row
# beyond the column's end, up to 400 um away, past the legalizer's default reach.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(DETAIL_PLACEMENT_REACH)
    }
    if {[catch {uplevel 1 [list ::stock_detailed_placement {*}$args]} message]} {
      write_db $::env(RESULTS_DIR)/detailed_placement_failed.odb
      error $message
    }
  }
}
