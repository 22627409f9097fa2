# Timing and electrical ECO on the routed layout, before fill

# The routed layout is timed on parasitics extracted from its wires, then repaired in place: clock buffers
# that drive more than the fanout limit are split, slew, capacitance and setup are repaired, and hold is
# repaired in both modes. Cells that were there before stay where they are; new and resized cells are
# legalized at the stage's reach, the wires of every net that they touch are taken off, and global and
# detailed routing route those nets again, as after antenna repair.

source [file join [file dirname [info script]] displacement.tcl]
source [file join [file dirname [info script]] block_diodes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract a layout's parasitics in a session of its own and read them here. Extraction reorders the wires of
# the session that runs it, and detailed routing then stops on them (DRT-1010, non-orthogonal wires at macro
# and port pins), so the layout that is routed again must not be the one extracted.
#
# The extraction is sign-off's, with the cut layers' resistances and each corner's capacitance scale.
# top-route-16c's ECO read +0.081 ns of setup on nominal parasitics where sign-off read -0.566 ns on the same
# layout; extracted so, top-route-16d's ECO read the same -0.352 ns as sign-off.
set ::eco_dir [file dirname [file normalize [info script]]]
set ::eco_extraction [file join $::eco_dir .. common extraction.tcl]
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
    write_corner_spef $raw $::env(RESULTS_DIR)/${stem}_$corner.spef $corner
  }
  eco_read_parasitics $stem
}

# Read an extraction. The nets that a repair makes or changes have no parasitics until the next pass extracts them,
# so each pass's repair judges its own changes on pin loads alone (in top-route-18 it read +0.007 to +0.023 ns on
# them, and the extraction after its routing -0.24 to -0.31 ns). Placement estimates under the extraction, which
# would give those nets wires, made setup repair string chains of buffers: top-route-18b's first pass put 109
# buffers in chains of three or more on the clk_cfg paths into the output merge, and read -1.53 ns after its
# routing, then -4.37 ns after the second pass.
proc eco_read_parasitics {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  set_propagated_clock [all_clocks]
}

# Write the layout as it stands, extract it in a session of its own, read the extraction and report on it
proc eco_checkpoint {stem title} {
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
  eco_extract $::env(RESULTS_DIR)/$stem.odb $stem
  eco_report "$title, functional mode with the shift-mode port budgets"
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

# Put a new cell of the given master in front of one input pin (a database pin), at a location in microns, and
# return it. The cell and its net are made in the database, as the clock split does: insert_buffer legalizes its
# buffer with a detailed placer that this session has not set up, and stopped there on a floating-point exception
# in a probe on top-route-17's routed layout.
proc eco_buffer_pin {iterm master name x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$net getSigType]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Split clock buffers whose fanout is over the limit: the loads go, by position, to new buffers of the same
# master beside the driver, each with at most ECO_CLOCK_FANOUT loads. Antenna diodes are no loads here.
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
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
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
  eco_skew_window
  set pins [eco_top_px_pins]
  set mean [eco_mean_arrival $pins]
  puts [format "eco: %d top clk_px flops, mean clock arrival %.3f ns" [llength $pins] $mean]
  eco_balance_clock_groups $mean
  eco_balance_clocks $mean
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
      while {[$block findInst eco_clock_delay_$added] ne "NULL"} {
        incr added
      }
      set delay [eco_buffer_pin [sta::sta_to_db_pin $pin] [lindex $cells 0] eco_clock_delay_$added \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      incr added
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

# The top's own clk_px flops below one tree cell, as a dictionary of their clock pins by name. Buffers, delay
# cells and clock gates are walked through; SRAMs, diodes and other loads end the walk.
proc eco_tree_sinks {inst} {
  set sinks [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]/[[$load getMTerm] getName]
      if {[dict exists $::eco_skew_sinks $name]} {
        dict set sinks $name [dict get $::eco_skew_sinks $name]
      } elseif {[eco_is_tree_cell [$load getInst]]} {
        set sinks [dict merge $sinks [eco_tree_sinks [$load getInst]]]
      }
    }
  }
  return $sinks
}

proc eco_is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[123]|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

