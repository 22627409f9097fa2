# clk_px trunk and tree roots of the top

# Reach of the legalizer
source [file join [file dirname [info script]] displacement.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port [$block findBTerm clk_px]
set port_net [$port getNet]

# Sort the pin's loads into lane clock gates, test clock muxes and the top's own sinks
set gate_pins {}
set mux_pins {}
set top_pins {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    lappend gate_pins $iterm
  } elseif {[string match *clock_mux* [$inst getName]]} {
    lappend mux_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
puts "clock trunk: [llength $gate_pins] lane clock gates, [llength $mux_pins] test clock muxes, [llength $top_pins] top sinks on clk_px"
if {[llength $gate_pins] != 4 || [llength $mux_pins] != 3} {
  error "clock trunk: expected 4 lane clock gates and 3 test clock muxes on clk_px"
}

# Find the free stretches of a horizontal line: its placement rows, less the placement blockages
proc free_spans {y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set open {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / double($micron) <= $y && [$box yMax] / double($micron) >= $y} {
      lappend open [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
    }
  }
  set closed {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] / double($micron) <= $y && [$box yMax] / double($micron) >= $y} {
      lappend closed [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
    }
  }
  set spans {}
  foreach row [lsort -real -index 0 $open] {
    lassign $row cursor row_end
    foreach span [lsort -real -index 0 $closed] {
      lassign $span start end
      if {$end <= $cursor || $start >= $row_end} {
        continue
      }
      if {$start > $cursor} {
        lappend spans [list $cursor $start]
      }
      set cursor [expr {max($cursor, $end)}]
    }
    if {$row_end > $cursor} {
      lappend spans [list $cursor $row_end]
    }
  }
  if {$spans eq ""} {
    error "clock trunk: no placement row crosses y = $y um"
  }
  return $spans
}

# Move a point on the line into the nearest free stretch, a margin inside it
proc free_x {x spans margin} {
  set best ""
  foreach span $spans {
    lassign $span start end
    set inside [expr {min(max($x, $start + $margin), $end - $margin)}]
    if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
      set best $inside
    }
  }
  return $best
}

# Run the trunk along the spine's centre line from the west pin to the hub, the free stretch nearest the
# core's centre, where the middle SRAM pair leaves room beside it. Stages that would fall on an SRAM
# column move to the column's end, and the test clock muxes stay on the pin's own net beside it.
set box [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
set core [$block getCoreArea]
set spans [free_spans $pin_y]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set hub_x [free_x $centre_x $spans 40.0]
set step $::env(CLOCK_TRUNK_STEP)
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set input $port_net
set stages 0
set x [free_x [expr {$pin_x + 20.0}] $spans 10.0]
while {1} {
  set buffer [odb::dbInst_create $block $trunk_master clk_px_trunk_$stages]
  set output [odb::dbNet_create $block clk_px_trunk_net_$stages]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($pin_y * $micron)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock trunk: stage %d at x %.1f um" $stages $x]
  set input $output
  incr stages
  if {$x >= $hub_x} {
    break
  }

  # Take the next stage a step on, or on to the far end of an SRAM column that the step lands on
  set next [expr {min($hub_x, $x + $step)}]
  if {[free_x $next $spans 10.0] < $next - 1.0} {
    foreach span $spans {
      if {[lindex $span 0] > $next} {
        set next [expr {[lindex $span 0] + 10.0}]
        break
      }
    }
  }
  set x [expr {min($hub_x, [free_x $next $spans 10.0])}]
}
set hub_net $input

# Hang the lane clock gates on the hub, each followed by two trunk buffers that carry its clock to the lane
# pin. Left alone, a gate drove that wire with a 1.1 to 1.4 ns edge, and gates placed out toward the lane pins
# put 0.3 ns of routed hub net ahead of them.
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $hub_net
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  set lane_net [$output getNet]
  set lane_pin ""
  foreach load [$lane_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set lane_pin $load
    }
  }
  if {$lane_pin eq ""} {
    error "clock trunk: [$gate getName] drives no lane pin"
  }

  # Place the gate and its buffer at the hub, on the side of the centre line that faces the lane
  set box [$lane_pin getBBox]
  set lane_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set lane_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set side [expr {$lane_y > $pin_y ? 1 : -1}]
  set across [expr {$lane_x > $centre_x ? 15.0 : -15.0}]
  $gate setLocation [expr {round(($hub_x + $across) * $micron)}] [expr {round(($pin_y + 10.0 * $side) * $micron)}]
  $gate setPlacementStatus PLACED

  # Drive the wire to the lane from a trunk buffer behind the gate, and the lane pin from a second one in
  # front of it. The lane's own tree is balanced for a sharp edge at its pin, and grows by 0.2 ns on the
  # 0.9 ns edge that one buffer gave across the hub.
  set lane_name [[$lane_pin getInst] getName]
  set driver [odb::dbInst_create $block $trunk_master clk_px_driver_$lane_name]
  set gated_net [odb::dbNet_create $block clk_px_gated_$lane_name]
  $gated_net setSigType CLOCK
  $output disconnect
  $output connect $gated_net
  [$driver findITerm A] connect $gated_net
  set feed_net [odb::dbNet_create $block clk_px_feed_$lane_name]
  $feed_net setSigType CLOCK
  [$driver findITerm X] connect $feed_net
  $driver setLocation [expr {round(($hub_x + $across) * $micron)}] [expr {round(($pin_y + 25.0 * $side) * $micron)}]
  $driver setPlacementStatus PLACED
  set repeater [odb::dbInst_create $block $trunk_master clk_px_repeater_$lane_name]
  [$repeater findITerm A] connect $feed_net
  [$repeater findITerm X] connect $lane_net
  $repeater setLocation [expr {round($lane_x * $micron)}] [expr {round(($lane_y - 20.0 * $side) * $micron)}]
  $repeater setPlacementStatus PLACED
}

# Hang the top's flops, latches and raster SRAMs on one root beside the hub
set root [odb::dbInst_create $block $trunk_master clk_px_top_root]
set top_net [odb::dbNet_create $block clk_px_top]
$top_net setSigType CLOCK
[$root findITerm A] connect $hub_net
[$root findITerm X] connect $top_net
$root setLocation [expr {round(($hub_x + 10.0) * $micron)}] [expr {round($pin_y * $micron)}]
$root setPlacementStatus PLACED
foreach iterm $top_pins {
  $iterm disconnect
  $iterm connect $top_net
}
puts "clock trunk: $stages $::env(CLOCK_TRUNK_BUFFER) stages from x $pin_x to the hub at x $hub_x, y $pin_y"

# Build trees only below the top's root and the three test clock muxes, leaving the trunk, the lane clock
# gates and their buffers as placed
set roots [list [$top_net getName]]
foreach iterm $mux_pins {
  set output [[$iterm getInst] findITerm X]
  lappend roots [[$output getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $roots -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
puts "clock trunk: trees below $roots"
