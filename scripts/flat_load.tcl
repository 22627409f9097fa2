# Flat design of the top with every lane copy
# The sourcing script defines progress and miss.

# Read a setting that the shell script passes
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Name the lane copy that holds a pin or instance, or top
proc region {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
progress "$mode mode, $corner corner"

# Read the corner's Liberty
foreach library [setting FLAT_LIBERTY] {
  read_liberty $library
}

# Link both levels
read_verilog [setting FLAT_LANE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design gpc_top
set lanes {}
foreach cell [get_cells -filter "ref_name == gpc_lane"] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
  error "the top netlist holds no instance of gpc_lane"
}
progress "linked gpc_top with [llength $lanes] lane copies: [join $lanes {, }]"

# Read the parasitics, the lane's once for each copy
set top_spef [setting FLAT_TOP_SPEF]
if {$top_spef ne ""} {
  read_spef $top_spef
  progress "read top parasitics $top_spef"
} else {
  progress "development run: no top parasitics, so top nets have no wire load"
}
foreach lane $lanes {
  read_spef -path $lane [setting FLAT_LANE_SPEF]
}
progress "read lane parasitics [setting FLAT_LANE_SPEF] for each copy"

# Require parasitics on every driver that has a load
# Unloaded drivers, such as the tree's dummy loads and the unused read port of the line cache, have no net to extract.
# A net across a lane's edge joins the two levels' parasitics at the lane pin, so without the top's it is left out.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listed 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set listed 2
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set place [region $name]
  if {$top_spef eq "" && $place eq "top"} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "cannot find the unannotated driver $name"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set crossing 0
  foreach load [sta::net_load_pins $net] {
    incr loads
    incr crossing [expr {[region [get_full_name $load]] ne $place}]
  }
  if {$top_spef eq "" && $crossing} {
    continue
  }
  if {$loads || $listed == 2} {
    lappend unannotated $name
  }
}
if {$listed != 2} {
  error "cannot read the parasitic annotation report"
}
if {[llength $unannotated]} {
  miss "[llength $unannotated] loaded drivers lack parasitics, first [lrange $unannotated 0 4]"
} else {
  progress "every loaded driver has parasitics"
}

# Time asynchronous reset pins too
sta::set_recovery_removal_checks_enabled 1
if {![sta::recovery_removal_checks_enabled]} {
  error "recovery and removal checks cannot be enabled"
}

# Apply the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}
progress "read [setting FLAT_SDC], propagated clocks [join $clock_names {, }]"
