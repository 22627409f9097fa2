# Flat timing across the levels

set failures {}

# Report progress and misses as the session runs
proc progress {text} {
  puts "flat timing: $text"
  flush stdout
}

proc miss {text} {
  lappend ::failures $text
  puts "flat timing: FAIL $text"
  flush stdout
}

# Load both levels with their parasitics and the mode's constraints
source [file join [file dirname [info script]] flat_load.tcl]

set reports [setting FLAT_REPORTS]
set insertion_limit [setting FLAT_INSERTION_LIMIT]
set skew_limit [setting FLAT_SKEW_LIMIT]
set limits_bind [expr {[setting FLAT_LIMITS_BIND] == 1}]

# Collect every path end, worst path per endpoint
set counts {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set role [$end check_role]
    if {$role in {recovery removal}} {
      set check $role
    } elseif {[$end is_gated_clock]} {
      set check [expr {$side eq "max" ? "gating setup" : "gating hold"}]
    } else {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set pin [get_full_name [$end pin]]
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [ns [$end slack]]
    lappend slacks($check) $slack
    lappend domain_ends($check,$clock,[region $pin]) $slack
    dict incr counts $check
  }
}
progress "collected path ends: $counts"

# Report setup, hold and gating checks
foreach check {setup hold {gating setup} {gating hold}} {
  if {![info exists slacks($check)]} {
    if {$check in {setup hold}} {
      miss "no $check check was found"
    }
    continue
  }
  set worst [tcl::mathfunc::min {*}$slacks($check)]
  set total 0.0
  set violations 0
  foreach slack $slacks($check) {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
  }
  puts [format "flat timing: %-12s %6d endpoints, WNS %8.3f ns, TNS %9.3f ns, %d violations" \
    $check [llength $slacks($check)] $worst $total $violations]
  if {$worst < 0} {
    miss "$check slack is negative, WNS [format %.3f $worst] ns"
  }
}

# Find the live asynchronous reset pins of each domain
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $clocks
}
set reset_pins {}
foreach pin [all_registers -async_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set clocks [expr {[dict exists $register_clocks $instance] ? [dict get $register_clocks $instance] : {}}]
  if {![llength $clocks]} {
    set clocks none
  }
  foreach clock $clocks {
    dict incr reset_pins "$clock,[region $instance]"
  }
}

# Report recovery and removal for each domain
puts [format "flat timing: %-24s %8s %10s %12s %10s %12s" domain resets recovery "worst ns" removal "worst ns"]
foreach domain [lsort [dict keys $reset_pins]] {
  lassign [split $domain ,] clock place
  set line [format "flat timing: %-24s %8d" "$clock $place" [dict get $reset_pins $domain]]
  foreach check {recovery removal} {
    if {![info exists domain_ends($check,$domain)]} {
      append line [format " %10d %12s" 0 -]
      miss "no $check check in domain $clock $place, which has [dict get $reset_pins $domain] reset pins"
      continue
    }
    set worst [tcl::mathfunc::min {*}$domain_ends($check,$domain)]
    append line [format " %10d %12.3f" [llength $domain_ends($check,$domain)] $worst]
    if {$worst < 0} {
      miss "$check slack in domain $clock $place is negative, [format %.3f $worst] ns"
    }
  }
  puts $line
}
foreach check {recovery removal} {
  if {[info exists slacks($check)]} {
    report_checks -path_delay [expr {$check eq "recovery" ? "max" : "min"}] -path_group asynchronous \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$check.rpt
  }
}

