# Lane clock insertion and skew, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CLOCK_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_FUNC_SDC)
set spef [file rootname $::env(RESULTS_DIR)/$::env(CLOCK_DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Count insertion from the clk_px pin, leaving out the delay of the SDC's driving cell in front of it. The
# earliest load on the pin's net stands in for the pin, since OpenSTA gives a port no arrival property.
set origin_early 1e9
set origin_late 1e9
foreach pin [get_pins -of_objects [get_nets clk_px]] {
  set origin_early [expr {min($origin_early, [get_property $pin arrival_min_rise])}]
  set origin_late [expr {min($origin_late, [get_property $pin arrival_max_rise])}]
}

# Take each sink's arrival midway between its early and late edge, so that the derates cancel
set sinks {}
foreach pin [all_registers -clock_pins] {
  set early [expr {[get_property $pin arrival_min_rise] - $origin_early}]
  set late [expr {[get_property $pin arrival_max_rise] - $origin_late}]
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "flop"}]
  lappend sinks [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin] $kind]
}

# Report insertion and skew over flops, SRAM clock pins and both together
puts [format "clock report: %s corner, %s, %s, clk_px pin at %.3f ns after the driving cell" $corner \
  $::env(CLOCK_DATABASE) $parasitics [expr {($origin_early + $origin_late) / 2.0}]]
foreach kind {flop sram all} {
  set times {}
  set latest 0.0
  foreach sink $sinks {
    if {$kind eq "all" || [lindex $sink 3] eq $kind} {
      lappend times [lindex $sink 0]
      set latest [expr {max($latest, [lindex $sink 1])}]
    }
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock report: %-5s %5d sinks, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns, latest late edge %.3f ns" \
    $kind [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] $latest]
}
set ranked [lsort -real -index 0 $sinks]
puts [format "clock report: earliest %s at %.3f ns, latest %s at %.3f ns" [lindex $ranked 0 2] [lindex $ranked 0 0] \
  [lindex $ranked end 2] [lindex $ranked end 0]]
