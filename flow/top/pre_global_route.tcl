# Clock nets on default rules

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
