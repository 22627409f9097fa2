# Timing and electrical ECO on the routed layout, before fill

# The routed layout is timed on parasitics extracted from its wires, then repaired in place: clock buffers
# that drive more than the fanout limit are split, slew, capacitance and setup are repaired, and hold is
# repaired in both modes. Cells that were there before stay where they are; new and resized cells are
# legalized at the stage's reach, the wires of every net that they touch are taken off, and global and
# detailed routing route those nets again, as after antenna repair.

source [file join [file dirname [info script]] displacement.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract a layout's parasitics in a session of its own and read them here. Extraction reorders the wires of
# the session that runs it, and detailed routing then stops on them (DRT-1010, non-orthogonal wires at macro
# and port pins), so the layout that is routed again must not be the one extracted.
#
# The extraction is sign-off's, with the cut layers' resistances and each corner's capacitance scale.
# top-route-16c's ECO read +0.081 ns of setup on nominal parasitics where sign-off read -0.566 ns on the same
# layout; extracted so, top-route-16d's ECO read the same -0.352 ns as sign-off.
set ::eco_extraction [file join [file dirname [info script]] .. common extraction.tcl]
source $::eco_extraction
proc eco_extract {database stem} {
  set raw $::env(RESULTS_DIR)/$stem.spef
  set script $::env(RESULTS_DIR)/$stem.tcl
  set stream [open $script w]
  puts $stream "source \$::env(SCRIPTS_DIR)/load.tcl"
  puts $stream "source $::eco_extraction"
  puts $stream "load_design [file tail $database] 5_1_grt.sdc"
  puts $stream "set_cut_resistances"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
  puts $stream "write_spef $raw"
  close $stream
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $raw]} {
    error "eco: extraction wrote no $raw"
  }
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    write_corner_spef $raw $spef $corner
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Hold the test clock muxes on clk_px, as shift mode does, so that clk_px clocks the other domains and the
# paths between them are timed for hold as one clock; or on the functional clocks, as the flow's constraints do
proc eco_mux_mode {mode} {
  set value [dict get {shift 1 func 0} $mode]
  set_case_analysis $value [get_pins -hierarchical *clock_mux*/S]
  puts "eco: test clock muxes held at $value ($mode mode)"
}

# Give the functional ports of the domains that shift mode stops shift mode's hold budget, zero from clk_px at
# the top flop whose clock arrives nearest the mean. Their functional delays count from clocks that shift mode
# stops, so the ECO timed no hold path from them in shift mode, and top-route-16c's sign-off run found
# -0.041 ns from s_axi_araddr[8]. OpenSTA can neither replace nor unset a delay with a reference pin, so these
# stay for the rest of the session, and functional-mode reports after this step carry them too.
proc eco_shift_port_budgets {} {
  set pins [eco_top_px_pins]
  set mean [eco_mean_arrival $pins]
  set reference ""
  set best 1e9
  foreach pin $pins {
    set off [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$off < $best} {
      set best $off
      set reference $pin
    }
  }
  set inputs [get_ports -filter "direction == input" {s_axi_* imu_* msk_*}]
  set outputs [get_ports -filter "direction == output" {s_axi_* imu_* msk_*}]
  set_input_delay -min -add_delay -clock clk_px -reference_pin $reference 0.0 $inputs
  set_output_delay -min -add_delay -clock clk_px -reference_pin $reference 0.0 $outputs
  puts [format "eco: shift-mode hold budgets on %d inputs and %d outputs, from %s at %.3f ns (mean %.3f ns)" \
    [llength $inputs] [llength $outputs] [get_full_name $reference] [get_property $reference arrival_max_rise] $mean]
}

# The clock pins of the top's own clk_px flops, and their mean late arrival
proc eco_top_px_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "gpc_lane" || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_px] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Split clock buffers whose fanout is over the limit: the loads go, by position, to new buffers of the same
# master beside the driver, each with at most ECO_CLOCK_FANOUT loads
proc eco_split_clock_nets {} {
  set block [ord::get_db_block]
  set limit $::env(ECO_CLOCK_FANOUT)
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]] > 0} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set sorted [lsort -command {apply {{a b} {
      set ax [[[$a getInst] getBBox] xMin]
      set bx [[[$b getInst] getBBox] xMin]
      expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
    }}} $loads]
    set per [expr {int(ceil([llength $sorted] / double($groups)))}]
    set x [[$source getBBox] xMin]
    set y [[$source getBBox] yMin]
    for {set group 0} {$group < $groups} {incr group} {
      set name [$source getName]_split_$group
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach iterm [lrange $sorted [expr {$group * $per}] [expr {($group + 1) * $per - 1}]] {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts "eco: [$source getName] drove [llength $loads] clock loads; $groups new buffers take them"
    incr splits
  }
  puts "eco: $splits clock nets split"
}

