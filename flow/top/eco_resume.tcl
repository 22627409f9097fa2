# The ECO's second session: its electrical step, the shorts and the fill, on the passes' layout loaded anew
#
# eco.tcl runs this in a process of its own once its passes have written 5_3_eco_passes.odb and extracted it
# (5_3_eco_passes_CORNER.spef). The step and everything after it run as eco.tcl gives them, then the fill as in
# the flow's fill stage, which writes 5_3_fillcell.odb.
#
# With ECO_RESUME_FROM_ECO = 1 it takes up a layout whose ECO passes ran before the electrical step existed: the
# 5_3_eco.odb of such a run and its extraction (5_3_eco_after_CORNER.spef) stand for the passes' result. Run so in
# the flow's work folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=... run \
#     RUN_SCRIPT=flow/top/eco_resume.tcl ECO_RESUME_FROM_ECO=1
# and then the flow's targets do-5_route, do-5_route.sdc, do-finish and do-gds. With ECO_RESUME_FROM_SHORTS = 1
# it takes up the 5_3_eco.odb of a run whose ECO routed its shorts again once without keep-outs (top-route-17c),
# with that run's last routing report, and runs only the shorts' routing with keep-outs.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)

# With ECO_RESUME_FROM_PASS = N (2 or more) it takes up the ECO's passes at pass N, from the checkpoint that pass
# N - 1 wrote (5_3_eco_passM.odb and its extraction, M = N - 1), where a session ended while a later pass ran; the
# passes, the electrical session, the shorts and the fill then run as in the flow's ECO stage, which writes
# 5_3_fillcell.odb. Run so in the flow's work folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=... run \
#     RUN_SCRIPT=flow/top/eco_resume.tcl RUN_LOG_NAME_STEM=5_3_eco_resume ECO_RESUME_FROM_PASS=N
# and then the flow's finish target. The checkpoint is loaded in a new session, and the shift-mode port budgets
# are set again from its clock arrivals, so the layout need not be the one that an unbroken ECO stage writes.
if {[info exists ::env(ECO_RESUME_FROM_PASS)] && $::env(ECO_RESUME_FROM_PASS) ne ""} {
  set ::eco_resume_pass $::env(ECO_RESUME_FROM_PASS)
  if {![string is integer -strict $::eco_resume_pass] || $::eco_resume_pass < 2} {
    error "eco_resume: ECO_RESUME_FROM_PASS must be a pass after the first, not $::eco_resume_pass"
  }
  set checkpoint 5_3_eco_pass[expr {$::eco_resume_pass - 1}]
  foreach file [concat $checkpoint.odb [lmap corner $::env(CORNERS) {string cat ${checkpoint}_$corner.spef}]] {
    if {![file exists $results/$file]} {
      error "eco_resume: no $results/$file to take up pass $::eco_resume_pass from"
    }
  }
  load_design $checkpoint.odb 5_1_grt.sdc
  # eco.tcl runs the passes from this one and ends the session once the electrical session wrote the fill
  source [file join [file dirname [info script]] eco.tcl]
  error "eco_resume: eco.tcl returned without ending the session"
}
if {[info exists ::env(ECO_RESUME_FROM_ECO)] && $::env(ECO_RESUME_FROM_ECO) == 1} {
  foreach corner $::env(CORNERS) {
    file copy -force $results/5_3_eco_after_$corner.spef $results/5_3_eco_passes_$corner.spef
  }
  file copy -force $results/5_3_eco.odb $results/5_3_eco_passes.odb
}
set start 5_3_eco_passes
if {[info exists ::env(ECO_RESUME_FROM_SHORTS)] && $::env(ECO_RESUME_FROM_SHORTS) == 1} {
  foreach corner $::env(CORNERS) {
    file copy -force $results/5_3_eco_after_$corner.spef $results/5_3_eco_shorts_$corner.spef
  }
  file copy -force $results/5_3_eco.odb $results/5_3_eco_shorts.odb
  set start 5_3_eco_shorts
  set ::eco_resume_keep_out 1
}
load_design $start.odb 5_1_grt.sdc

set ::eco_resume $start
source [file join [file dirname [info script]] eco.tcl]

# The flow's fill stage
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $results/5_3_fillcell.odb
