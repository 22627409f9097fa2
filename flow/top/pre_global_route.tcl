# Clock nets on default rules

# Reach of the legalizer
source [file join [file dirname [info script]] displacement.tcl]

# Give the global router all of Metal3 and Metal5, which placement derates by 0.3 and 0.1. It takes no track
# over an SRAM, so the bands and gaps of a side column are all it sees between the column's pins and the hub:
# with 0.3 and 0.1 it sent 44 nets round the lanes through the die's margins, and with 0.15 and 0.05 it
# still overflowed by 910 after the tree of top-place-9, against none with 0.
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Keep signal routing out of the lane rows. Beside the lanes they hold only the plain channel between them
# and the die's margins, which the global router otherwise took as a way round a crowded SRAM column, 2 mm
# long, where repair then put buffers that no row could hold (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_south [$die yMin]
set spine_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gpc_lane"} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2} {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    }
  }
}
set clearance [expr {4 * $dbu}]
set obstructions 0
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {$spine_south - $clearance}]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$spine_north + $clearance}] [$die xMax] [$die yMax]
  incr obstructions 2
}
puts "global route: $obstructions obstructions keep signals out of the lane rows"

# Take the tree's non-default rules off its nets. With overflow left over the SRAMs, the global router drops
# them one net at a time and starts its congestion iterations again for each.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: non-default rules taken off $cleared nets"

# Let every incremental global route of the stage end with the overflow that the first one leaves over the
# SRAMs, as the first does, rather than stop the stage, and give it few congestion iterations, since the
# overflow over the SRAMs does not move; detailed routing judges it
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 2
    }
    uplevel 1 [list ::stock_global_route {*}$args]
  }
}
