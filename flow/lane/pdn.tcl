# Lane power grid

source [file join [file dirname [info script]] .. common supply.tcl]
connect_supplies

# Cell rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name lane_grid -voltage_domains CORE -pins TopMetal1
add_rails_and_straps lane_grid
add_pdn_connect -grid lane_grid -layers {Metal1 TopMetal1}

# Find the SRAM masters in the lane
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
puts "SRAM grid over: $sram_masters"

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps. The 30 um pitch and 10 um offset put a VDD
# strap over the short VDD! pins at the bottom of each macro as well as over VDDARRAY!.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0 -spacing 13.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
