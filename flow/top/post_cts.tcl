# Clock balancing and timing repair on the built tree

source [file join [file dirname [info script]] .. common clock_tree.tcl]
set_propagated_clock [all_clocks]

# Put each test clock mux beside its functional clock's pin on the west edge, next to clk_px's, with a strong
# buffer after it that drives the way to its tree. The tree builder leaves each mux beside its tree's first
# buffer, 700 to 1,100 um from the pins, wherever placement or the trunk script had put it, so in shift mode
# clk_px reached the muxes over a 463 fF net from the pin, 0.43 ns later at slow than it reached the trunk
# (top-route-8), and the pin's slew was 0.69 ns.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set px_port [$block findBTerm clk_px]
set px_right [expr {[[$px_port getBBox] xMax] / double($micron)}]

# The tree builder's long-wire repair may have put buffers between a clock pin and a mux that placement left
# far from it (top-route-13: one on clk_px's way to the muxes, one on clk_msk's). The mux moves beside the
# pins here, so such buffers come out and each of its clock inputs takes the pin's own net again. (remove_buffers
# with no name would strip every buffer, the clock tree's too, so it runs only with names.)
set pin_buffers {}
foreach inst [$block getInsts] {
  if {![string match *clock_mux* [$inst getName]] || [$inst findITerm A1] eq "NULL"} {
    continue
  }
  foreach input [list [$inst findITerm A0] [$inst findITerm A1]] {
    set net [$input getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "clock balance: [$inst getName] takes [$net getName] ([llength [$net getITerms]] pins,\
          driver [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}]), which no buffer chain from a pin\
          drives"
      }
      if {[$driver getName] ni $pin_buffers} {
        lappend pin_buffers [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
if {[llength $pin_buffers]} {
  puts "clock balance: buffers between clock pins and test clock muxes taken out: $pin_buffers"
  remove_buffers {*}$pin_buffers
  foreach name $pin_buffers {
    if {[$block findInst $name] ne "NULL"} {
      error "clock balance: $name was not taken out"
    }
  }
}
set muxes 0
foreach iterm [[$px_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match *clock_mux* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "clock balance: [$inst getName] takes no clock pin on A0"
  }
  set functional [lindex [$net getBTerms] 0]
  set pin_box [$functional getBBox]
  set mux_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  set mux_x [free_x [expr {$px_right + 25.0}] [free_spans $mux_y] 5.0]
  $inst setLocation [expr {round($mux_x * $micron)}] [expr {round($mux_y * $micron)}]
  $inst setPlacementStatus PLACED
  set output [get_pins [$inst getName]/X]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads -location [list [expr {$mux_x + 8.0}] $mux_y] \
    -buffer_name [$functional getName]_mux_driver -net_name [$functional getName]_mux_drive
  puts "clock balance: [$inst getName] moved beside [$functional getName] at x $mux_x, y $mux_y, with a driver after it"
  incr muxes
}
if {$muxes != 3} {
  error "clock balance: found $muxes test clock muxes on clk_px, not 3"
}
detailed_placement

split_clock_fanout 8
detailed_placement

# A flop that the tree builder hung on a branch net, among the clock buffers, is clocked at the end of that net's
# wire: in top-route-12 u_mask_fifo.read_pointer[2] sat 670 um from the driver of such a net, beside one of its
# leaf buffers, with 166 ps of slew at typical against the 150 ps limit. Each such flop moves to the nearest leaf
# net of its own tree that has room under the fanout limit, so that it is clocked like the tree's other flops. A
# leaf buffer of its own beside it, of the branch's buffer size, is the fallback where no such leaf lies within
# BRANCH_FLOP_REACH: in top-route-16c that leaf buffer, fed over the branch net's long wire, clocked
# u_cfg_registers.read_address[10] 0.425 ns after its branch, the latest of 20,006 sinks, 0.109 ns after the
# next, and the flat skew was 0.728 ns against 0.7. A branch net here is one with more clock buffers than flops
# among its loads; a leaf net one whose driver is a buffer and whose loads are all flops.
proc flops_to_leaves {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set moved 0
  set branch_flops {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]] && [$inst findITerm X] ne "NULL"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] > 1} {
          lappend buffers $inst
        }
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [$inst getName]
      }
    }
    if {[llength $buffers] > [llength $flops]} {
      foreach flop $flops {
        lappend branch_flops $flop [[[lindex $buffers 0] getMaster] getName]
      }
    }
  }
  # Each leaf net with room, and the root of its tree, found by walking up its buffers
  set limit $::env(CTS_CLUSTER_SIZE)
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr flops
        } else {
          incr others
        }
      }
    }
    if {$driver eq "" || $others || $flops == 0 || $flops >= $limit || \
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    lappend leaves [list $net [clock_tree_root $net] $x $y]
  }
  set reach [expr {$::env(BRANCH_FLOP_REACH) * $micron}]
  set hung 0
  foreach {name master} $branch_flops {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set clock_pin [$inst findITerm CLK]
    set root [clock_tree_root [$clock_pin getNet]]
    set best ""
    set best_distance $reach
    foreach leaf $leaves {
      lassign $leaf net leaf_root leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_root eq $root && $distance < $best_distance && [llength [$net getITerms]] <= $limit} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $clock_pin disconnect
      $clock_pin connect $best
      puts [format "clock balance: %s on a branch net moves to the leaf net %s, %.1f um away" $name [$best getName] \
        [expr {$best_distance / double($micron)}]]
      incr hung
      continue
    }
    set index $moved
    insert_buffer -buffer_cell $master -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron) + 4.0}]] \
      -buffer_name clkbuf_branch_flop_$index -net_name clknet_branch_flop_$index
    # insert_buffer appends a number to the names it is given, so the new leaf is found from the flop
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match clkbuf_branch_flop_* [$leaf getName]]} {
      error "clock balance: [$inst getName] got no leaf buffer"
    }
    $leaf_net setSigType CLOCK
    puts "clock balance: [$inst getName] on a branch net gets the leaf buffer [$leaf getName] ($master)"
    incr moved
  }
  puts "clock balance: $hung flops on branch nets moved to leaf nets, $moved given leaf buffers"
}

