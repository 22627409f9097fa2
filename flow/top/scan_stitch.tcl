# Scan chain stitching of the top's own flops, by clock branch and location
#
# The top's chains run from scan_in[16 + k] to scan_out[16 + k]; the lower scan ports belong to the lanes'
# chains and are wired in the RTL. Each chain takes one clock branch after another, starting and ending on
# clk_px or clk_cfg flops, and where it passes from one branch to the next a lockup latch (sg13g2_dllrq_1, open
# while the launching branch's clock is low) holds the bit for half a cycle, so that the two branches may be
# skewed in shift.

source [file join [file dirname [info script]] .. common scan_chains.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set first_port 16
set chains 8
for {set k 0} {$k < $chains} {incr k} {
  foreach name [list "scan_in\[[expr {$first_port + $k}]\]" "scan_out\[[expr {$first_port + $k}]\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "scan stitch: no port $name"
    }
  }
}

# Collect the top's scan flops by branch
set branch_flops [dict create]
set branch_net [dict create]
set flop_count 0
foreach inst [scan_flops $block] {
  lassign [clock_branch $inst] branch net
  dict lappend branch_flops $branch $inst
  dict set branch_net $branch $net
  incr flop_count
}
dict for {branch flops} $branch_flops {
  puts "scan stitch: [llength $flops] scan flops on the $branch branch"
}
if {![dict exists $branch_flops clk_px]} {
  error "scan stitch: no scan flop on the clk_px branch"
}

# Keep each synchronizer's first stage directly ahead of its second, so that no chain ends on a first stage
# and its output feeds nothing but the second stage
set flop_set [dict create]
dict for {branch flops} $branch_flops {
  foreach inst $flops {
    dict set flop_set $inst $branch
  }
}
set following [synchronizer_pairs [dict keys $flop_set] *stage1*]
dict for {first second} $following {
  if {[dict get $flop_set $second] ne [dict get $flop_set $first]} {
    error "scan stitch: [$second getName] follows [$first getName] on another clock branch"
  }
}
puts "scan stitch: [dict size $following] synchronizer pairs kept together"

# Order one branch's flops in rows, east along one and west along the next, as pairs where a synchronizer
# is. A row stays lower than half the shortest macro, so that no link joins two SRAM bands of one column,
# which only a wire across an SRAM could.
proc branch_order {flops following} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set macro_height 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_height [expr {min($macro_height, [[$inst getMaster] getHeight] / double($micron))}]
    }
  }
  set seconds [dict values $following]
  set units {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach inst $flops {
    if {[lsearch -exact $seconds $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($micron)}]
    set y [expr {$y / double($micron)}]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
    set members [list $inst]
    if {[dict exists $following $inst]} {
      lappend members [dict get $following $inst]
    }
    lappend units [list $x $y $members]
  }
  set spacing [expr {sqrt(max(1.0, $x_high - $x_low) * max(1.0, $y_high - $y_low) / max(1, [llength $units]))}]
  set height [expr {min(max(2.0, 4.0 * $spacing), $macro_height / 2.0)}]
  set keyed {}
  foreach unit $units {
    set row [expr {int(([lindex $unit 1] - $y_low) / $height)}]
    lappend keyed [list $row [lindex $unit 0] [lindex $unit 2]]
  }
  return [serpentine_order $keyed]
}

# The clock that a branch's flops run on in functional mode: the port at its root, or the port on the
# functional input of its test clock mux
proc functional_clock {branch} {
  set block [ord::get_db_block]
  if {[$block findBTerm $branch] ne "NULL"} {
    return $branch
  }
  set mux [$block findInst $branch]
  if {$mux eq "NULL"} {
    error "scan stitch: no port or clock mux $branch"
  }
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] ne "clk_px"} {
        return [$bterm getName]
      }
    }
  }
  error "scan stitch: the clock mux $branch has no functional clock port"
}