# The earliest and latest late arrival over a dictionary of clock pins
proc eco_arrival_range {sinks} {
  set early 1e9
  set late -1e9
  foreach pin [dict values $sinks] {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Bring the top's clk_px flops into a window of ECO_SKEW_WINDOW below the latest of them by delay cells in front of
# the tree's cells, from the root down: a cell whose flops all lie before the window's end takes the smallest
# delay cell that lifts its earliest flop into the window, or else the largest that keeps its latest inside, and
# the cells below it are judged again. The tree's hook balances the tree on placement estimates, and routing
# spreads it: in top-route-18 a long branch to the bank 3 capture flops came 0.67 ns after the top's earliest
# flops, and the flat clk_px skew was 0.792 ns against 0.7 with the rest of the tree, the SRAMs and the lanes
# within 0.5 ns. A flop that no tree cell serves takes its delay cell at its own pin.
proc eco_skew_window {} {
  set ::eco_skew_sinks [dict create]
  foreach pin [eco_top_px_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::eco_skew_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
  }
  lassign [eco_arrival_range $::eco_skew_sinks] early late
  set low [expr {$late - $::env(ECO_SKEW_WINDOW)}]
  puts [format "eco: top clk_px flops clocked from %.3f to %.3f ns; window from %.3f ns" $early $late $low]
  set ::eco_skew_cells 0
  eco_raise_tree [[ord::get_db_block] findInst clk_px_top_root] $low $late
  lassign [eco_arrival_range $::eco_skew_sinks] early late
  puts [format "eco: %d delay cells in the top's clk_px tree; its flops now from %.3f to %.3f ns" $::eco_skew_cells \
    $early $late]
}

proc eco_raise_tree {inst low high} {
  set sinks [eco_tree_sinks $inst]
  if {![dict size $sinks]} {
    return
  }
  lassign [eco_arrival_range $sinks] early late
  if {$early >= $low} {
    return
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && $late < $high} {
    eco_raise_pin $input $sinks $low $high
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]/[[$load getMTerm] getName]
      if {[dict exists $::eco_skew_sinks $name]} {
        set pin [dict get $::eco_skew_sinks $name]
        if {[get_property $pin arrival_max_rise] < $low} {
          eco_raise_pin $load [dict create $name $pin] $low $high
        }
      } elseif {[eco_is_tree_cell [$load getInst]]} {
        eco_raise_tree [$load getInst] $low $high
      }
    }
  }
}

# Put a delay cell in front of one input pin, stepped up the ladder from the least delay, and keep the first that
# lifts the earliest of the sinks behind it to low, or the last that keeps their latest below high
proc eco_raise_pin {iterm sinks low high} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  while {[[ord::get_db_block] findInst eco_skew_delay_$::eco_skew_count] ne "NULL"} {
    incr ::eco_skew_count
  }
  set cell [eco_buffer_pin $iterm [lindex $::eco_delay_ladder 0] eco_skew_delay_$::eco_skew_count \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  incr ::eco_skew_count
  set kept ""
  foreach master $::eco_delay_ladder {
    $cell swapMaster [[ord::get_db] findMaster $master]
    lassign [eco_arrival_range $sinks] early late
    if {$late > $high} {
      break
    }
    set kept $master
    if {$early >= $low} {
      break
    }
  }
  if {$kept eq ""} {
    eco_unbuffer_pin $cell
    return
  }
  $cell swapMaster [[ord::get_db] findMaster $kept]
  incr ::eco_skew_cells
}
set ::eco_skew_count 0

# The lanes' mean flop insertion at the slow corner, from the lane's own clock report, as a late edge: the
# report gives the mean midway between the derated edges, and the ECO reads late arrivals (the tree's hook reads
# the same report and scales it so)
proc eco_lane_insertion {} {
  set stream [open $::env(LANE_CLOCK_REPORT)]
  set report [read $stream]
  close $stream
  if {![regexp {clock report: slow corner[^\n]*\nclock report: flop +\d+ sinks, insertion min [0-9.]+ mean ([0-9.]+)} \
        $report -> mean]} {
    error "eco: no slow-corner flop insertion in $::env(LANE_CLOCK_REPORT)"
  }
  return [expr {$mean * 1.05}]
}