# The net at the top of a clock net's tree: the input of the first cell up the way that is not a buffer
proc clock_tree_root {net} {
  for {set steps 0} {$steps < 64} {incr steps} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock balance: no root above [$net getName] within 64 buffers"
}
flops_to_leaves
detailed_placement
estimate_parasitics -placement

# Read the lanes' mean flop insertion at the slow corner from the lane's own clock report
set stream [open $::env(LANE_CLOCK_REPORT)]
set lane_insertion ""
set corner ""
while {[gets $stream line] >= 0} {
  regexp {^clock report: (\w+) corner} $line -> corner
  if {$corner eq "slow" && [regexp {^clock report: flop +\d+ sinks, insertion min [0-9.]+ mean ([0-9.]+)} $line -> mean]} {
    set lane_insertion $mean
  }
}
close $stream
if {$lane_insertion eq ""} {
  error "clock balance: no slow-corner flop insertion in $::env(LANE_CLOCK_REPORT)"
}

# Scale the lane's mean to a late edge. The report gives it midway between the derated edges, and this hook
# reads late arrivals, so an unscaled mean put the lanes 0.08 ns later than balanced.
set late_derate 1.05
set lane_insertion [expr {$lane_insertion * $late_derate}]

# Late arrival of a pin from its clock's pin. The flow loads both corners, so only the late edge, which is the
# slow corner's, is read here.
proc clock_origin {port} {
  set origin 1e9
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set origin [expr {min($origin, [get_property $pin arrival_max_rise])}]
  }
  return $origin
}

proc mean_arrival {pins origin} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise] - $origin}]
  }
  return [expr {$total / [llength $pins]}]
}

# Sort the clock sinks of the top by clock
set px_origin [clock_origin clk_px]
set lane_pins {}
set sram_pins {}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "gpc_lane"} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    lappend sram_pins $pin
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock balance: [get_full_name $pin] has clocks [lmap clock $clocks {get_name $clock}]"
  }
  dict lappend sinks [get_name $clocks] $pin
}
foreach lane [get_cells -filter "ref_name == gpc_lane" *] {
  lappend lane_pins [get_pins [get_full_name $lane]/clk_px]
}
if {[llength $lane_pins] != 4 || [llength $sram_pins] != 10} {
  error "clock balance: found [llength $lane_pins] lane clock pins and [llength $sram_pins] raster SRAM clock pins"
}

# The lanes' flops are the reference: their pin arrival plus their own tree
set target [expr {[mean_arrival $lane_pins $px_origin] + $lane_insertion}]
puts [format "clock balance: lane pins at %.3f ns, lane flops at %.3f ns (lane tree %.3f ns)" \
  [mean_arrival $lane_pins $px_origin] $target $lane_insertion]
foreach pin $lane_pins {
  puts [format "clock balance: %s at %.3f ns, slew %.3f ns" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] - $px_origin}] [get_property $pin slew_max_rise]]
}

