# Lane macro placement

source [file join [file dirname [info script]] .. common floorplan.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [core_box $block] core_lx core_ly core_ux core_uy
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($micron)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Find the one instance of a macro master
proc find_macro {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name in the lane, found [llength $found]"
  }
  return [lindex $found 0]
}

set line_cache [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set attenuation [find_macro $block RM_IHPSG13_1P_512x64_c2_bm_bist]
puts "Line cache [$line_cache getName], attenuation map [$attenuation getName]"

# Place both along the north edge, pins facing south, line cache at the east end and bottoms on a row edge
set order [list $line_cache $attenuation]
set east_edge $core_ux
foreach macro $order {
  set master [$macro getMaster]
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  set x [expr {$core_lx + floor(($east_edge - $width - $core_lx) / $site_width) * $site_width}]
  set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0 -exact
  puts [format "Placed %s at (%.2f, %.2f) R0" [$macro getName] $x $y]
  set east_edge [expr {$x - $::env(MACRO_CHANNEL)}]
}

# Keep cells out of the halo round each macro, widened to whole sites and rows
foreach macro $order {
  set box [$macro getBBox]
  set x1 [expr {$core_lx + floor(([$box xMin] / double($micron) - $halo_x - $core_lx) / $site_width) * $site_width}]
  set y1 [expr {$core_ly + floor(([$box yMin] / double($micron) - $halo_y - $core_ly) / $row_height) * $row_height}]
  set x2 [expr {$core_lx + ceil(([$box xMax] / double($micron) + $halo_x - $core_lx) / $site_width) * $site_width}]
  set y2 [expr {$core_ly + ceil(([$box yMax] / double($micron) + $halo_y - $core_ly) / $row_height) * $row_height}]
  set x1 [expr {max($core_lx, $x1)}]
  set y1 [expr {max($core_ly, $y1)}]
  set x2 [expr {min($core_ux, $x2)}]
  set y2 [expr {min($core_uy, $y2)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
  puts [format "Keep-out (%.2f, %.2f) to (%.2f, %.2f) round %s" $x1 $y1 $x2 $y2 [$macro getName]]
}

# Keep cells out of the channel between neighbours too, since its mouth would crowd with their pins
foreach east_macro [lrange $order 0 end-1] west_macro [lrange $order 1 end] {
  set east_box [$east_macro getBBox]
  set west_box [$west_macro getBBox]
  set x1 [expr {[$west_box xMax] / double($micron)}]
  set x2 [expr {[$east_box xMin] / double($micron)}]
  set y1 [expr {min([$west_box yMin], [$east_box yMin]) / double($micron) - $halo_y}]
  set y1 [expr {$core_ly + floor(($y1 - $core_ly) / $row_height) * $row_height}]
  create_blockage -region [list $x1 $y1 $x2 $core_uy]
  puts [format "Keep-out (%.2f, %.2f) to (%.2f, %.2f) in the channel" $x1 $y1 $x2 $core_uy]
}