# Bring the clock of each raster SRAM, and of each lane's flops, to the top's clk_px mean, in both directions.
# The tree's hook delays each SRAM to the lanes' mean on estimates; extracted, the delay cells and their slow
# edge put the SRAMs up to 0.6 ns late in top-route-16, where a capture flop beside its SRAM then missed setup on
# the read by 0.176 ns, and the trim that only made delay cells smaller left both bank 4 SRAMs 0.38 ns early in
# top-route-17d, once its last routing had changed their wires. There, too, the lanes' flops came 0.12 to
# 0.15 ns before the top's mean (their pins plus the lane's own tree), and the flat clk_px skew was 0.799 ns
# against 0.7, from bank 4's SRAMs at the early end to the top's latest capture flops. A lane is judged by its
# pin's arrival plus the lane's mean insertion, and its delay sits at its clock pin, after the lane's clock gate,
# so that the gate's own checks stay as they were.
proc eco_balance_clocks {mean} {
  set lane_insertion [eco_lane_insertion]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin 0.0 $::env(ECO_EARLY_SRAM_CLOCK)
    }
  }
  foreach lane [get_cells -filter "ref_name == gpc_lane" *] {
    lappend pins [get_pins [get_full_name $lane]/clk_px] $lane_insertion $::env(ECO_EARLY_LANE_CLOCK)
  }
  set ::eco_trim_steps 0
  foreach {pin offset early} $pins {
    set start [expr {[get_property $pin arrival_max_rise] + $offset}]
    eco_trim_clock $pin [list $pin] $offset $mean $early $::env(ECO_LATE_CLOCK)
    puts [format "eco: %s clocked at %.3f ns, now %.3f ns, against the mean of %.3f ns" [get_full_name $pin] $start \
      [expr {[get_property $pin arrival_max_rise] + $offset}] $mean]
  }
  puts "eco: $::eco_trim_steps delay cell steps in front of SRAM and lane clock pins"
}

# Bring the flops of clk_cfg, clk_imu and clk_msk to the top's clk_px mean by the delay cells between each test
# clock mux and the driver after it, which shift mode passes too. The tree's hook sets them on placement
# estimates and overshoots by up to half a cell: in top-route-18 it left clk_cfg 0.25 ns late there, the routed
# clk_cfg flops came 0.26 ns after the top's clk_px flops, and the paths from them into the output merge and the
# fetch hub missed setup by 0.272 ns at sign-off. clk_cfg is brought ECO_CFG_CLOCK_LEAD before the mean: its paths
# into clk_px share no clock path with their captures, so they carry the full OCV of both trees, and in
# top-route-18c, with clk_cfg 0.03 ns after the mean, the paths from _75392_ into the output merge's transit_word
# still failed by 0.272 ns while the worst path into a clk_cfg flop had 1.07 ns to spare. The muxes are held on
# the functional clocks here.
proc eco_balance_clock_groups {mean} {
  set ::eco_trim_steps 0
  foreach clock {clk_cfg clk_imu clk_msk} {
    set target [expr {$clock eq "clk_cfg" ? $mean - $::env(ECO_CFG_CLOCK_LEAD) : $mean}]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
      if {[lsearch -exact [lmap domain [get_property $pin clocks] {get_name $domain}] $clock] >= 0} {
        lappend sinks $pin
      }
    }
    set driver [get_cells -quiet ${clock}_mux_driver*]
    if {[llength $driver] != 1 || ![llength $sinks]} {
      error "eco: [llength $driver] drivers after the $clock mux and [llength $sinks] $clock flops"
    }
    set front [get_pins [get_full_name $driver]/A]
    set start [eco_mean_arrival $sinks]
    eco_trim_clock $front $sinks 0.0 $target $::env(ECO_LATE_CLOCK) $::env(ECO_LATE_CLOCK)
    puts [format "eco: %d %s flops clocked at %.3f ns on average, now %.3f ns, against %.3f ns" \
      [llength $sinks] $clock $start [eco_mean_arrival $sinks] $target]
  }
  puts "eco: $::eco_trim_steps delay cell steps after the test clock muxes"
}

