# Hand-off constraints of one level in one mode

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set resolved $views/$design.$mode.sdc
set figures $::env(HANDOFF_WORK)/$design.$mode.slack
set corners {slow typ fast}

# Load every corner with its parasitics, so that each port budget counts from the register nearest the mean clock
# arrival at all three
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Read the project's constraints with the built tree and write them resolved, or read the resolved ones alone
if {$::env(HANDOFF_CHECK)} {
  read_sdc $resolved
} else {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $resolved
  puts "handoff: wrote [file tail $resolved]"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Take the worst setup and hold slack at each corner, and every endpoint's over the corners, so that a constraint
# off the worst path counts too
set figures_now {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  lappend figures_now [list worst $corner [format %.6f [expr {[sta::worst_slack_scene $scene max] * 1e9}]] \
    [format %.6f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]]
}
foreach pin [sta::endpoints] {
  lappend figures_now [list endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Keep the figures of the project's constraints
if {!$::env(HANDOFF_CHECK)} {
  set stream [open $figures w]
  puts $stream [join $figures_now \n]
  close $stream
  puts "handoff: [llength $figures_now] figures of the project's constraints kept"
} else {
  # Compare the resolved constraints' figures with them
  set stream [open $figures]
  set expected [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    dict set expected [lrange $line 0 end-2] [lrange $line end-1 end]
  }
  close $stream
  set differ 0
  foreach figure $figures_now {
    set key [lrange $figure 0 end-2]
    set alone [lrange $figure end-1 end]
    set project [expr {[dict exists $expected $key] ? [dict get $expected $key] : "none none"}]
    if {[lindex $key 0] eq "worst"} {
      puts "handoff: $design $mode [lindex $key 1] worst setup and hold slack, ns: $project with the project's\
        constraints, $alone with the resolved ones"
    }
    if {$project ne $alone} {
      if {[incr differ] <= 10} {
        puts "handoff: $key differs: $project with the project's constraints, $alone with the resolved ones"
      }
    }
    dict unset expected $key
  }
  incr differ [dict size $expected]
  if {$differ} {
    error "handoff: $design.$mode.sdc read alone differs from the project's constraints at $differ of\
      [llength $figures_now] figures"
  }
  puts "handoff: $design.$mode.sdc read alone gives the project's timing at [llength $figures_now] figures"
}
