# SRAM bands

# A band between the two SRAMs of a pair, and the gap between two pairs of a column, can be left only
# sideways: no signal layer crosses an SRAM upright. Logic placed there, or a buffer that drives pins in two
# of them, needs a wire across a macro, and global routing then overflows over the SRAMs. So each band holds
# only the cells that serve its own SRAM pins, the capture flops and tie cells, fixed beside their pins, and
# the rest of the band and every gap are closed to placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. common pin_diodes.tcl]

# Find the face-to-face SRAM pairs
source [file join [file dirname [info script]] sram_pairs.tcl]
set bands [sram_pairs $block]

# Collect the cells that serve one SRAM's pins: the flop that captures each output, and tie cells that drive
# only this SRAM
proc pin_cells {sram} {
  set cells {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "D" && [$inst isPlaced] == 0} {
          lappend cells [list $inst $pin_x]
          break
        }
      }
      continue
    }
    set driver ""
    set others 0
    foreach member [$net getITerms] {
      set inst [$member getInst]
      if {$inst eq $sram} {
        continue
      }
      if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        set driver $inst
      } else {
        incr others
      }
    }
    if {$driver ne "" && $others == 0 && [llength [$net getBTerms]] == 0 && [lsearch -exact -index 0 $cells $driver] < 0} {
      lappend cells [list $driver $pin_x]
    }
  }
  return [lsort -integer -index 1 $cells]
}

# Find the widest drive strength of a cell, since timing repair may resize a fixed cell in place
proc widest_variant {master} {
  set family [regsub {_[0-9]+$} [$master getName] {}]
  set width [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regsub {_[0-9]+$} [$candidate getName] {}] eq $family} {
        set width [expr {max($width, [$candidate getWidth])}]
      }
    }
  }
  return $width
}

# Set cells in the rows nearest a pin edge, each as close to its pin as the cells before it allow, with room
# to grow to its widest drive strength
proc place_in_rows {cells rows x_low x_high} {
  set cursors [lrepeat [llength $rows] $x_low]
  set placed 0
  foreach entry $cells {
    lassign $entry inst pin_x
    set width [widest_variant [$inst getMaster]]
    set index 0
    foreach row $rows cursor $cursors {
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x row_y
      set x [expr {max($cursor, $pin_x - $width / 2)}]
      set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
      if {$x + $width <= $x_high} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lset cursors $index [expr {$x + $width}]
        incr placed
        break
      }
      incr index
    }
    if {![$inst isFixed]} {
      error "bands: no room for [$inst getName] in the rows beside its SRAM"
    }
  }
  return $placed
}

