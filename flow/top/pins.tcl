# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]

# Find the spine between the lane rows, with clk_px on its centre line
set lane_height [expr {[[[ord::get_db] findMaster gpc_lane] getHeight] / double($dbu)}]
set spine_bottom [expr {[$core yMin] / double($dbu) + $lane_height}]
set spine_top [expr {[$core yMax] / double($dbu) - $lane_height}]
set track 0.42
set centre_line [expr {round(($spine_bottom + $spine_top) / 2.0 / $track) * $track}]
set pitch [expr {6 * $track}]
set group_gap [expr {24 * $track}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Place a list of pins along one edge, from y upwards or downwards
proc place_edge {names x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

# Clocks, reset and test controls around the centre line, west edge
place_pin -pin_name clk_px -layer Metal3 -location [list $west $centre_line] -pin_size {1.0 0.3} -force_to_die_boundary
set north [place_edge [port_names {clk_cfg clk_imu clk_msk}] $west [expr {$centre_line + $group_gap}] $group_gap]
set south [place_edge [port_names {rst_n test_mode scan_en}] $west [expr {$centre_line - $group_gap}] [expr {-$group_gap}]]

# AXI4-Lite north of the clocks, pitch, mask and scan south of them
place_edge [port_names {s_axi_*}] $west [expr {$north + $group_gap}] $pitch
set south [place_edge [port_names {imu_*}] $west [expr {$south - $group_gap}] [expr {-$pitch}]]
set south [place_edge [port_names {msk_*}] $west [expr {$south - $group_gap}] [expr {-$pitch}]]
place_edge [port_names {scan_in* scan_out*}] $west [expr {$south - $group_gap}] [expr {-$pitch}]

# Bit-plane output and field start, east edge, centred on the spine
set east_names [port_names {bp_* field_start}]
set east_start [expr {$centre_line - floor([llength $east_names] / 2) * $pitch}]
place_edge $east_names $east $east_start $pitch

# Stop here if a pin is left for the pin placer or falls outside the spine
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pins: [$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $spine_bottom || $y > $spine_top} {
    error "pins: [$bterm getName] at y $y lies outside the spine"
  }
}
puts "pins: [llength [$block getBTerms]] pins placed, clk_px at y $centre_line"
