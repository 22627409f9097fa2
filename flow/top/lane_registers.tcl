# One port register for each lane
#
# The design specification registers each lane port on both sides of the boundary, with the top's registers
# for each lane in the hub beside that lane's pin corner. Flat synthesis merges registers that always hold the
# same value, so the four lanes' copies of a map parameter or mask word became one flop that drove the same pin
# on all four lanes, across the die: top-route-12 had 253 pins over the capacitance limit at slow, nearly all
# such flops (the worst 894 fF against 600). Each flop that drives pins of more than one lane is copied here,
# before scan replacement, so that each lane's pins have a flop of their own. A copy takes the flop's inputs
# and the name of the RTL register of its lane, where the flop's name gives one.

set block [ord::get_db_block]

# The lane instances, by the index in their names
set lane_index [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane([0-9]+)$} [$inst getName] -> index]} {
    dict set lane_index $inst $index
  }
}
if {[dict size $lane_index] == 0} {
  error "lane registers: no lane instance u_laneN"
}

# A name for lane j from a name of lane k, or a suffix where the name gives no lane
proc lane_register_name {name index} {
  if {[regexp -indices {gen_lane\\\[[0-9]+\\\]} $name span]} {
    return [string replace $name {*}$span "gen_lane\\\[$index\\\]"]
  }
  return "${name}_lane$index"
}

set copies 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  set net [$q getNet]
  # The lanes whose pins the flop drives
  set by_lane [dict create]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[dict exists $lane_index $load]} {
      dict lappend by_lane [dict get $lane_index $load] $iterm
    }
  }
  if {[dict size $by_lane] < 2} {
    continue
  }
  # The flop keeps the lane that its name gives, or the lowest
  set lanes [lsort -integer [dict keys $by_lane]]
  set keep [lindex $lanes 0]
  if {[regexp {gen_lane\\\[([0-9]+)\\\]} [$inst getName] -> named] && [dict exists $by_lane $named]} {
    set keep $named
  }
  incr flops
  foreach index $lanes {
    if {$index == $keep} {
      continue
    }
    set name [lane_register_name [$inst getName] $index]
    if {[$block findInst $name] ne "NULL"} {
      error "lane registers: [$inst getName] would be copied to $name, which exists"
    }
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net_name [lane_register_name [$net getName] $index]
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name "${name}_q"
    }
    set branch [odb::dbNet_create $block $net_name]
    [$copy findITerm Q] connect $branch
    foreach iterm [dict get $by_lane $index] {
      $iterm disconnect
      $iterm connect $branch
    }
    incr copies
  }
}
puts "lane registers: $flops flops drove pins of more than one lane; $copies copies made"
