# Reset distribution across the levels

set failures {}

# Report progress and misses as the session runs
proc progress {text} {
  puts "reset report: $text"
  flush stdout
}

proc miss {text} {
  lappend ::failures $text
  puts "reset report: FAIL $text"
  flush stdout
}

# Load both levels with their parasitics and the mode's constraints
source [file join [file dirname [info script]] flat_load.tcl]

set data [open [setting RESET_DATA] w]
set records 0

# Write one record for the tables
proc record {kind args} {
  puts $::data [list $kind {*}$args]
  incr ::records
}

proc cell_pin {cell port} {
  set pin [$cell find_pin $port]
  if {$pin eq "NULL"} {
    error "[get_full_name $cell] has no pin $port"
  }
  return $pin
}

# Follow a pin's drivers back through buffers and inverters to a port or another cell
proc source_of {pin} {
  while 1 {
    set driver ""
    foreach candidate [sta::net_driver_pins [$pin net]] {
      if {[$candidate is_top_level_port]} {
        return [get_full_name $candidate]
      }
      if {![$candidate is_hierarchical]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [$driver instance]
    set library [$cell liberty_cell]
    if {$library eq "NULL" || !([$library is_buffer] || [$library is_inverter])} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc leaf_loads {driver} {
  set loads {}
  foreach pin [sta::net_load_pins [$driver net]] {
    if {![$pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Name a path's start as its port or its instance
proc start_of {end} {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    return [get_full_name $start]
  }
  return [get_full_name [$start instance]]
}

proc format_ns {value} {
  return [format %.3f $value]
}

record session corner $corner mode $mode constraints [setting FLAT_SDC] lanes $lanes \
  period [get_property [get_clocks clk_px] period]

# Find the live asynchronous reset pins and the clock of each register
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $clocks
}
set reset_pins {}
set tied 0
foreach pin [all_registers -async_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  dict set reset_pins [get_full_name $pin] $pin
}
progress "[dict size $reset_pins] live asynchronous reset pins, $tied held by a tie cell or constant"

# Find the synchronizer of each domain and lane copy
# The top's wrappers are named by domain (u_px_reset_sync for clk_px), and each lane copy holds one.
set synchronizers {}
foreach mux [get_cells -hierarchical *reset_sync.u_bypass.u_cell] {
  set name [get_full_name $mux]
  set prefix [string range $name 0 end-[string length .u_bypass.u_cell]]
  set place [region $name]
  if {$place ne "top"} {
    set domain $place
  } elseif {[regexp {^u_([a-z]+)_reset_sync$} $prefix -> short]} {
    set domain clk_$short
  } else {
    set domain $prefix
  }
  # Follow back through buffers, since hold repair can put a delay cell after the synchronizer (top-route-18)
  set output [source_of [cell_pin $mux A0]]
  set clocks [expr {[dict exists $register_clocks $output] ? [dict get $register_clocks $output] : {}}]
  dict set synchronizers $domain [dict create prefix $prefix mux $mux output $output]
  record synchronizer domain $domain instance $prefix output $output mux $name clocks $clocks
  if {$mode eq "func" && $place eq "top" && $clocks ne $domain} {
    miss "synchronizer $prefix is clocked by [join $clocks {, }], not $domain"
  }
}
set expected [concat {clk_px clk_cfg clk_imu clk_msk} $lanes]
foreach domain $expected {
  if {![dict exists $synchronizers $domain]} {
    miss "no reset synchronizer found for $domain"
  }
}
foreach domain [dict keys $synchronizers] {
  if {$domain ni $expected} {
    miss "reset synchronizer [dict get $synchronizers $domain prefix] belongs to no known domain"
  }
}
progress "synchronizers: [join [lmap {domain info} $synchronizers { list $domain [dict get $info prefix] }] {; }]"

# Walk each tree from the synchronizer's bypass mux through buffers and inverters to the reset pins
set pin_domain {}
foreach domain [dict keys $synchronizers] {
  set root [get_pins -of_objects [dict get $synchronizers $domain mux] -filter "direction == output"]
  set root_late [get_property $root arrival_max_rise]
  set root_early [get_property $root arrival_min_rise]
  set buffers 0
  set levels 0
  set fanout 0
  set sinks 0
  set others {}
  set diodes 0
  set slew [get_property $root slew_max]
  set insertion_min ""
  set insertion_max ""
  set front [list [list $root 0 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item driver depth inverted
      set loads [leaf_loads $driver]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach load $loads {
        set name [get_full_name $load]
        set slew [expr {max($slew, [get_property $load slew_max])}]
        if {[dict exists $reset_pins $name]} {
          incr sinks
          set levels [expr {max($levels, $depth)}]
          dict set pin_domain $name [list $domain tree]
          if {$inverted} {
            miss "$name is reached through an odd number of inverters from the $domain synchronizer"
          }
          set late [expr {[get_property $load arrival_max_rise] - $root_late}]
          set early [expr {[get_property $load arrival_min_rise] - $root_early}]
          set insertion_max [expr {$insertion_max eq "" ? $late : max($insertion_max, $late)}]
          set insertion_min [expr {$insertion_min eq "" ? $early : min($insertion_min, $early)}]
          continue
        }
        set cell [$load instance]
        set library [$cell liberty_cell]
        if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
          incr diodes
          continue
        }
        if {$library ne "NULL" && ([$library is_buffer] || [$library is_inverter])} {
          incr buffers
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [list $output [expr {$depth + 1}] [expr {$inverted ^ [$library is_inverter]}]]
          continue
        }
        lappend others $name
      }
    }
    set front $next
  }
  if {!$sinks} {
    miss "the $domain synchronizer reaches no reset pin"
    set insertion_min 0
    set insertion_max 0
  }
  record tree domain $domain root [get_full_name $root] buffers $buffers levels $levels fanout $fanout \
    pins $sinks others [llength $others] diodes $diodes insertion_min [format_ns $insertion_min] \
    insertion_max [format_ns $insertion_max] slew [format_ns $slew]
  foreach name [lrange $others 0 4] {
    record other_load domain $domain pin $name
  }
  progress [format "%s tree: %d buffers, %d levels, fanout %d, %d reset pins, %d other loads,\
    insertion %.3f to %.3f ns, slew %.3f ns" $domain $buffers $levels $fanout $sinks [llength $others] \
    $insertion_min $insertion_max $slew]
}

# Give each synchronizer's own flops to its domain
dict for {name pin} $reset_pins {
  if {[dict exists $pin_domain $name]} {
    continue
  }
  dict for {domain info} $synchronizers {
    if {[string first "[dict get $info prefix]." $name] == 0} {
      dict set pin_domain $name [list $domain synchronizer]
    }
  }
  if {![dict exists $pin_domain $name]} {
    dict set pin_domain $name [list outside outside]
  }
}
set members {}
dict for {name place} $pin_domain {
  dict lappend members $place $name
}
if {[dict exists $members {outside outside}]} {
  set outside [dict get $members {outside outside}]
  miss "[llength $outside] reset pins are reached by no synchronizer's tree, first [lrange $outside 0 4]"
}

# Collect recovery and removal at every live reset pin, worst path per pin
set ports [lmap port [get_ports *] { get_full_name $port }]
set pins [dict values $reset_pins]
foreach side {max min} check {recovery removal} {
  set ends($check) {}
  foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set name [get_full_name [$end pin]]
    if {[$end check_role] ne $check} {
      miss "$name ends a [$end check_role] check, not $check"
      continue
    }
    dict set ends($check) $name [list [ns [$end slack]] [start_of $end] [ns [$end data_arrival_time]] \
      [ns [$end data_required_time]] [expr {[$end is_path_delay] ? "max_delay" : "clock"}]]
  }
  progress "[dict size $ends($check)] $check checks"
}

# Report each domain's pins by role, with the worst path of each check
# A reset input bounded by a maximum delay and left without a hold relation, as rst_n is at each
# synchronizer in functional mode, has no removal check. Any other pin without a check is a miss.
dict for {place names} $members {
  lassign $place domain role
  set clocks {}
  foreach name $names {
    set instance [get_full_name [get_cells -of_objects [dict get $reset_pins $name]]]
    if {[dict exists $register_clocks $instance]} {
      lappend clocks {*}[dict get $register_clocks $instance]
    }
  }
  set clocks [lsort -unique $clocks]
  set fields [list domain $domain role $role pins [llength $names] clocks $clocks]
  foreach check {recovery removal} {
    set worst ""
    set checked 0
    set unchecked {}
    foreach name $names {
      if {![dict exists $ends($check) $name]} {
        lappend unchecked $name
        continue
      }
      incr checked
      set end [dict get $ends($check) $name]
      if {$worst eq "" || [lindex $end 0] < [lindex $worst 0]} {
        set worst [concat $end [list $name]]
      }
    }
    set excused 0
    foreach name $unchecked {
      set recovery [expr {[dict exists $ends(recovery) $name] ? [dict get $ends(recovery) $name] : {}}]
      if {$check eq "removal" && [lindex $recovery 4] eq "max_delay" && [lindex $recovery 1] in $ports} {
        incr excused
      }
    }
    set missing [expr {[llength $unchecked] - $excused}]
    if {$missing} {
      miss "$domain $role: $missing reset pins have no $check check, first [lindex $unchecked 0]"
    }
    lappend fields ${check}_checks $checked ${check}_bounded $excused
    if {$worst ne ""} {
      lassign $worst slack start arrival required bound name
      lappend fields ${check}_slack [format_ns $slack] ${check}_pin $name ${check}_start $start \
        ${check}_arrival [format_ns $arrival] ${check}_required [format_ns $required] ${check}_bound $bound
      if {$slack < 0} {
        miss [format "%s %s: %s slack %.3f ns at %s" $domain $role $check $slack $name]
      }
    }
  }
  record pins {*}$fields
  progress [format "%s %s: %d pins, recovery %s ns, removal %s ns" $domain $role [llength $names] \
    [expr {[dict exists $fields recovery_slack] ? [dict get $fields recovery_slack] : "-"}] \
    [expr {[dict exists $fields removal_slack] ? [dict get $fields removal_slack] : "-"}]]
}

# Show which input of each bypass and lane reset mux is timed
set muxes [concat [lmap {domain info} $synchronizers { dict get $info mux }] \
  [get_cells -hierarchical *u_reset_mux.u_cell]]
foreach mux $muxes {
  set name [get_full_name $mux]
  set select [sta::pin_sim_logic_value [cell_pin $mux S]]
  set fields [list instance $name select $select]
  set live {}
  foreach input {A0 A1} {
    set pin [cell_pin $mux $input]
    lappend fields ${input}_source [source_of $pin]
    set end [lindex [find_timing_paths -through $pin -through [cell_pin $mux X] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      continue
    }
    lappend live $input
    lappend fields ${input}_start [start_of $end] ${input}_slack [format_ns [ns [$end slack]]] \
      ${input}_end [get_full_name [$end pin]] ${input}_check [$end check_role] \
      ${input}_bound [expr {[$end is_path_delay] ? "max_delay" : "clock"}]
  }
  lappend fields live $live
  record mux {*}$fields
  set wanted [expr {$mode eq "func" ? "0 A0" : "1 A1"}]
  if {"$select $live" ne $wanted} {
    miss "$name: select $select and live inputs {$live} in $mode mode, where case analysis should give $wanted"
  }
  progress "$name: select $select, timed through [expr {[llength $live] ? [join $live { and }] : {no input}}]"
}

record end records [expr {$records + 1}]
close $data

if {[llength $failures]} {
  puts "reset report: $mode $corner FAIL, [llength $failures] problems"
  exit 1
}
puts "reset report: $mode $corner PASS"
