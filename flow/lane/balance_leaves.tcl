# Clock tree fanout and leaf balancing

# Split each clock net with more loads than the fanout limit between new buffers of its driver's size, one for
# each group of nearby loads. The tree builder left the roots of its smaller gated trees with 16 loads.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [get_nets [get_full_name $source]]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set placed {}
    foreach load $loads {
      lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
      lappend placed [list $x $y $load]
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group] / double($micron)}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group] / double($micron)}]
      insert_buffer -buffer_cell $master -load_pins [lmap item $group {lindex $item 2}] -location [list $x $y] \
        -buffer_name clksplit_$added -net_name clksplit_net_$added
      incr added
    }
    puts "balance: split [get_full_name $net], [llength $loads] loads, between $groups $master"
  }
  puts "balance: $added buffers added for the fanout limit"
}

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
