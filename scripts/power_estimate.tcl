# Power of a top database on the workload's activity

# Read the typical corner
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(POWER_DB)
puts "power_estimate: [llength [get_cells *]] instances in [file tail $::env(POWER_DB)]"

# Set the stage's parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power_estimate: parasitics from [file tail $::env(POWER_SPEF)]"
} else {
  source $::env(POWER_LAYER_RC)
  estimate_parasitics -placement
  puts "power_estimate: parasitics estimated from placement"
}

# Read the functional constraints
read_sdc $::env(POWER_SDC)
if {$::env(POWER_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
puts "power_estimate: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], propagated $::env(POWER_PROPAGATED)"

# Annotate the workload's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $::env(POWER_OUT)/annotation.rpt
report_activity_annotation -report_unannotated > $::env(POWER_OUT)/unannotated.rpt

# Write the design's groups
set scene [sta::cmd_scene]
puts "power_estimate: design [sta::design_power $scene]"
report_power > $::env(POWER_OUT)/report_power.rpt

# Write the nets of the input ports, whose switching no cell's power holds
set stream [open $::env(POWER_OUT)/ports.raw.tsv w]
puts $stream "port\tpin_capacitance_farad\twire_capacitance_farad\tdensity_per_s\torigin"
foreach port [all_inputs] {
  set net [get_nets -quiet [get_name $port]]
  if {$net eq ""} {
    continue
  }
  lassign [get_property $port activity] density duty origin
  puts $stream "[get_name $port]\t[$net pin_capacitance $scene max]\t[$net wire_capacitance $scene max]\t$density\t$origin"
}
close $stream

# Write each instance's power and its clock outputs
set stream [open $::env(POWER_OUT)/instances.raw.tsv w]
puts $stream "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_outputs"
set pins [open $::env(POWER_OUT)/pins.raw.tsv w]
puts $pins "instance\tpin\tdirection\tnet"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set clock_outputs 0
  foreach pin [get_pins -of_objects $inst] {
    # Dummy loads of the tree have no output net
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
    set direction [get_property $pin direction]
    puts $pins "$name\t[get_property $pin lib_pin_name]\t$direction\t$net_name"
    if {$direction eq "output" && [sta::is_clock $pin]} {
      incr clock_outputs
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $stream "$name\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total\t$clock_outputs"
}
close $pins
close $stream
puts "power_estimate: done"
