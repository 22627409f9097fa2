# Rail feeds beside the SRAMs
#
# Not in the build: since the SRAM grid's halo is 4 um (pdn.tcl), the grid generator builds these stacks itself.
# This step ran after the grid generator as the flow's POST_PDN_TCL at eec26fd (flow/top/config.mk there);
# neither make nor CI runs it now.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Return the centre of a box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the routing layers of a stack, from the rails up to the straps
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [list [$layer getRoutingLevel] [$layer getName]]
  }
}
set names [lmap entry [lsort -integer -index 0 $routing] {lindex $entry 1}]
set stack_layers [lrange $names [lsearch -exact $names Metal1] [lsearch -exact $names TopMetal1]]
set cut_levels [lsort [lrange $stack_layers 0 end-1]]

# Collect macro outlines with the layers that each master has shapes on
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]]
}

# Collect each supply net's rails, straps, stack parts and shapes by layer
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
set shapes {}
foreach net $nets {
  set name [$net getName]
  dict set rails $name {}
  dict set straps $name {}
  dict set parts $name {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      lassign [box_centre $wire] x y
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set level [lsearch -exact $stack_layers $bottom]
        if {$level >= 0 && [[$via getTopLayer] getName] eq [lindex $stack_layers [expr {$level + 1}]]} {
          dict set parts $name "$x,$y" [concat [expr {[dict exists $parts $name "$x,$y"] ? [dict get $parts $name "$x,$y"] : {}}] \
            [list [list via $via]]]
        }
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            dict lappend shapes [$layer getName] [list $name [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict lappend shapes $layer [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {$layer eq [lindex $stack_layers 0] && [$wire getDX] > [$wire getDY]} {
        dict lappend rails $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      } elseif {$layer eq [lindex $stack_layers end] && [$wire getWireShapeType] eq "STRIPE" && [$wire getDY] > [$wire getDX]} {
        dict lappend straps $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      } elseif {[$wire getWireShapeType] eq "DRCFILL"} {
        set fill [list fill [list $layer [expr {[$wire xMin] - $x}] [expr {[$wire yMin] - $y}] [expr {[$wire xMax] - $x}] \
          [expr {[$wire yMax] - $y}]]]
        dict set parts $name "$x,$y" [concat [expr {[dict exists $parts $name "$x,$y"] ? [dict get $parts $name "$x,$y"] : {}}] \
          [list $fill]]
      }
    }
  }
}

# Take each net's stack from a crossing that the grid generator filled, with one via on each level and the
# fill shapes centred on it
foreach net $nets {
  set name [$net getName]
  set template ""
  set filled {}
  dict for {centre items} [dict get $parts $name] {
    set levels [lsort [lmap item [lsearch -all -inline -index 0 $items via] {[[lindex $item 1] getBottomLayer] getName}]]
    if {$levels eq $cut_levels} {
      dict set filled $centre 1
      if {$template eq ""} {
        set template $items
      }
    }
  }
  if {$template eq ""} {
    error "rail feeds: $name has no via stack from [lindex $stack_layers 0] to [lindex $stack_layers end] to copy"
  }
  dict set templates $name $template
  dict set stacked $name $filled
}

# Return the boxes of a stack at a point, as layer name and box
proc stack_boxes {template x y} {
  set boxes {}
  foreach item $template {
    lassign $item kind thing
    if {$kind eq "via"} {
      foreach via_box [$thing getBoxes] {
        set layer [$via_box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    } else {
      lassign $thing layer x1 y1 x2 y2
      lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $boxes
}

# Return 1 where a box lies over no macro with shapes on its layer and keeps the layer's spacing from every
# other net's grid
proc clear {net box macros shapes} {
  lassign $box layer x1 y1 x2 y2
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2 layers
    if {$layer in $layers && $x1 < $mx2 && $mx1 < $x2 && $y1 < $my2 && $my1 < $y2} {
      return 0
    }
  }
  set space [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
  foreach shape [dict get $shapes $layer] {
    lassign $shape owner sx1 sy1 sx2 sy2
    if {$owner ne $net && $x1 - $space < $sx2 && $sx1 < $x2 + $space && $y1 - $space < $sy2 && $sy1 < $y2 + $space} {
      return 0
    }
  }
  return 1
}

# Feed every rail run that is longer than the strap pitch at each strap of its net that crosses it
# The grid generator keeps the core grid's stacks out of each SRAM grid's 5 um halo. The first row beyond the
# placement keep-out of an SRAM's north edge has its rail 5.22 um from the edge, where a stack's TopMetal1 pad
# and Metal5 fill would reach 4.59 and 4.91 um from it, so that rail had no stack along the SRAM, and where no
# rail beyond it was fed, the generator also trimmed the straps back over the SRAM. The grid's own stack is
# copied onto each such crossing, and a trimmed strap is extended to it by at most the pitch, wherever the new
# shapes lie over no macro with shapes on their layer and clear of the other net.
set added 0
set extended 0
set refused 0
set strap_layer [$tech findLayer [lindex $stack_layers end]]
foreach net $nets {
  set name [$net getName]
  set swire [lindex [$net getSWires] 0]
  set template [dict get $templates $name]
  set present [dict get $stacked $name]

  # Find the strap columns and their pitch
  set columns {}
  foreach strap [dict get $straps $name] {
    lassign $strap sx1 sy1 sx2 sy2
    dict lappend columns [list $sx1 $sx2] [list $sy1 $sy2]
  }
  set xs [lsort -integer -unique [lmap key [dict keys $columns] {lindex $key 0}]]
  set spacings {}
  foreach low [lrange $xs 0 end-1] high [lrange $xs 1 end] {
    dict incr spacings [expr {$high - $low}]
  }
  if {[dict size $spacings] == 0} {
    error "rail feeds: $name has fewer than two [lindex $stack_layers end] strap columns"
  }
  set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $spacings] 0]

  foreach rail [dict get $rails $name] {
    lassign $rail rx1 ry1 rx2 ry2
    set y [expr {($ry1 + $ry2) / 2}]
    set feeds [list $rx1 $rx2]
    foreach span [dict keys $columns] {
      set x [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
      if {[dict exists $present "$x,$y"]} {
        lappend feeds $x
      }
    }
    foreach span [lsort -integer -index 0 [dict keys $columns]] {
      lassign $span sx1 sx2
      set x [expr {($sx1 + $sx2) / 2}]
      if {$sx1 < $rx1 || $sx2 > $rx2 || [dict exists $present "$x,$y"]} {
        continue
      }

      # Skip a crossing inside a run that the pitch already feeds
      set feeds [lsort -integer $feeds]
      set after [lsearch -integer -sorted -bisect $feeds $x]
      if {[lindex $feeds [expr {$after + 1}]] - [lindex $feeds $after] <= $pitch} {
        continue
      }
      set boxes [stack_boxes $template $x $y]
      lassign [lsearch -inline -index 0 $boxes [lindex $stack_layers end]] - - pad_low - pad_high

      # Find the strap piece over the rail, or else the nearest piece end within the pitch
      set covered 0
      set extension ""
      foreach piece [dict get $columns $span] {
        lassign $piece sy1 sy2
        if {$sy1 <= $pad_low && $sy2 >= $pad_high} {
          set covered 1
          break
        }
        set candidate [expr {$sy2 < $pad_high ? [list $sy2 $pad_high] : [list $pad_low $sy1]}]
        set length [expr {[lindex $candidate 1] - [lindex $candidate 0]}]
        if {$length <= $pitch && ($extension eq "" || $length < [lindex $extension 1] - [lindex $extension 0])} {
          set extension $candidate
        }
      }
      if {!$covered && $extension eq ""} {
        continue
      }
      if {!$covered} {
        lappend boxes [list [lindex $stack_layers end] $sx1 [lindex $extension 0] $sx2 [lindex $extension 1]]
      }
      if {[lsearch -exact [lmap box $boxes {clear $name $box $macros $shapes}] 0] >= 0} {
        incr refused
        continue
      }

      # Copy the stack, and extend the strap
      foreach item $template {
        lassign $item kind thing
        if {$kind eq "via"} {
          odb::dbSBox_create $swire $thing $x $y STRIPE
        } else {
          lassign $thing layer x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
            [expr {$y + $y2}] DRCFILL
        }
      }
      if {!$covered} {
        odb::dbSBox_create $swire $strap_layer $sx1 [lindex $extension 0] $sx2 [lindex $extension 1] STRIPE
        incr extended
      }
      dict set present "$x,$y" 1
      lappend feeds $x
      incr added
      dict incr added_by_net $name
    }
  }
}

# Report the feeds
puts "rail feeds: $added via stacks added where a rail ran longer than the strap pitch without one,\
  $extended of them at the end of a strap extended to the rail, $refused crossings left without a stack"
foreach net $nets {
  set name [$net getName]
  puts "rail feeds: $name [expr {[info exists added_by_net] && [dict exists $added_by_net $name] ? [dict get $added_by_net $name] : 0}]"
}
