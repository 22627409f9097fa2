# Clock tree procedures of both levels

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

# Read the constraints again on the built tree, so that port delays count from the registers' mean clock
# arrival
proc read_constraints_on_tree {sdc} {
  set ::clock_tree_built 1
  source $sdc
  estimate_parasitics -placement
}

# Legalize the repair's cells and report the timing that routing starts from
proc legalize_and_report {} {
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
