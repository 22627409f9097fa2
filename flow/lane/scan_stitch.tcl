# Scan chain stitching by location

source [file join [file dirname [info script]] .. common scan_chains.tcl]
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
foreach inst [scan_flops $block] {
  set branch [lindex [clock_branch $inst] 0]
  if {$branch ne "clk_px"} {
    error "scan stitch: [$inst getName] is clocked from $branch, which a chain can't reach without a lockup latch"
  }
  lappend flops $inst
}
puts "scan stitch: [llength $flops] scan flops, all on the clk_px branch"

# Keep each synchronizer's first stage directly ahead of its second, so that its output feeds nothing else
set following [synchronizer_pairs $flops *sync*stage1*]
dict for {first second} $following {
  puts "scan stitch: [$second getName] follows [$first getName]"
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
    lappend keyed [list $column [lindex $unit 1] [lindex $unit 2]]
  }
  set chain {}
  foreach members [serpentine_order $keyed] {
    lappend chain {*}$members
  }
  lappend ordered $chain
}

# Stitch each chain from its scan_in buffer to its scan_out buffer, dropping the tie cell that held the output
set port_buffer [port_buffer_master $block]
set chain_index 0
foreach chain $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set first [odb::dbNet_create $block "scan_chain${chain_index}_in"]
  add_port_buffer $block $port_buffer "scan_in${chain_index}_buffer" $scan_in [$scan_in getNet] $first
  set previous [stitch_flops $chain $first]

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