# Delay the clock of each top flop that arrives well before the top's clk_px mean, at the flop itself. The tree's
# hook gives a flop that the tree builder hung on a branch net a leaf buffer of its own, but it balances groups
# by their mean, so such a flop stays early: in top-route-16 eleven were 0.6 to 0.9 ns before the mean, three of
# them SRAM capture flops, whose read from their SRAM failed setup by up to 0.176 ns, and each widened the skew
# across the top and lanes. Each delay cell starts as the largest and steps down to a smaller one while it
# overshoots the mean by more than half its delay.
proc eco_delay_early_clocks {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pins [eco_top_px_pins]
  set mean [eco_mean_arrival $pins]
  puts [format "eco: %d top clk_px flops, mean clock arrival %.3f ns" [llength $pins] $mean]
  eco_trim_sram_clocks $mean
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set added 0
  foreach pin $pins {
    set start [get_property $pin arrival_max_rise]
    if {$start >= $mean - $::env(ECO_EARLY_CLOCK)} {
      continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$flop getLocation] x y
    set cells_here 0
    while {[get_property $pin arrival_max_rise] < $mean - $::env(ECO_EARLY_CLOCK) / 2.0 && $cells_here < 4} {
      incr cells_here
      set before [get_property $pin arrival_max_rise]
      set name eco_clock_delay_$added
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name $name -net_name ${name}_net
      incr added
      set delay [$block findInst $name]
      foreach smaller [lrange $cells 1 end] {
        set after [get_property $pin arrival_max_rise]
        if {$after <= $mean + ($after - $before) / 2.0} {
          break
        }
        $delay swapMaster [[ord::get_db] findMaster $smaller]
      }
    }
    puts [format "eco: %s clocked at %.3f ns, now %.3f ns, against the mean of %.3f ns" [get_full_name $pin] $start \
      [get_property $pin arrival_max_rise] $mean]
  }
  puts "eco: $added delay cells at early clock pins"
}

# Trim the delay cells in front of each raster SRAM's clock pin where the SRAM is clocked later than the top's
# clk_px mean. The tree's hook delays each SRAM to the mean on estimates; extracted, the delay cells and their
# slow edge put the SRAMs up to 0.6 ns late in top-route-16, where a capture flop beside its SRAM then missed
# setup on the read by 0.176 ns. Each delay cell nearest the pin steps down to a smaller one while the SRAM is
# over ECO_LATE_CLOCK after the mean.
proc eco_trim_sram_clocks {mean} {
  set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8}
  set trimmed 0
  foreach pin [all_registers -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set start [get_property $pin arrival_max_rise]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set steps 0
    while {[get_property $pin arrival_max_rise] > $mean + $::env(ECO_LATE_CLOCK) && [incr steps] < 12} {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$cell getMaster] getName]
      set index [lsearch -exact $smaller $master]
      if {![string match clock_delay_* [$cell getName]] || $index < 0 || $index >= [llength $smaller] - 1} {
        # Step back to the delay cell ahead of this one, if there is one
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
        set feed [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        if {$feed eq "" || ![string match clock_delay_* [get_full_name [get_cells -of_objects $feed]]]} {
          break
        }
        set driver $feed
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $smaller [expr {$index + 1}]]]
      incr trimmed
      # Undo a step that takes the SRAM earlier than the mean by as much, and stop there
      if {[get_property $pin arrival_max_rise] < $mean - $::env(ECO_LATE_CLOCK)} {
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr trimmed -1
        break
      }
    }
    puts [format "eco: %s clocked at %.3f ns, now %.3f ns, against the mean of %.3f ns" [get_full_name $pin] $start \
      [get_property $pin arrival_max_rise] $mean]
  }
  puts "eco: $trimmed delay cells in front of SRAM clocks made smaller"
}