# The delay cells, from the least delay to the most. A delay cell is one that the tree's hook or the ECO put in
# front of a clock pin.
set ::eco_delay_ladder {sg13g2_buf_8 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::eco_clock_delay_count 0
proc eco_is_delay_cell {cell} {
  set name [$cell getName]
  return [expr {([string match clock_delay_* $name] || [string match eco_clock_delay_* $name] ||
    [string match eco_pin_delay_* $name]) && [lsearch -exact $::eco_delay_ladder [[$cell getMaster] getName]] >= 0}]
}

# The delay cell that drives a pin's net, or the empty string
proc eco_delay_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![eco_is_delay_cell $cell]} {
    return ""
  }
  return $cell
}

# Take a delay cell that eco_buffer_pin put in front of a pin out again
proc eco_unbuffer_pin {cell} {
  set branch [[$cell findITerm X] getNet]
  set net [[$cell findITerm A] getNet]
  foreach iterm [$branch getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $branch
}

# Step the delay cells in front of one clock pin, one master at a time, until the mean arrival of the sinks behind
# it (plus an offset, the lane's own tree) lies between early and late of the mean. A late pin walks its delay
# cells from the pin up, each down the ladder; an early pin takes the cell nearest it up the ladder, and a new
# delay cell at the pin once that cell is the largest or where there is none. A step that gains nothing, such as a
# stronger last buffer that loads the cell ahead of it more, is undone and a late pin's walk goes on at the cell
# ahead; a step that takes the pin past the other side of the window is undone and ends the trim.
proc eco_trim_clock {pin sinks offset mean early late} {
  set ladder $::eco_delay_ladder
  set front $pin
  for {set steps 0} {$steps < 16} {incr steps} {
    set before [expr {[eco_mean_arrival $sinks] + $offset}]
    if {$before >= $mean - $early && $before <= $mean + $late} {
      return
    }
    set cell [eco_delay_driver $front]
    if {$before > $mean} {
      if {$cell eq ""} {
        return
      }
      set index [lsearch -exact $ladder [[$cell getMaster] getName]]
      if {$index == 0} {
        set front [get_pins [$cell getName]/A]
        continue
      }
      set step [lindex $ladder [expr {$index - 1}]]
    } elseif {$cell ne "" && [[$cell getMaster] getName] ne [lindex $ladder end]} {
      set step [lindex $ladder [expr {[lsearch -exact $ladder [[$cell getMaster] getName]] + 1}]]
    } else {
      # A new delay cell at the pin, as small as the ladder goes, beside the cell that drives the pin's net
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      while {[[ord::get_db_block] findInst eco_pin_delay_$::eco_clock_delay_count] ne "NULL"} {
        incr ::eco_clock_delay_count
      }
      set cell [eco_buffer_pin [sta::sta_to_db_pin $pin] [lindex $ladder 0] eco_pin_delay_$::eco_clock_delay_count \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      incr ::eco_clock_delay_count
      set after [expr {[eco_mean_arrival $sinks] + $offset}]
      if {$after > $mean + $late} {
        eco_unbuffer_pin $cell
        return
      }
      incr ::eco_trim_steps
      set front $pin
      continue
    }
    set master [[$cell getMaster] getName]
    $cell swapMaster [[ord::get_db] findMaster $step]
    incr ::eco_trim_steps
    set after [expr {[eco_mean_arrival $sinks] + $offset}]
    if {$before > $mean && $after >= $before} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr ::eco_trim_steps -1
      set front [get_pins [$cell getName]/A]
    } elseif {($before > $mean && $after < $mean - $early) || ($before < $mean && $after > $mean + $late) ||
              ($before < $mean && $after <= $before)} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr ::eco_trim_steps -1
      return
    }
  }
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

  # Clock nets and clock arrivals in every pass, since each pass's routing and antenna round move them
  eco_split_clock_nets
  eco_delay_early_clocks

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
  eco_route_changed $changed $locked $route_args
  return [llength $changed]
}

# Legalize the new and resized cells with the rest locked, take the wires of every net on them off, and route
# those nets again; global routing's incremental session is open
proc eco_route_changed {changed locked route_args} {
  detailed_placement
  check_placement -verbose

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
}