# Report the worst paths across each lane's boundary
foreach lane $lanes {
  set boundary [get_pins $lane/* -filter "name != clk_px"]
  foreach side {max min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 3 -sort_by_slack]
    if {![llength $ends]} {
      miss "no $side path crosses the boundary of $lane"
      continue
    }
    foreach end [lrange $ends 0 2] {
      set start [get_full_name [get_property $end startpoint]]
      puts [format "flat timing: %s boundary %-5s %8.3f ns  %s -> %s" $lane \
        [expr {$side eq "max" ? "setup" : "hold"}] [ns [$end slack]] $start [get_full_name [$end pin]]]
    }
    report_checks -through $boundary -path_delay $side -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/boundary_${lane}_$side.rpt
  }
}

# Measure clock arrival at every register, latch and SRAM clock pin
# Arrivals count from the clock port, so they include the driving cell that the constraints put in front of it.
# Each sink's nominal arrival is midway between its early and late edges, where the derates cancel.
set synchronous [expr {$mode eq "func" ? {clk_px clk_cfg} : {clk_px}}]
set unclocked {}
set several {}
set sink_file [open $reports/clock_sinks.csv w]
puts $sink_file "group,pin,clock,early_ns,late_ns,nominal_ns"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend several $name
    continue
  }
  set clock [lindex $clocks 0]
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match RM_IHPSG13_* $reference] ? "SRAMs" : "flops"}]
  set place [region $name]
  if {$place eq "top"} {
    set group [expr {$kind eq "SRAMs" ? "top raster SRAMs" : "top $clock flops"}]
  } else {
    set group "$place $kind"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set nominal [expr {($early + $late) / 2.0}]
  puts $sink_file [format "%s,%s,%s,%.4f,%.4f,%.4f" $group $name $clock $early $late $nominal]
  lappend group_sinks($group) [list $nominal $early $late $clock $name]
}
close $sink_file
if {[llength $unclocked]} {
  miss "[llength $unclocked] clock pins see no clock, first [lrange $unclocked 0 4]"
}
if {[llength $several]} {
  miss "[llength $several] clock pins see several clocks, first [lrange $several 0 4]"
}

# Report each group and the window over every synchronous sink
puts [format "flat timing: %-22s %6s %8s %8s %8s %9s" group sinks "min ns" "mean ns" "max ns" "late ns"]
set window {}
set insertion_late 0.0
set insertion_pin ""
foreach group [lsort [array names group_sinks]] {
  set nominals [lsort -real [lmap sink $group_sinks($group) { lindex $sink 0 }]]
  set lates [lmap sink $group_sinks($group) { lindex $sink 2 }]
  set lowest [lindex $nominals 0]
  set highest [lindex $nominals end]
  set mean [expr {[tcl::mathop::+ {*}$nominals] / double([llength $nominals])}]
  puts [format "flat timing: %-22s %6d %8.3f %8.3f %8.3f %9.3f" $group [llength $nominals] \
    $lowest $mean $highest [tcl::mathfunc::max {*}$lates]]
  foreach sink $group_sinks($group) {
    lassign $sink nominal early late clock name
    if {$clock ni $synchronous} {
      continue
    }
    lappend window $sink
    if {$clock eq "clk_px" && $late > $insertion_late} {
      set insertion_late $late
      set insertion_pin $name
    }
  }
}
if {![llength $window]} {
  error "no clock pin is reached by [join $synchronous { or }]"
}
set ranked [lsort -real -index 0 $window]
set earliest [lindex $ranked 0]
set latest [lindex $ranked end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set bound [expr {[tcl::mathfunc::max {*}[lmap sink $window { lindex $sink 2 }]] \
  - [tcl::mathfunc::min {*}[lmap sink $window { lindex $sink 1 }]]}]
puts [format "flat timing: clk_px insertion, latest late edge %.3f ns at %s (limit %.1f ns)" \
  $insertion_late $insertion_pin $insertion_limit]
puts [format "flat timing: skew over %d sinks of %s, %.3f ns nominal (limit %.1f ns), %.3f ns from earliest early to latest late edge" \
  [llength $window] [join $synchronous " and "] $skew $skew_limit $bound]
puts [format "flat timing: earliest %s at %.3f ns, latest %s at %.3f ns" \
  [lindex $earliest 4] [lindex $earliest 0] [lindex $latest 4] [lindex $latest 0]]
if {$limits_bind} {
  if {$insertion_late > $insertion_limit} {
    miss [format "clk_px insertion %.3f ns is over %.1f ns" $insertion_late $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
  }
} else {
  progress "insertion and skew limits bind at the slow corner, so they are reported only here"
}

# Keep the worst paths of each check
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/hold.rpt

if {[llength $failures]} {
  puts "flat timing: $mode $corner FAIL, [llength $failures] problems"
  exit 1
}
puts "flat timing: $mode $corner PASS"
