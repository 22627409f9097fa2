# After global placement

# Split the SRAM band nets, then stitch the scan chains on the placed flops
source [file join [file dirname [info script]] band_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# A diode beside each input of the lanes but the clocks, which get theirs after the tree, with the gates that the
# lanes drive (post_global_route.tcl); the SRAMs' diodes stand in their bands since the floorplan (bands.tcl), and
# those whose pins the band buffers rewired are joined to them again
source [file join [file dirname [info script]] .. common pin_diodes.tcl]
set made [pin_diodes::place [pin_diodes::macro_inputs [pin_diodes::blocks *] {*CLK clk_*}] pin_diode]
global_connect
puts "pin diodes: $made antenna diodes beside the lanes' inputs"