# The gate pins on clock nets that break the antenna rule, from a check_antennas report: one "inst/pin" a pin
proc eco_clock_antenna_pins {report} {
  set block [ord::get_db_block]
  set pins [dict create]
  set net ""
  set pin ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      if {$net eq "NULL" || $net eq ""} {
        close $stream
        error "eco: no net for antenna pin $pin in $report"
      }
      if {[$net getSigType] eq "CLOCK"} {
        dict set pins $pin 1
      }
    }
  }
  close $stream
  return [dict keys $pins]
}

# Buffer each clock gate that breaks the antenna rule, beside the gate. A diode slows the clock edge: in
# top-route-17 the two antenna rounds put 16 diodes on the net that clocks both bank 3 SRAMs, a 660 um wire
# from one buffer to the delay cells of the two SRAMs, and their clock came 0.36 ns later. The buffer's input
# gate, 6.6 times a delay cell's, takes the long wire; the buffer drives a short one. Its delay is the SRAM clock
# trim's to take back in the next pass. The wires of the nets on the new buffers are taken off here, so that
# the round's diode repair, which judges only routed nets, leaves them to the detailed routing that follows.
proc eco_buffer_clock_antennas {pins} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  if {![llength $pins]} {
    return 0
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] 1
  }
  global_route -start_incremental
  set count 0
  foreach pin $pins {
    set gate [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set long [get_full_name [get_nets -of_objects [get_pins $pin]]]
    lassign [$gate getLocation] x y
    set name eco_clock_antenna_[incr ::eco_clock_antenna_count]
    set buffer [eco_buffer_pin [sta::sta_to_db_pin [get_pins $pin]] $::env(ECO_CLOCK_ANTENNA_BUFFER) $name \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    puts "eco: $pin breaks the antenna rule on clock net $long; [$buffer getName] drives it"
    incr count
  }
  # Legalize the new buffers with every other cell locked, and route their nets again
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_connect
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $count clock gates over the antenna rule buffered"
  return $count
}

# Antennas: detailed routing strays from the global routes on which they were repaired, and top-route-12 came
# out of the ECO with 310 nets over the rule, the worst at a ratio of 1,484 against 200 (a lane pin whose long
# Metal4 wire reached its diode only through Metal5). The repair on the routed layout puts a diode beside each
# gate over the rule and legalizes it at the legalizer's default reach, which found no site for a diode at an
# SRAM pin inside a column, where the bands' rows are closed (DPL-0036). Those blockages only steer placement,
# and nothing is placed after the ECO but fill, so they are taken off for good: put back, they failed the fill
# stage's row check on 239 diodes that sat in closed rows (top-route-15). Detailed routing then connects the
# diodes. On top-route-12's ECO result one round took 310 nets to 22, and the routing violations from 24 to 18,
# in 11 minutes. Clock gates over the rule get a buffer instead of diodes (eco_buffer_clock_antennas) where
# ECO_CLOCK_ANTENNA_BUFFER is set.
proc eco_repair_antennas {round report route_args} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  if {[info exists ::env(ECO_CLOCK_ANTENNA_BUFFER)] && $::env(ECO_CLOCK_ANTENNA_BUFFER) ne ""} {
    eco_buffer_clock_antennas [eco_clock_antenna_pins $report]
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
  # Diodes beside the macro inputs and the lane-driven gates that the ECO's buffers added (block_diodes.tcl)
  if {[top_pin_diodes] > 0} {
    detailed_placement
  }
  repair_antennas -iterations 1
  check_placement -verbose
  # Name the round's diodes, the cells not locked, that still landed on a clock net
  set clock_diodes 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        puts "eco: diode [$inst getName] on clock net [$net getName]"
        incr clock_diodes
      }
    }
  }
  puts "eco: antenna round $round put $clock_diodes diodes on clock nets"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route {*}$route_args
  return [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas_after_$round.log]
}
set ::eco_clock_antenna_count 0
# Every detailed routing of the ECO runs to its end, as the route stage's does: on top-route-18-dr's routing each
# of the ECO's twelve routings ended at 0 violations in 2 to 9 iterations (top-route-21p)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
source [file join [file dirname [info script]] eco_electrical.tcl]

