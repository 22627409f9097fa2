# Clock tree leaf balancing

# Tell whether a clock net drives nothing but register clock pins and the tree builder's dummy loads, whose
# outputs are left open
proc reaches_only_registers {net} {
  foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
    if {[get_property $load is_register_clock]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ni {"" NULL} && [llength [get_pins -quiet -of_objects $output_net -filter "direction==input"]]} {
        return 0
      }
    }
  }
  return 1
}

# Find each leaf net of the tree, the late arrival of its sinks and the pins that a delay cell can go in front of:
# the driver's input where that is a buffer and the net reaches nothing else, otherwise the register clock pins
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net $pin
  }
  set found {}
  dict for {net pins} $leaves {
    set times {}
    foreach pin $pins {
      lappend times [get_property $pin arrival_max_rise]
    }
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    set behind $pins
    if {[llength $driver] == 1 && [reaches_only_registers $net]} {
      set cell [get_cells -of_objects $driver]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        set behind [get_pins [get_full_name $cell]/A]
      }
    }
    lappend found [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $net $behind]
  }
  return $found
}

# Delay the early leaves towards the latest one, a cell at a time. The tree builder balances gated against free
# branches only coarsely, and left about 0.4 ns between the leaves of this tree.
proc balance_clock_leaves {delay_cell rounds} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set step 0.1
  set added 0
  estimate_parasitics -placement
  set leaves [lsort -real -index 0 [clock_leaves]]
  set target [lindex $leaves end 0]
  for {set round 1} {$round <= $rounds} {incr round} {
    puts [format "balance: round %d, %d leaves from %.3f to %.3f ns, target %.3f ns, %s adds about %.3f ns" \
      $round [llength $leaves] [lindex $leaves 0 0] [lindex $leaves end 0] $target $delay_cell $step]
    set delayed {}
    foreach leaf $leaves {
      lassign $leaf time net behind
      if {$target - $time < 0.9 * $step} {
        continue
      }
      set anchor [sta::sta_to_db_inst [[lindex $behind 0] instance]]
      lassign [$anchor getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins $behind \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name clkdelay_$added -net_name clkdelay_net_$added
      lappend delayed [list $net $time]
      incr added
    }
    if {![llength $delayed]} {
      break
    }

    # Measure what one cell added, for the next round
    estimate_parasitics -placement
    set leaves [lsort -real -index 0 [clock_leaves]]
    set now [dict create]
    foreach leaf $leaves {
      dict set now [lindex $leaf 1] [lindex $leaf 0]
    }
    set gains {}
    foreach item $delayed {
      lassign $item net time
      if {[dict exists $now $net]} {
        lappend gains [expr {[dict get $now $net] - $time}]
      }
    }
    if {[llength $gains]} {
      set step [expr {max(0.02, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
  }
  puts "balance: $added delay cells added"
}
