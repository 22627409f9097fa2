# Static IR drop of a placed database, with pictures
#
# Run in a level's flow environment (make ... run RUN_SCRIPT=scripts/rail_ir.tcl) with
#   RAIL_IR_DB       the database in the results folder, such as 3_place.odb
#   RAIL_IR_OUT      the folder for the reports, voltage files and pictures
#   RAIL_IR_WINDOWS  optional pictures of parts of the die, as a list of {name x1 y1 x2 y2 width}, in um and
#                    pixels
# Activity and voltages are the flow's own: no activity file, PWR_NETS_VOLTAGES and GND_NETS_VOLTAGES.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(RAIL_IR_DB)
load_design $database [regsub {\.odb$} $database .sdc]
set out $::env(RAIL_IR_OUT)
file mkdir $out

# Estimate the signal wires, since a placed database has none
estimate_parasitics -placement
report_power -scene slow > $out/power.rpt
puts "rail_ir: power at the slow corner in $out/power.rpt"

# Analyze each supply net
set nets {}
foreach {name voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set_pdnsim_net_voltage -net $name -voltage $voltage
  check_power_grid -net $name -error_file $out/$name.check.rpt
  analyze_power_grid -net $name -error_file $out/$name.rpt -voltage_file $out/$name.voltage.csv
  lappend nets $name
}

# Save the heat map of each net over the die and each window, each on its own scale
if {![ord::openroad_gui_compiled]} {
  error "rail_ir: this OpenROAD has no GUI, so the pictures cannot be drawn"
}
set ::rail_ir_nets $nets
set ::rail_ir_out $out
set ::rail_ir_windows [expr {[info exists ::env(RAIL_IR_WINDOWS)] ? $::env(RAIL_IR_WINDOWS) : {}}]
proc rail_ir_pictures {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Layer $::env(IR_DROP_LAYER)
  gui::set_heatmap IRDrop ShowLegend 1
  foreach net $::rail_ir_nets {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    save_image -resolution 5.0 $::rail_ir_out/$net.die.png
    foreach window $::rail_ir_windows {
      lassign $window name x1 y1 x2 y2 width
      save_image -area [list $x1 $y1 $x2 $y2] -width $width $::rail_ir_out/$net.$name.png
    }
  }
}
gui::show rail_ir_pictures false
puts "rail_ir: done"