# Every net with more than one pin must have wires again
proc eco_check_wires {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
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
}

# The passes, skipped where eco_resume.tcl takes up a layout whose passes ran before the electrical step existed;
# that session gets the shift-mode port budgets that the first pass sets
if {[info exists ::eco_resume]} {
  eco_read_parasitics $::eco_resume
  eco_shift_port_budgets
} else {
  # eco_resume.tcl with ECO_RESUME_FROM_PASS takes up the passes at a pass after the first, from the checkpoint
  # that the pass before it wrote, in a new session: the shift-mode port budgets are set again on that layout
  set first 1
  if {[info exists ::eco_resume_pass]} {
    set first $::eco_resume_pass
    eco_read_parasitics 5_3_eco_pass[expr {$first - 1}]
    eco_mux_mode func
    eco_shift_port_budgets
    eco_report "after pass [expr {$first - 1}], taken up in a new session, functional mode with the shift-mode\
      port budgets"
  } else {
    eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_3_eco_before
    eco_report "before the ECO, functional mode"
    eco_mux_mode shift
    eco_report "before the ECO, shift mode"
    eco_mux_mode func
  }

  # Passes: each repairs on the extraction of the layout that the one before left, routes its changes again, and
  # repairs the antennas that its routing leaves. A pass sees no parasitics on the nets that it makes, so its own
  # buffers are judged only by the next, and an antenna round's rerouting and diodes only by the pass after it:
  # top-route-17 ran four repair passes and then its second antenna round, whose rerouting left 11 slew pins, one
  # capacitance pin and -0.569 ns of setup that no pass saw. The passes go on until one changes nothing and
  # leaves no antenna, or ECO_REPAIR_PASSES have run. An antenna round's diodes restart detailed routing (13,989
  # violations in its first iteration in top-route-16d), and every routing runs to its end.
  for {set pass $first} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
    if {$pass > $first} {
      eco_checkpoint 5_3_eco_pass[expr {$pass - 1}] "after pass [expr {$pass - 1}]"
    }
    puts "eco: repair pass $pass"
    set changed [eco_repair_pass $pass $route_args]
    set report $::env(REPORTS_DIR)/5_3_eco_antennas_$pass.log
    set antennas [check_antennas -report_file $report]
    if {$antennas > 0} {
      puts "eco: antenna repair round $pass on $antennas nets"
      eco_repair_antennas $pass $report $route_args
    } elseif {$changed == 0} {
      puts "eco: pass $pass changed nothing and left no antenna"
      break
    }
  }

  eco_check_wires

  eco_checkpoint 5_3_eco_passes "after the passes"

  # The electrical step, the shorts and the fill run in a session of their own on the passes' layout, which
  # eco_resume.tcl loads anew, and this session ends with it. Detailed routing in the session that ran the passes
  # stayed at its violations: top-route-17b's passes ended at 204, the same from iteration 0 to 8 of their last
  # routing, where the electrical step's routing on the same layout loaded anew went from 327 to 1 (top-route-17b
  # and -17c).
  set fill $::env(RESULTS_DIR)/5_3_fillcell.odb
  file delete -force $fill
  unset -nocomplain ::env(ECO_RESUME_FROM_PASS)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::eco_dir eco_resume.tcl] >@ stdout 2>@ stderr
  if {![file exists $fill]} {
    error "eco: the electrical session wrote no $fill"
  }
  puts "eco: the electrical session wrote $fill; the passes' session ends here"
  exit 0
}

# The electrical step on the passes' extraction, then the ECO's result
# A session that takes up a layout after its electrical step and its first routing of the shorts
# (eco_resume.tcl with ECO_RESUME_FROM_SHORTS) runs only the shorts' routing with keep-outs
set changed 0
if {![info exists ::eco_resume_keep_out]} {
  incr changed [eco_electrical_step $route_args]
}
incr changed [eco_reroute_shorts $route_args]
if {$changed > 0} {
  eco_check_wires
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
eco_extract $::env(RESULTS_DIR)/5_3_eco.odb 5_3_eco_after
eco_report "after the ECO, functional mode with the shift-mode port budgets"
eco_mux_mode shift
eco_report "after the ECO, shift mode"
eco_mux_mode func
