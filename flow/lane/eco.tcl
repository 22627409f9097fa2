# Clock slew repair on the routed lane, before fill

# The leaf balancing puts each delay cell beside one of its sinks, and where a leaf's sinks lie far apart the
# cell drives a long wire: in lane-route-5 a buf_1 drove two flops 280 um apart, whose clock pins saw 0.36 ns at
# the slow corner and 164 ps at the typical corner, against sign-off's 150 ps. Each driver of a clock pin over
# ECO_CLOCK_SLEW at slow becomes a sg13g2_buf_4 at its sinks' centre, legalized with every other cell locked,
# and its nets are routed again.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the buffers that drive clock pins over the limit
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "lane eco: [get_full_name $pin] is over the clock slew limit behind [$inst getName], not a buffer"
  }
  dict set drivers [$inst getName] $inst
}
puts "lane eco: [dict size $drivers] clock buffers drive pins over $::env(ECO_CLOCK_SLEW) ns"

# Lock the placed cells, then swap and move each driver
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $drivers [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set nets {}
dict for {name inst} $drivers {
  set output [$inst findITerm X]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  $inst swapMaster $strong
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
  }
  puts "lane eco: $name is now sg13g2_buf_4 at its $sinks sinks' centre"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "lane eco: [llength $nets] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

# Check the result on the routed wires' estimate
estimate_parasitics -placement
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    error "lane eco: [get_full_name $pin] is still over the clock slew limit"
  }
}
