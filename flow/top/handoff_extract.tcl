# Hand-off abstract, netlists and parasitics of one level

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)

# Write the abstract and the netlists ahead of extraction, which reorders the session's wires
write_abstract_lef -bloat_occupied_layers $work/${design}_abstract.lef
puts "handoff: wrote the abstract of $design"

# Write the netlist with every cell and its supply pins
write_verilog -include_pwr_gnd $views/${design}_physical.v
puts "handoff: wrote ${design}_physical.v"

# Find the physical cells: fill, decaps, taps, end caps, diodes, and any cell without a signal pin
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] || $signals == 0} {
    lappend physical $name
    puts "handoff: $count $name ($type) left out of $design.v"
  }
}

# Write the netlist without them
write_verilog -remove_cells $physical $views/$design.v
puts "handoff: wrote $design.v"

# Give each cut layer the resistance that sign-off's extraction gives it
source [file join [file dirname [info script]] .. common extraction.tcl]
set_cut_resistances

# Extract once at the rules' nominal capacitance; each corner scales it afterwards
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/$design.spef
puts "handoff: extracted $design"
