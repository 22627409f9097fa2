# clk_px trunk and tree roots of the top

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

# Run the trunk along the spine's centre line from the west pin to the hub at the core's centre. The test
# clock muxes stay on the pin's own net beside it.
set box [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
set core [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set step $::env(CLOCK_TRUNK_STEP)
set stages [expr {int(ceil(($hub_x - $pin_x) / $step))}]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set input $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master clk_px_trunk_$stage]
  set output [odb::dbNet_create $block clk_px_trunk_net_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set x [expr {min($hub_x, $pin_x + 20.0 + $stage * $step)}]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($pin_y * $micron)}]
  $buffer setPlacementStatus PLACED
  set input $output
}
set hub_net $input

# Hang the lane clock gates on the hub, and the top's flops, latches and raster SRAMs on one root beside it
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $hub_net
}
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

# Build trees only below the top's root and the three test clock muxes, leaving the trunk as placed and
# the lane clock gates, which drive one lane pin each, to the hub
set roots [list [$top_net getName]]
foreach iterm $mux_pins {
  set output [[$iterm getInst] findITerm X]
  lappend roots [[$output getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $roots -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
puts "clock trunk: trees below $roots"
