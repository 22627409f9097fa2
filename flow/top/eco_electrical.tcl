# The ECO's electrical step: drivers sized on the extraction of the routed layout
#
# Sourced by eco.tcl once its passes are done and the result is extracted, with eco.tcl's procedures loaded. The
# passes' repair_design judges the buffers that it inserts on nets that have no parasitics yet, so a long net
# can end on an undersized buffer in every pass: in top-route-17b a buf_1 drove 0.38 pF over 1.1 mm after six
# passes (2.43 ns of slew at its loads), and two buf_4 drove 0.43 pF each into bank 0's A_ADDR[3] and A_ADDR[5]
# (1.22 ns against the SRAM's 0.595). Here each driver of a net over a slew or capacitance limit is sized on
# the net's extracted wires, which stay bound to the same pins through a swap: a buffer steps up the buffer
# ladder until no pin of its net is over a limit, and a driver that cannot be sized, such as an SRAM output,
# gets a buffer beside its pin that takes its loads. The changed cells are legalized with the rest locked, their
# nets routed again, antennas repaired, and the result extracted and reported.

set ::eco_buffer_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::eco_electrical_count 0

# The pins over their slew or capacitance limit at any corner, as a dict of pin name to kind, read from
# report_check_types. A line in a section that does not parse stops the step.
proc eco_electrical_violators {} {
  set file $::env(RESULTS_DIR)/5_3_eco_violators.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set pins [dict create]
  set kind ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind capacitance
    } elseif {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
      continue
    } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      if {$kind eq ""} {
        close $stream
        error "eco: violator line outside a section in $file: $line"
      }
      dict lappend pins $pin $kind
    } else {
      close $stream
      error "eco: unparsed line in $file: $line"
    }
  }
  close $stream
  return $pins
}

# The output pin that drives a pin's net
proc eco_net_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# Whether any pin of a net is over a limit
proc eco_net_violates {net violators} {
  foreach pin [get_pins -of_objects $net] {
    if {[dict exists $violators [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# A buffer beside an output pin that takes all the pin's loads; returns the new cell
proc eco_buffer_driver {driver master name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $driver]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$net getSigType]
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      $load disconnect
      $load connect $branch
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Step a buffer up the ladder while its net has a pin over a limit
proc eco_size_up {cell net} {
  set master [[$cell getMaster] getName]
  set index [lsearch -exact $::eco_buffer_ladder $master]
  while {$index >= 0 && $index < [llength $::eco_buffer_ladder] - 1} {
    if {![eco_net_violates $net [eco_electrical_violators]]} {
      break
    }
    incr index
    $cell swapMaster [[ord::get_db] findMaster [lindex $::eco_buffer_ladder $index]]
  }
  return [[$cell getMaster] getName]
}

# Size the driver of every net with a pin over a limit, and return the new and resized cells. A net still over
# with its buffer at the top of the ladder gets a buffer beside each load pin over its limit, such as an SRAM
# input at the end of a long wire. Clock nets are left to the passes' clock steps, since a resized clock buffer
# moves its sinks' arrival.
proc eco_size_drivers {} {
  set violators [eco_electrical_violators]
  puts "eco: [dict size $violators] pins over a slew or capacitance limit before sizing"
  set drivers [dict create]
  dict for {name kinds} $violators {
    set driver [eco_net_driver [get_pins $name]]
    if {$driver eq ""} {
      error "eco: no driver on the net of $name"
    }
    dict set drivers [get_full_name $driver] $driver
  }
  set changed {}
  dict for {name driver} $drivers {
    set net [get_nets -of_objects $driver]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: $name drives clock net [get_full_name $net], left as it is"
      continue
    }
    set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$cell getMaster] getName]
    if {[lsearch -exact $::eco_buffer_ladder $master] < 0} {
      # The new buffer's net has no parasitics to size it on: it takes the driver buffer's size
      set buffer [eco_buffer_driver $driver $::env(ECO_DRIVER_BUFFER) eco_electrical_[incr ::eco_electrical_count]]
      puts "eco: $name ($master) drives [get_full_name $net]; [$buffer getName] beside it takes its loads"
      lappend changed $buffer
      continue
    }
    set sized [eco_size_up $cell $net]
    puts "eco: $name ($master) drives [get_full_name $net]; now $sized"
    if {$sized ne $master} {
      lappend changed $cell
    }
    set violators [eco_electrical_violators]
    if {![eco_net_violates $net $violators]} {
      continue
    }
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {![dict exists $violators [get_full_name $pin]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      set buffer [eco_buffer_pin $iterm $::env(ECO_DRIVER_BUFFER) eco_electrical_[incr ::eco_electrical_count] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
      puts "eco: [get_full_name $pin] is still over its limit; [$buffer getName] beside it drives it"
      lappend changed $buffer
    }
  }
  return $changed
}

# The step: size, legalize the changed cells with the rest locked, route their nets again and repair the
# antennas that the routing leaves; then extract the result and go again, for ECO_ELECTRICAL_ROUNDS rounds or
# until a round finds nothing over a limit. In top-route-17b one round took 11 pins to 3, and its own rerouting
# and the stronger drivers left 2 SRAM inputs over the fast corner's limit and 1 SRAM output over capacitance.
proc eco_electrical_step {route_args} {
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $::env(ECO_ELECTRICAL_ROUNDS)} {incr round} {
    if {$round > 1} {
      eco_checkpoint 5_3_eco_electrical[expr {$round - 1}] "after electrical round [expr {$round - 1}]"
    }
    global_route -start_incremental
    set changed [eco_size_drivers]
    puts "eco: electrical round $round sized or added [llength $changed] cells on the extraction"
    if {![llength $changed]} {
      global_route -end_incremental
      break
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    eco_route_changed $changed $locked $route_args
    set report $::env(REPORTS_DIR)/5_3_eco_antennas_electrical_$round.log
    set antennas [check_antennas -report_file $report]
    if {$antennas > 0} {
      puts "eco: antenna repair round after electrical round $round on $antennas nets"
      eco_repair_antennas electrical_$round $report $route_args
    }
    incr total [llength $changed]
  }
  return $total
}

# The short markers between signal nets in the last detailed routing's report: one {layer box nets} a marker,
# the box in microns
proc eco_short_markers {report} {
  set block [ord::get_db_block]
  set markers {}
  set short 0
  set nets {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set short [expr {$type eq "Short"}]
      set nets {}
    } elseif {$short && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            close $stream
            error "eco: no net $name in $report"
          }
          if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend nets $net
          }
        }
      }
    } elseif {$short && [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x0 y0 x1 y1 layer]} {
      if {[llength $nets] > 0} {
        lappend markers [list $layer [list $x0 $y0 $x1 $y1] $nets]
      }
    } elseif {$short && [string match *bbox* $line]} {
      close $stream
      error "eco: unparsed marker box in $report: $line"
    }
  }
  close $stream
  return $markers
}

