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
