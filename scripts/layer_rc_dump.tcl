# Dump each sampled signal net's wire capacitance, for scripts/layer_rc_fit.py
#
# Run in the top's flow environment (make ... run RUN_SCRIPT=scripts/layer_rc_dump.tcl) with
#   LAYER_RC_MODE = estimate   on 5_1_grt.odb: the estimate from the global routes, and each net's guide
#                              length per layer
#   LAYER_RC_MODE = extracted  on 5_2_route.odb with the ECO's extraction of it (5_3_eco_before.spef)
#   LAYER_RC_OUT  = the output file
# Every seventh net is sampled. The estimate uses the platform's values, not the fitted ones.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(LAYER_RC_MODE)
if {$mode eq "estimate"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$mode eq "extracted"} {
  load_design 5_2_route.odb 5_1_grt.sdc
  read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
} else {
  error "layer_rc_dump: LAYER_RC_MODE is $mode, not estimate or extracted"
}
set out [open $::env(LAYER_RC_OUT) w]
set index 0
set written 0
foreach net [[ord::get_db_block] getNets] {
  incr index
  if {$index % 7 != 0 || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set timed [sta::find_net [$net getName]]
  if {$timed eq "NULL" || $timed eq ""} {
    continue
  }
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
  }
  puts $out "[$net getName] [$timed wire_capacitance [sta::cmd_scene] max] $lengths"
  incr written
}
close $out
if {$written == 0} {
  error "layer_rc_dump: no net written"
}
puts "layer_rc_dump: $written nets"