# Line up the branches and cut the line into chains of about equal length, never between the two stages of a
# synchronizer. The scan ports are timed against clk_px, and clk_cfg is synchronous to it, so every chain starts
# and ends on a flop of those two: the line starts with one clk_px flop, then takes the small branches, the
# smallest first, then the rest of clk_px, and it is cut only between two flops on clk_px or clk_cfg. In
# top-route-11 a chain that started on a clk_imu flop put scan_in[16] into that asynchronous domain in
# functional mode, where the 8 ns crossing bound also counted the port's clk_px-based input delay
# (setup -1.170 ns at sign-off).
set port_timed [dict create]
set sized {}
dict for {branch flops} $branch_flops {
  dict set port_timed $branch [expr {[functional_clock $branch] in {clk_px clk_cfg}}]
  if {$branch ne "clk_px"} {
    lappend sized [list $branch [llength $flops]]
  }
}
set px_order [branch_order [dict get $branch_flops clk_px] $following]
set line [list [list clk_px [lindex $px_order 0]]]
foreach branch [lmap entry [lsort -integer -index 1 $sized] {lindex $entry 0}] {
  foreach members [branch_order [dict get $branch_flops $branch] $following] {
    lappend line [list $branch $members]
  }
}
foreach members [lrange $px_order 1 end] {
  lappend line [list clk_px $members]
}
set target [expr {double($flop_count) / $chains}]
set cut {}
set chain {}
set count 0
set units [llength $line]
for {set index 0} {$index < $units} {incr index} {
  set unit [lindex $line $index]
  lappend chain $unit
  incr count [llength [lindex $unit 1]]
  if {$index + 1 < $units && $count >= $target * ([llength $cut] + 1) && [llength $cut] < $chains - 1
      && [dict get $port_timed [lindex $unit 0]] && [dict get $port_timed [lindex $line $index+1 0]]} {
    lappend cut $chain
    set chain {}
  }
}
lappend cut $chain
if {[llength $cut] != $chains} {
  error "scan stitch: the line was cut into [llength $cut] chains, not $chains"
}
foreach chain $cut {
  foreach end [list [lindex $chain 0 0] [lindex $chain end 0]] {
    if {![dict get $port_timed $end]} {
      error "scan stitch: a chain starts or ends on the $end branch, which the scan ports are not timed against"
    }
  }
}

# Take the port buffer's master, the lockup latch and its tie cell
set port_buffer [port_buffer_master $block]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
if {$latch_master eq "NULL" || $tie_master eq "NULL"} {
  error "scan stitch: sg13g2_dllrq_1 or sg13g2_tiehi not in the library"
}

# A lockup latch from one branch's last flop to the next branch's first
proc add_lockup {block latch_master tie_master name data clock} {
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      place_near $latch $x $y
      place_near $tie $x $y
    }
  }
  return $output
}

# Stitch each chain from its scan_in buffer to its scan_out buffer, dropping the tie cell that held the output
set latches 0
for {set k 0} {$k < $chains} {incr k} {
  set port [expr {$first_port + $k}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set input [$scan_in getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $input
  }
  set previous [odb::dbNet_create $block "scan_chain${port}_in"]
  add_port_buffer $block $port_buffer "scan_in${port}_buffer" $scan_in $input $previous
  set previous_branch clk_px
  set flops 0
  set branch_list {}
  foreach unit [lindex $cut $k] {
    lassign $unit branch members
    if {$branch ne $previous_branch && $flops > 0} {
      set previous [add_lockup $block $latch_master $tie_master "scan_lockup_${port}_$latches" $previous \
        [dict get $branch_net $previous_branch]]
      incr latches
    }
    if {$flops == 0 || $branch ne $previous_branch} {
      lappend branch_list $branch
    }
    set previous_branch $branch
    set previous [stitch_flops $members $previous]
    incr flops [llength $members]
  }

  # Free the output from its tie cell
  set output [$scan_out getNet]
  if {$output ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$output getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan stitch: [$scan_out getName] is driven by [$tie getName], not a tie cell"
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set output [odb::dbNet_create $block "scan_out_$port"]
  $scan_out connect $output
  add_port_buffer $block $port_buffer "scan_out${port}_buffer" $scan_out $previous $output
  puts "scan stitch: chain $port has $flops flops over [join $branch_list {, }]"
}
puts "scan stitch: [expr {$flop_count}] flops in $chains chains, $latches lockup latches"

global_connect
