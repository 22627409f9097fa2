# Extraction as at sign-off

# Give each cut layer the resistance that sign-off's extraction gives it, since the rules hold none
proc set_cut_resistances {} {
  foreach {layer ohms} $::env(EXTRACTION_VIA_RESISTANCE) {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
      error "extraction: $layer is not a cut layer"
    }
    $cut setResistance $ohms
  }
  puts "extraction: cut resistances $::env(EXTRACTION_VIA_RESISTANCE)"
}

# Write a corner's parasitics from the nominal extraction, with its capacitance unit scaled as sign-off does
proc write_corner_spef {raw spef corner} {
  if {![dict exists $::env(EXTRACTION_CAP_SCALE) $corner]} {
    error "extraction: EXTRACTION_CAP_SCALE gives no scale for the $corner corner"
  }
  set scale [dict get $::env(EXTRACTION_CAP_SCALE) $corner]
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $raw > $spef
  if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $spef}]} {
    error "extraction: $spef has no capacitance unit of $scale PF"
  }
  puts "extraction: $corner parasitics with capacitance scaled by $scale"
}
