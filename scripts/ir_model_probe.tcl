# Static IR drop of a final layout by the flow's own analysis, once with the layer resistances that the database
# holds and once with the kit's sheet and cut resistances from its technology LEF
#
# Run in a level's flow environment (make ... run RUN_SCRIPT=scripts/ir_model_probe.tcl) with
#   IR_PROBE_OUT  the folder for the voltage files and the summary
# The database is 6_final.odb with 6_final.sdc and 6_final.spef, timed with the slow corner's Liberty alone.
# Activity and voltages are the flow's own, as in its final report: no activity file, PWR_NETS_VOLTAGES and
# GND_NETS_VOLTAGES. The platform's set_layer_rc, which the flow's stages run, writes its wire estimates into the
# technology layers of the database (Metal1 8.54576e-3 kohm/um at its width of 0.16 um gives 1.367 ohm a
# square; Via1 2.0e-3 kohm gives 2 ohm), and the analysis takes the resistances that set_layer_rc gave in its
# session over those of the layers. So this probe loads the design without set_layer_rc: the first analysis then
# reads the database's layers, which hold the same values, and the second the kit's, set on the layers.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set out $::env(IR_PROBE_OUT)
file mkdir $out

# Read each routing layer's RESISTANCE RPERSQ and each cut layer's RESISTANCE from the technology LEF
proc lef_resistances {lef} {
  set values [dict create]
  set stream [open $lef]
  set layer ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - ohms]} {
      dict set values $layer $ohms
    }
  }
  close $stream
  return $values
}

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers $layer
  }
}
set kit [lef_resistances $::env(TECH_LEF)]
foreach layer $layers {
  if {![dict exists $kit [$layer getName]]} {
    error "ir_model_probe: $::env(TECH_LEF) gives no resistance for [$layer getName]"
  }
}

set summary [open $out/summary.txt w]
# Analyze each supply net and take its worst drop over the cell terminals of the voltage file; the solver's own
# report goes to the log
proc analyse {label} {
  global out summary
  foreach {name voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
    set_pdnsim_net_voltage -net $name -voltage $voltage
    set csv $out/${name}_$label.csv
    analyze_power_grid -net $name -voltage_file $csv
    set stream [open $csv]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      error "ir_model_probe: $csv has the header '$header'"
    }
    set worst -1
    set where ""
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        error "ir_model_probe: $csv has the line '$line'"
      }
      set drop [expr {abs([lindex $fields 5] - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set where [format "%s at (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
      }
    }
    close $stream
    if {$worst < 0} {
      error "ir_model_probe: $csv holds no terminal"
    }
    set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
    puts $summary [format "%-8s %-3s worst %.2f mV (%.2f%% of %s V), %s" $label $name [expr {$worst * 1000}] \
      [expr {100 * $worst / $supply}] $supply $where]
    flush $summary
  }
}

puts $summary "resistances in the database: [join [lmap layer $layers {format %s=%.4g [$layer getName] [$layer getResistance]}]]"
analyse database
foreach layer $layers {
  $layer setResistance [dict get $kit [$layer getName]]
}
puts $summary "resistances of the kit's LEF: [join [lmap layer $layers {format %s=%.4g [$layer getName] [$layer getResistance]}]]"
analyse kit
close $summary
puts [read [set stream [open $out/summary.txt]]]
close $stream