# Put an antenna diode beside each input pin of an SRAM, in the band's rows nearest the pin edge: the free site
# nearest its pin, after the pin cells. Outside the band the legalizer would take it to the nearest open row,
# in a probe of the flow 87 um from its pin at the median and up to 320 um, where it guards nothing and its wire
# crowds the hub. A clock pin's diode is only set here, unconnected, since a diode on a clock net would be a
# sink of the tree: block_diodes.tcl joins it after the tree, and flow/common/pin_diodes.tcl finds each diode
# here by its name and adds no other.
proc place_diodes {block sram rows x_low x_high} {
  set master [[ord::get_db] findMaster $::pin_diodes::master_name]
  set width [$master getWidth]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      lappend fixed $inst
    }
  }
  # Free sites of each row, after the fixed cells at their widest drive strength; a row's first site lies on its
  # own grid at or after x_low
  set free {}
  foreach row $rows {
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    set row_x [lindex [$row getOrigin] 0]
    set low [expr {$row_x + ((max($x_low, [$box xMin]) - $row_x + $site - 1) / $site) * $site}]
    set count [expr {(min($x_high, [$box xMax]) - $low) / $site}]
    set map [lrepeat $count 1]
    foreach inst $fixed {
      set cell [$inst getBBox]
      if {[$cell yMin] != [$box yMin]} {
        continue
      }
      set first [expr {max(0, ([$cell xMin] - $low) / $site)}]
      set last [expr {min($count - 1, ([$cell xMin] + [widest_variant [$inst getMaster]] - $low + $site - 1) / $site - 1)}]
      for {set i $first} {$i <= $last} {incr i} {
        lset map $i 0
      }
    }
    lappend free [list $low $site [expr {($width + $site - 1) / $site}] $map]
  }
  set row_box [[lindex $rows 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set placed 0
  foreach iterm [pin_diodes::macro_inputs [list $sram]] {
    set pin_box [$iterm getBBox]
    set ideal [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    # The free spot with the least displacement, rows nearer the pin edge first
    set best ""
    set best_cost 0
    set index 0
    foreach entry $free {
      lassign $entry low site need map
      set base [expr {$index * $row_height}]
      if {$best ne "" && $base >= $best_cost} {
        break
      }
      set want [expr {($ideal - $low) / $site}]
      for {set step 0} {$step <= [llength $map]} {incr step} {
        set cost [expr {$base + $step * $site}]
        if {$best ne "" && $cost >= $best_cost} {
          break
        }
        set found 0
        foreach start [list [expr {$want - $step}] [expr {$want + $step}]] {
          if {$start >= 0 && $start + $need <= [llength $map]
              && [lsearch -exact [lrange $map $start [expr {$start + $need - 1}]] 0] < 0} {
            set best [list $index $start]
            set best_cost $cost
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "bands: no room for a diode beside [$sram getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best index start
    lassign [lindex $free $index] low site need map
    for {set i $start} {$i < $start + $need} {incr i} {
      lset map $i 0
    }
    lset free $index [list $low $site $need $map]
    set row [lindex $rows $index]
    set diode [odb::dbInst_create $block $master [pin_diodes::name pin_diode $iterm]]
    if {![string match *CLK [[$iterm getMTerm] getName]]} {
      [$diode findITerm A] connect [$iterm getNet]
    }
    $diode setOrient [$row getOrient]
    $diode setLocation [expr {$low + $start * $site}] [[$row getBBox] yMin]
    $diode setPlacementStatus FIRM
    incr placed
  }
  return $placed
}

# Close every free stretch of a band's rows, leaving the fixed cells on open sites at their widest drive
# strength, and slivers too narrow for any cell but a filler. A blockage that began at a fixed cell's present
# edge stopped its resizing: the 1.0 ns transition limit upsized the last read-data flop of 16 bands into one,
# and detailed placement failed (top-route-17). The two middle rows stay open to buffers, not to logic: the
# tree's buffers for the band's flops and SRAM clocks belong there, and one moved beyond the column's end
# clocked an SRAM 2.5 ns late.
proc close_rows {block rows x_low x_high} {
  set dbu [$block getDbUnitsPerMicron]
  set narrowest [expr {2 * [[[lindex $rows 0] getSite] getWidth]}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMin] >= $x_low && [$box xMax] <= $x_high} {
        dict lappend taken [$box yMin] [list [$box xMin] [expr {[$box xMin] + [widest_variant [$inst getMaster]]}]]
      }
    }
  }
  set count 0
  set middle [expr {[llength $rows] / 2}]
  foreach row $rows {
    set box [$row getBBox]
    set soft [expr {[lsearch -exact [lrange $rows [expr {$middle - 1}] $middle] $row] >= 0 ? "-soft" : ""}]
    set cursor $x_low
    set spans {}
    if {[dict exists $taken [$box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $taken [$box yMin]]]
    }
    foreach span [concat $spans [list [list $x_high $x_high]]] {
      lassign $span start end
      if {$start - $cursor >= $narrowest} {
        create_blockage {*}$soft -region [list [expr {$cursor / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {$start / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr count
      }
      set cursor [expr {max($cursor, $end)}]
    }
  }
  return $count
}

# Place each band's cells, then close the band to placement
foreach pair $bands {
  lassign $pair lower upper
  set band_low [[$lower getBBox] yMax]
  set band_high [[$upper getBBox] yMin]
  set x_low [[$lower getBBox] xMin]
  set x_high [[$lower getBBox] xMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high && [$box xMin] < $x_high && [$box xMax] > $x_low} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  if {[llength $rows] < 4} {
    error "bands: the band above [$lower getName] has [llength $rows] rows"
  }
  set half [expr {[llength $rows] / 2}]
  set placed [place_in_rows [pin_cells $lower] [lrange $rows 0 [expr {$half - 1}]] $x_low $x_high]
  incr placed [place_in_rows [pin_cells $upper] [lreverse [lrange $rows $half end]] $x_low $x_high]
  set diodes [place_diodes $block $lower [lrange $rows 0 [expr {$half - 1}]] $x_low $x_high]
  incr diodes [place_diodes $block $upper [lreverse [lrange $rows $half end]] $x_low $x_high]
  set closed [close_rows $block $rows $x_low $x_high]
  puts "bands: [$lower getName] band holds $placed fixed cells and $diodes diodes, $closed blockages close the rest"
}

# Close the gap between two pairs of one column
foreach pair $bands {
  set top [[lindex $pair 1] getBBox]
  foreach other $bands {
    set bottom [[lindex $other 0] getBBox]
    if {[$bottom xMin] == [$top xMin] && [$bottom yMin] > [$top yMax]} {
      create_blockage -region [list [expr {[$top xMin] / double($dbu)}] [expr {[$top yMax] / double($dbu)}] \
        [expr {[$top xMax] / double($dbu)}] [expr {[$bottom yMin] / double($dbu)}]]
      puts "bands: gap of [expr {([$bottom yMin] - [$top yMax]) / double($dbu)}] um above [[lindex $pair 1] getName] closed"
    }
  }
}
