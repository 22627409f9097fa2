# Antenna diodes beside the macros' inputs and the lanes' driven gates

# top_pin_diodes puts a diode beside each input of the SRAMs and the lanes, clocks included, and beside each gate
# that a lane drives, where none stands yet; it joins a diode whose pin a stage rewired to the pin's net again,
# and the SRAM clock pins' diodes that the floorplan set beside them unconnected (bands.tcl), and then removes a
# diode that is left without a net. The caller legalizes the new diodes.
source [file join [file dirname [info script]] .. common pin_diodes.tcl]
proc top_pin_diodes {} {
  set pins [concat [pin_diodes::macro_inputs [pin_diodes::blocks *]] \
    [pin_diodes::driven_gates [pin_diodes::blocks gpc_lane]]]
  set made [pin_diodes::place $pins pin_diode]
  set swept [pin_diodes::sweep pin_diode]
  global_connect
  puts "pin diodes: $made more antenna diodes beside [llength $pins] macro inputs and lane-driven gates, $swept\
    unconnected ones removed"
  return $made
}
