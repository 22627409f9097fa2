# Supply connections and grid layers of both levels

# Connect the supply nets, with the SRAMs' array supply on VDD
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Add the Metal1 rails and the TopMetal1 straps to a grid
proc add_rails_and_straps {grid} {
  add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid $grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
}
