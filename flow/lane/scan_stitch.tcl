# Scan chain stitching by location

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count the chains from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL"} {
  error "scan stitch: expected scan_in and scan_out buses of equal width"
}

# Collect the scan flops and check that each is clocked from clk_px through clock gates only, so that every
# chain lies on the one branch that the tree balances and needs no lockup latch
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "scan stitch: [$inst getName] is clocked through [expr {$driver eq "" ? "nothing" : [[$driver getInst] getName]}], which a chain can't cross without a lockup latch"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk_px"} {
    error "scan stitch: [$inst getName] is clocked from [[lindex [$net getBTerms] 0] getName]"
  }
  lappend flops $inst
}
puts "scan stitch: [llength $flops] scan flops, all on the clk_px branch"

# Keep each synchronizer's first stage directly ahead of its second, so that its output feeds nothing else
set following [dict create]
foreach inst $flops {
  if {![string match *sync*stage1* [$inst getName]]} {
    continue
  }
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "scan stitch: synchronizer stage [$inst getName] drives no second stage"
  }
  dict set following $inst $next
  puts "scan stitch: [$next getName] follows [$inst getName]"
}

# Treat such a pair as one unit, at the first stage's place
set units {}
foreach inst $flops {
  if {[lsearch -exact [dict values $following] $inst] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $following $inst]} {
    lappend members [dict get $following $inst]
  }
  lappend units [list [expr {$x / double($micron)}] [expr {$y / double($micron)}] $members]
}

# Cut the flops into vertical strips of equal count, one chain each
set units [lsort -real -index 0 $units]
set target [expr {double([llength $flops]) / $chains}]
set strips {}
set strip {}
set count 0
foreach unit $units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $target * ([llength $strips] + 1) && [llength $strips] < $chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# Order each strip in upright columns, up one and down the next, so that a chain starts and ends on the
# south edge where the pins are. The column width is the mean flop spacing in the strip.
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($micron)}]
set ordered {}
foreach strip $strips {
  set x_low [lindex $strip 0 0]
  set x_high [lindex $strip end 0]
  set members 0
  foreach unit $strip {
    incr members [llength [lindex $unit 2]]
  }
  set spacing [expr {sqrt(max(1.0, $x_high - $x_low) * $core_height / $members)}]
  set columns [expr {max(2, 2 * round(($x_high - $x_low) / $spacing / 2.0))}]
  set width [expr {max(1.0, $x_high - $x_low) / $columns}]
  set keyed {}
  foreach unit $strip {
    set column [expr {min($columns - 1, int(([lindex $unit 0] - $x_low) / $width))}]
    set height [lindex $unit 1]
    if {$column % 2} {
      set height [expr {-$height}]
    }
    lappend keyed [list $column $height [lindex $unit 2]]
  }
  set chain {}
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend chain {*}[lindex $unit 2]
  }
  lappend ordered $chain
}

# Take the buffer that buffer_ports chose for the other inputs
set port_buffer ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    set port_buffer [[$iterm getInst] getMaster]
  }
}
if {$port_buffer eq ""} {
  error "scan stitch: scan_en has no port buffer to copy"
}

# Place a port buffer at its pin
proc add_port_buffer {block master name bterm input output} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch each chain from its scan_in buffer to its scan_out buffer, dropping the tie cell that held the output
set chain_index 0
foreach chain $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set first [odb::dbNet_create $block "scan_chain${chain_index}_in"]
  add_port_buffer $block $port_buffer "scan_in${chain_index}_buffer" $scan_in [$scan_in getNet] $first
  set previous $first
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set output [$scan_out getNet]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan stitch: [$scan_out getName] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  add_port_buffer $block $port_buffer "scan_out${chain_index}_buffer" $scan_out $previous $output

  puts [format "scan stitch: chain %d has %d flops, from %s to %s" $chain_index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr chain_index
}

global_connect