# Repair on the parasitics read last, legalize the new and resized cells with the rest locked, and route their
# nets again
proc eco_repair_pass {pass route_args} {
  set block [ord::get_db_block]
  # Remember each cell's master, to find the new and resized cells afterwards
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental

  if {$pass == 1} {
    eco_split_clock_nets
    eco_delay_early_clocks
  }

  # Slew and capacitance, setup, then hold in shift mode and in functional mode, on the extracted parasitics (the
  # split clock nets have none until they are routed). The routed top-route-10 read -2.02 ns of setup at slow on
  # extracted parasitics, on SRAM read paths whose nets were over the capacitance limit, against +0.03 ns at
  # global routing's estimate.
  repair_design_helper
  if {$pass == 1} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_shift_port_budgets
    eco_mux_mode shift
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_mux_mode func
  } else {
    # Later passes repair timing only where the extraction shows a miss
    if {[sta::worst_slack -max] < 0} {
      repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
    }
    if {[sta::worst_slack -min] < 0} {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }
    eco_mux_mode shift
    if {[sta::worst_slack -min] < 0} {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }
    eco_mux_mode func
  }

  # Legalize the new and resized cells only
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells"
  if {![llength $changed]} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    return 0
  }
  detailed_placement
  check_placement -verbose

  # Take the wires of every net on a new or resized cell off, and route them again
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] 1
    }
  }
  puts "eco: [dict size $rerouted] nets to route again"
  global_connect
  global_route -end_incremental

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  detailed_route {*}$route_args
  return [llength $changed]
}

# Antennas: detailed routing strays from the global routes on which they were repaired, and top-route-12 came
# out of the ECO with 310 nets over the rule, the worst at a ratio of 1,484 against 200 (a lane pin whose long
# Metal4 wire reached its diode only through Metal5). The repair on the routed layout puts a diode beside each
# gate over the rule and legalizes it at the legalizer's default reach, which found no site for a diode at an
# SRAM pin inside a column, where the bands' rows are closed (DPL-0036). Those blockages only steer placement,
# and nothing is placed after the ECO but fill, so they are taken off for good: put back, they failed the fill
# stage's row check on 239 diodes that sat in closed rows (top-route-15). Detailed routing then connects the
# diodes. On top-route-12's ECO result one round took 310 nets to 22, and the routing violations from 24 to 18,
# in 11 minutes.
proc eco_repair_antennas {round route_args} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  # Lock the placed cells, so that only the new diodes move: in a probe on top-route-15's layout the repair's
  # legalizer moved 276 routed cells aside for 712 diodes, and detailed routing began again at 22,655
  # violations
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 1
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route {*}$route_args
  return [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas_$round.log]
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
set final_route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(ECO_FINAL_ROUTE_END_ITERATION) -verbose 1]
eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_3_eco_before
eco_report "before the ECO, functional mode"
eco_mux_mode shift
eco_report "before the ECO, shift mode"
eco_mux_mode func

eco_repair_pass 1 $route_args

# Antennas after the first pass. The round's diodes restart detailed routing (13,989 violations in its first
# iteration in top-route-16d, 57 after its eighth), so its routing runs to ECO_FINAL_ROUTE_END_ITERATION.
set routed_to_end 0
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log]
if {$antennas > 0} {
  puts "eco: antenna repair round 1 on $antennas nets"
  eco_repair_antennas 1 $final_route_args
  set routed_to_end 1
}

# Repair again on the extraction of each result until a pass finds nothing to change. A pass sees no
# parasitics on the nets that it makes, so its own buffers are judged only by the next: in top-route-16d the
# last pass left a write-data buffer at 1.77 ns of slew on its SRAM pins, and the antenna round's rerouting
# took setup from +0.002 to -0.352 ns.
for {set pass 2} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco_pass[expr {$pass - 1}].odb
  eco_extract $::env(RESULTS_DIR)/5_3_eco_pass[expr {$pass - 1}].odb 5_3_eco_pass[expr {$pass - 1}]
  eco_report "after pass [expr {$pass - 1}], functional mode with the shift-mode port budgets"
  puts "eco: repair pass $pass"
  if {[eco_repair_pass $pass $route_args] == 0} {
    puts "eco: pass $pass changed nothing"
    break
  }
  set routed_to_end 0
}

# Antennas on the nets that the passes routed again, then routing to the end
for {set round 2} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas_before_$round.log]
  if {$antennas == 0} {
    break
  }
  puts "eco: antenna repair round $round on $antennas nets"
  eco_repair_antennas $round $final_route_args
  set routed_to_end 1
}
if {!$routed_to_end} {
  puts "eco: routing runs on to iteration $::env(ECO_FINAL_ROUTE_END_ITERATION)"
  detailed_route {*}$final_route_args
}

# Every net with more than one pin must have wires again
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco: [$net getName] has no wires"
    incr open
  }
}
if {$open > 0} {
  error "eco: $open nets left without wires"
}

orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
eco_extract $::env(RESULTS_DIR)/5_3_eco.odb 5_3_eco_after
eco_report "after the ECO, functional mode with the shift-mode port budgets"
eco_mux_mode shift
eco_report "after the ECO, shift mode"
eco_mux_mode func
