# Scan chain procedures of both levels

# Collect the flops that have a scan input
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL"} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

# Trace a flop's clock up through clock gates only, and return the port or test clock mux at its root with the
# net that the root drives
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan stitch: the clock of [$inst getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master] && [string match *clock_mux* [$driver_inst getName]]} {
      return [list [$driver_inst getName] $net]
    }
    if {$master ne "sg13g2_slgcp_1"} {
      error "scan stitch: [$inst getName] is clocked through [$driver_inst getName] ($master)"
    }
    set net [[$driver_inst findITerm CLK] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $net]
}

# Pair each synchronizer first stage, found by its name, with the flop of the list that its output drives
proc synchronizer_pairs {flops pattern} {
  set flop_set [dict create]
  foreach inst $flops {
    dict set flop_set $inst 1
  }
  set following [dict create]
  foreach inst $flops {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flop_set [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "scan stitch: synchronizer stage [$inst getName] drives no second stage"
    }
    dict set following $inst $next
  }
  return $following
}

# Order units given as {band along members}, band by band, forward along even bands and back along odd ones,
# and return their member lists
proc serpentine_order {units} {
  set keyed {}
  foreach unit $units {
    lassign $unit band along members
    if {$band % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $members]
  }
  set order {}
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $unit 2]
  }
  return $order
}

# Take the buffer that buffer_ports chose for the other inputs
proc port_buffer_master {block} {
  set master ""
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
      set master [[$iterm getInst] getMaster]
    }
  }
  if {$master eq ""} {
    error "scan stitch: scan_en has no port buffer to copy"
  }
  return $master
}

# Place a new cell at a point of the core
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place a port buffer at its pin
proc add_port_buffer {block master name bterm input output} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  place_near $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Join the flops' scan inputs one after another from the given net, and return the last flop's output net
proc stitch_flops {flops previous} {
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}
