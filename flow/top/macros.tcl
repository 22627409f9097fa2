# Lane and raster SRAM placement

source [file join [file dirname [info script]] .. common floorplan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box $block] core_west core_south core_east core_north
set centre_x [expr {($core_west + $core_east) / 2.0}]

# Place an instance on the site grid and fix it there
proc place_fixed {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + round(($x * $dbu - $row_x) / $step_x) * $step_x}] \
    [expr {$row_y + round(($y * $dbu - $row_y) / $step_y) * $step_y}]
  $inst setPlacementStatus FIRM
}

# Find the lanes and the raster SRAMs by master
set lanes_by_name {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "gpc_lane"} {
    dict set lanes_by_name [$inst getName] $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend srams $inst
  }
}
set lanes [lmap name [lsort -dictionary [dict keys $lanes_by_name]] {dict get $lanes_by_name $name}]
if {[llength $lanes] != 4 || [llength $srams] != 10} {
  error "macros: expected 4 lanes and 10 raster SRAMs, found [llength $lanes] and [llength $srams]"
}

# Put the lanes in the corners, each turned so that its pin corner faces the die centre
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel $::env(LANE_CHANNEL)
if {2 * $lane_width + $channel > $core_east - $core_west + 0.01} {
  error "macros: two lanes of $lane_width um and a $channel um channel do not fit the core"
}
set lane_east_x [expr {$core_west + $lane_width + $channel}]
set corners [list \
  [list $core_west [expr {$core_north - $lane_height}] R0] \
  [list $lane_east_x [expr {$core_north - $lane_height}] MY] \
  [list $core_west $core_south MX] \
  [list $lane_east_x $core_south R180]]
foreach lane $lanes corner $corners {
  place_fixed $lane {*}$corner
  puts "macros: [$lane getName] at [lrange $corner 0 1] [lindex $corner 2]"
}

# Keep cells out of the channels between west and east lanes
set channel_west [expr {$core_west + $lane_width}]
create_blockage -region [list $channel_west $core_south $lane_east_x [expr {$core_south + $lane_height}]]
create_blockage -region [list $channel_west [expr {$core_north - $lane_height}] $lane_east_x $core_north]

# Pair the SRAMs of one bank in the two raster halves, since they share the bank's address and capture logic
set pairs {}
foreach sram $srams {
  if {![regexp {gen_half\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]} [$sram getName] -> half bank]} {
    error "macros: no raster half and bank in [$sram getName]"
  }
  dict set pairs $bank $half $sram
}

# Stack the pairs face to face: two pairs in each side column and the middle pair beside one of them
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set band $::env(SRAM_BAND)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pair_height [expr {2 * $sram_height + $band}]
set spine_south [expr {$core_south + $lane_height}]
set spine_north [expr {$core_north - $lane_height}]
set edge_gap $::env(SPINE_EDGE_GAP)
set middle_gap [expr {$spine_north - $spine_south - 2 * $edge_gap - 2 * $pair_height}]
if {$middle_gap < 0} {
  error "macros: two SRAM pairs do not fit the [expr {$spine_north - $spine_south}] um spine"
}

# Keep the side columns clear of the lanes' pin rows, so that every lane port reaches the hub past no SRAM
set pin_reach 0.0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_reach [expr {max($pin_reach, $lane_width - [[$mterm getBBox] xMin] / double($dbu))}]
}
set hub_half_width [expr {max($channel / 2.0 + $pin_reach + $::env(LANE_PIN_CLEARANCE), $sram_width / 2.0 + 2 * $halo_x)}]

# Stand the side columns at the spine's ends, a strip for the pins' wires away from the die edges, so that
# the interface and output logic sits between them and the hub. No signal layer crosses an SRAM upright, and
# global routing takes none across it either, so only the pins' own nets cross a side column.
set escape $::env(SPINE_END_ESCAPE)
set west_x [expr {$core_west + $escape}]
set east_x [expr {$core_east - $escape - $sram_width}]
if {$west_x + $sram_width > $centre_x - $hub_half_width || $east_x < $centre_x + $hub_half_width} {
  error "macros: the side SRAM columns reach into the [expr {2 * $hub_half_width}] um hub"
}
puts "macros: lane pins reach $pin_reach um from the pin corner, hub [expr {2 * $hub_half_width}] um wide"
set low_y [expr {$spine_south + $edge_gap}]
set high_y [expr {$spine_north - $edge_gap - $pair_height}]
set hub_y [expr {($spine_south + $spine_north - $pair_height) / 2.0}]

