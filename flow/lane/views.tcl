# Lane timing and layout views, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. common extraction.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load one corner only, since a session with several gives every view the slow clock-to-output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Tell a routed database from a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read the functional constraints without drivers, and with the test controls free so that the view holds the
# scan and reset bypass arcs too. Leave the derates to the top, which applies its own to the lane's arcs.
set ::timing_view 1
set ::test_controls_free 1
set ::clock_tree_built $routed
read_sdc $::env(LANE_FUNC_SDC)
unset_timing_derate

# Extract a routed layout as sign-off does, with the cut resistances and the corner's capacitance scale. The
# views of lane-route-6 scaled R and C by 1.11 and 0.89, which gave clock-to-output up to 0.108 ns shorter at
# slow than sign-off's extraction.
if {$routed} {
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw $::env(RESULTS_DIR)/views_nominal.spef
  write_spef $raw
  set spef $::env(RESULTS_DIR)/views_$corner.spef
  write_corner_spef $raw $spef $corner
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  puts "views: $corner parasitics estimated from placement"
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name gpc_lane_$corner -cell_name gpc_lane $views/gpc_lane_$corner.lib
puts "views: wrote $views/gpc_lane_$corner.lib"

# Read the antenna areas of every cell pin from the LEFs
proc antenna_areas {files} {
  set areas [dict create]
  foreach file $files {
    set stream [open $file]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)} $line -> kind value]} {
        if {$macro ne "" && $pin ne "" && ![dict exists $areas $macro/$pin $kind]} {
          dict set areas $macro/$pin $kind $value
        }
      }
    }
    close $stream
  }
  return $areas
}

# Write the abstract, giving each lane input the gate area and the diode diffusion behind it and each output the
# diffusion of its driver, since the abstract carries no antenna values and the top must protect its wires into
# the lane
proc write_lane_abstract {block lef} {
  set areas [antenna_areas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]
  set pin_antenna [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {$input && [$iterm isInputSignal] && [dict exists $areas $key ANTENNAGATEAREA]} {
        set gate [expr {$gate + [dict get $areas $key ANTENNAGATEAREA]}]
      }
      if {($input || [$iterm isOutputSignal]) && [dict exists $areas $key ANTENNADIFFAREA]} {
        set diffusion [expr {$diffusion + [dict get $areas $key ANTENNADIFFAREA]}]
      }
    }
    set lines {}
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if {[llength $lines]} {
      dict set pin_antenna [$bterm getName] [join $lines "\n"]
    }
  }

  # Add the antenna values after each pin's USE statement
  write_abstract_lef -bloat_occupied_layers $lef
  set stream [open $lef]
  set text [split [read $stream] "\n"]
  close $stream
  set stream [open $lef w]
  set pin ""
  set added 0
  foreach line $text {
    puts $stream $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*USE\s+SIGNAL} $line] && [dict exists $pin_antenna $pin]} {
      puts $stream [dict get $pin_antenna $pin]
      incr added
    }
  }
  close $stream
  puts "views: wrote $lef, antenna values on $added of [dict size $pin_antenna] pins"
  if {$added != [dict size $pin_antenna]} {
    error "views: [expr {[dict size $pin_antenna] - $added}] pins of the abstract lack antenna values"
  }
}

# Write the layout view with the slow corner
if {$corner eq "slow"} {
  write_lane_abstract $block $views/gpc_lane.lef
}