# Report the trunk stage by stage
foreach pin [get_pins clk_px_trunk_*/X] {
  puts [format "clock balance: %s at %.3f ns, slew %.3f ns" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] - $px_origin}] [get_property $pin slew_max_rise]]
}

# Delay a group's clock in front of one pin until its mean reaches the target. Each new delay cell starts as
# the largest and steps down to a smaller one, by a swap of its master, while it overshoots by more than half.
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set ::delays_added 0
proc delay_to {name front pins origin target} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  while {[mean_arrival $pins $origin] < $target} {
    set before [mean_arrival $pins $origin]
    set box [[sta::sta_to_db_pin $front] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [list $front] -location [list $x $y] \
      -buffer_name clock_delay_$::delays_added -net_name clock_delay_net_$::delays_added
    incr ::delays_added
    set driver [get_pins -of_objects [get_nets -of_objects $front] -filter "direction == output"]
    set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    estimate_parasitics -placement
    foreach smaller [lrange $::delay_cells 1 end] {
      set after [mean_arrival $pins $origin]
      if {$after <= $target + ($after - $before) / 2.0} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster $smaller]
      estimate_parasitics -placement
    }
    if {[mean_arrival $pins $origin] > $target} {
      break
    }
  }
  puts [format "clock balance: %s at %.3f ns for %.3f ns" $name [mean_arrival $pins $origin] $target]
}

# Bring the top's clk_px flops, latches and SRAMs to the lanes' mean in front of their root buffer
set top_pins [concat [dict get $sinks clk_px] $sram_pins]
set top_root [get_pins clk_px_top_root/A]
delay_to "top clk_px sinks" $top_root $top_pins $px_origin $target

# Delay the lanes instead where the top's tree alone is later than their flops
set top_mean [mean_arrival $top_pins $px_origin]
if {$top_mean > $target + 0.05} {
  foreach pin $lane_pins {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    while {[get_pins -quiet [get_full_name $gate]/CLK] eq ""} {
      set feed [get_nets -of_objects [get_pins [get_full_name $gate]/A]]
      set gate [get_cells -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
    }
    delay_to "lane [get_full_name $pin]" [get_pins [get_full_name $gate]/CLK] [list $pin] $px_origin \
      [expr {$top_mean - $lane_insertion}]
  }
  set target $top_mean
}

# Bring clk_cfg to the same mean, and the clk_imu and clk_msk flops too, which clk_px reaches through the
# same muxes in shift mode. The delay sits after each test clock mux, so both modes see it.
foreach clock {clk_cfg clk_imu clk_msk} {
  set pins [dict get $sinks $clock]
  set mux [get_cells *[string range $clock 4 end]_clock_mux*]
  set mux_out [get_pins -of_objects $mux -filter "direction == output"]
  set fronts [get_pins -of_objects [get_nets -of_objects $mux_out] -filter "direction == input"]
  if {[llength $fronts] != 1} {
    error "clock balance: the $clock mux drives [llength $fronts] pins, not one tree root"
  }
  delay_to "$clock sinks" $fronts $pins [clock_origin $clock] $target
}

# Clock each raster SRAM no earlier than the mean
foreach pin $sram_pins {
  delay_to "SRAM [get_full_name $pin]" $pin [list $pin] $px_origin $target
}
puts "clock balance: $::delays_added delay cells added"
detailed_placement
global_connect

# Time the ports from the registers' mean clock arrival
read_constraints_on_tree $::env(TOP_FLOW_SDC)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end

# Repair setup and hold, scan paths included, and legalize the new cells
repair_timing_helper

# The setup repair strings single-load buffers along some paths and then fails on them: in top-route-13 it left
# three chains of five or more rebuffer cells, one of thirteen buf_1 (1.6 ns) on the worst path, from a clk_cfg
# flop into the output merge (-1.24 ns at global routing). Taking chains of three or more out of that routing's
# netlist gave -0.51 ns with nothing else repaired, so they come out here, before global routing.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set rebuffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }
  set members {}
  dict for {name inst} $rebuffers {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[dict exists $rebuffers $driver]} {
      continue
    }
    set chain [list $name]
    set current $inst
    while {1} {
      set next ""
      set loads 0
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          if {[dict exists $rebuffers [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || $loads != 1} {
        break
      }
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend members {*}$chain
    }
  }
  return $members
}
set chain_buffers [rebuffer_chains 3]
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
puts "clock balance: [llength $chain_buffers] buffers in rebuffer chains taken out"
legalize_and_report