# Stand the middle pair beside the east column, a channel for the column's band wires away from it, so that
# the hub between the four lanes' pin rows holds only logic and every pin row reaches it without passing an
# SRAM. At the die centre the pair split the hub into two 265 um strips above and below it, where the lanes'
# port registers, the fetch hub and the output merge met, and where top-route-15's routing violations lay.
# Beside the west column the pair crowded the interface logic and the west column's band ends (global routing
# overflow 914, wire 9% longer); beside the east column global routing overflowed by 3 with the wire length
# of the centre (top-probe-16).
set middle_x [expr {$east_x - $::env(MIDDLE_PAIR_CHANNEL) - $sram_width}]
if {$::env(MIDDLE_PAIR_SIDE) eq "west"} {
  set middle_x [expr {$west_x + $sram_width + $::env(MIDDLE_PAIR_CHANNEL)}]
}
set slots [list [list $west_x $low_y] [list $west_x $high_y] [list $middle_x $hub_y] [list $east_x $low_y] [list $east_x $high_y]]

# Find the rows near y, within a few rows, at which a pin edge at the given height above the row lies in a
# window of the global router's cells. A cell that holds the pins but lies mostly over the SRAM has no
# capacity, and every pin in it overflows.
proc aligned_rows {y edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set row_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set step [expr {[[$row getSite] getHeight] / double($dbu)}]
  set nearest [expr {round(($y - $row_y) / $step)}]
  set rows {}
  for {set index [expr {$nearest - 6}]} {$index <= $nearest + 6} {incr index} {
    set candidate [expr {$row_y + $index * $step}]
    set phase [expr {fmod($candidate + $edge, $::env(GLOBAL_ROUTE_GCELL))}]
    if {$phase >= $low && $phase <= $high} {
      lappend rows $candidate
    }
  }
  return $rows
}

# Turn the lower SRAM of each pair MX and the upper one R0, so both pin edges face the band between them, and
# put each pin edge just inside the band side of a global router's cell boundary, keeping the band nearest
# its nominal height
set pin_depth 0.52
set gcell $::env(GLOBAL_ROUTE_GCELL)
foreach bank [lsort -integer [dict keys $pairs]] slot $slots {
  lassign $slot x y
  set best ""
  foreach lower [aligned_rows $y $sram_height $pin_depth [expr {$pin_depth + 2.0}]] {
    foreach upper [aligned_rows [expr {$y + $sram_height + $band}] 0.0 [expr {$gcell - $pin_depth - 2.0}] [expr {$gcell - $pin_depth}]] {
      set cost [expr {abs($upper - $lower - $sram_height - $band) + abs($lower - $y) / 2.0}]
      if {$lower >= $spine_south + $edge_gap / 2.0 && $upper + $sram_height <= $spine_north - $edge_gap / 2.0
          && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $lower $upper]
      }
    }
  }
  if {$best eq ""} {
    error "macros: no rows near $y um align bank $bank's pin edges with the global router's cells"
  }
  lassign $best cost lower_y upper_y
  place_fixed [dict get $pairs $bank 0] $x $lower_y MX
  place_fixed [dict get $pairs $bank 1] $x $upper_y R0
  puts [format "macros: bank %d pair at %.2f %.2f, band %.2f um" $bank $x $lower_y [expr {$upper_y - $lower_y - $sram_height}]]
}

# Keep cells out of the slivers between the side columns and the lanes and out of the lanes' keep-outs, and
# logic out of the pins' strips
foreach x [list $west_x $east_x] {
  set x_end [expr {$x + $sram_width}]
  create_blockage -region [list $x $spine_south $x_end $low_y]
  create_blockage -region [list $x [expr {$high_y + $pair_height}] $x_end $spine_north]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set keep_out [expr {ceil($halo_y / $row_height) * $row_height}]
create_blockage -region [list $core_west $spine_south $core_east [expr {$spine_south + $keep_out}]]
create_blockage -region [list $core_west [expr {$spine_north - $keep_out}] $core_east $spine_north]
create_blockage -soft -region [list $core_west $spine_south $west_x $spine_north]
create_blockage -soft -region [list [expr {$east_x + $sram_width}] $spine_south $core_east $spine_north]
