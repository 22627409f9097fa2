# After global placement

# Stitch the scan chains on the placed flops, then protect the inputs and the SRAMs' inputs
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] input_diodes.tcl]

# A diode beside each SRAM input but the clocks, which get theirs after the tree (post_global_route.tcl)
source [file join [file dirname [info script]] .. common pin_diodes.tcl]
set made [pin_diodes::place [pin_diodes::macro_inputs [pin_diodes::blocks RM_IHPSG13*] {*CLK}] pin_diode]
global_connect
puts "pin diodes: $made antenna diodes beside the SRAMs' inputs"