# Route the nets of the given markers again on new global routes, with each marker's spot and keep_out times
# ECO_SHORT_KEEP_OUT around it kept out of its layer while they are routed (none where keep_out is 0)
proc eco_route_markers {markers keep_out route_args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set obstructions {}
  set nets [dict create]
  foreach marker $markers {
    lassign $marker layer box marker_nets
    foreach net $marker_nets {
      dict set nets [$net getName] $net
    }
    if {$keep_out} {
      lassign $box x0 y0 x1 y1
      set margin [expr {$::env(ECO_SHORT_KEEP_OUT) * $keep_out}]
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round(($x0 - $margin) * $micron)}] [expr {round(($y0 - $margin) * $micron)}] \
        [expr {round(($x1 + $margin) * $micron)}] [expr {round(($y1 + $margin) * $micron)}]]
      puts "eco: $layer kept out at ([join $box {, }]) and $margin um around"
    }
  }
  global_route -start_incremental
  dict for {name net} $nets {
    puts "eco: $name routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Shorts that detailed routing leaves between signal nets. Their nets lose their wires and are routed again on
# new global routes; where that comes back to a short, each marker's spot is kept out of its layer while the
# nets are routed once more, and the keep-out is taken off afterwards, which can break no rule. In top-route-17b
# the electrical step's routing ended at one violation, a Metal5 short of band_buffer_118's input net, which runs
# 820 um along the top edge of the middle pair's lower SRAM where Metal5 is the only routing layer; routed again
# on new global routes it came back to the same short (top-route-17c), and a probe with a 1.5 x 1.2 um keep-out
# over the marker routed it clean (4 threads).
proc eco_reroute_shorts {route_args} {
  set report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
  set markers [eco_short_markers $report]
  puts "eco: [llength $markers] shorts between signal nets after the last routing"
  if {![llength $markers]} {
    return 0
  }
  if {![info exists ::eco_resume_keep_out]} {
    eco_route_markers $markers 0 $route_args
    set markers [eco_short_markers $report]
    puts "eco: [llength $markers] shorts between signal nets after their nets were routed again"
  }
  # Keep-outs twice as wide each round, each round followed by an antenna round where its routing broke the rule,
  # until no short is left. In top-route-18 the keep-out round left 6 Metal5 shorts and its antenna round 10,
  # all in 150 um of Metal5 along an SRAM's top edge, where four nets met.
  set keep_out 1
  for {set round 1} {[llength $markers] && $round <= $::env(ECO_SHORT_ROUNDS)} {incr round} {
    eco_route_markers $markers $keep_out $route_args
    set markers [eco_short_markers $report]
    puts "eco: [llength $markers] shorts between signal nets after keep-out round $round"
    set log $::env(REPORTS_DIR)/5_3_eco_antennas_shorts_$round.log
    set antennas [check_antennas -report_file $log]
    if {$antennas > 0} {
      puts "eco: antenna repair round after keep-out round $round on $antennas nets"
      eco_repair_antennas shorts_$round $log $route_args
      set markers [eco_short_markers $report]
      puts "eco: [llength $markers] shorts between signal nets after its antenna round"
    }
    set keep_out [expr {$keep_out * 2}]
  }
  return 1
}
