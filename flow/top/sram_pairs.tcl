# Face-to-face SRAM pairs

# Pair each raster SRAM turned MX with the one R0 straight above it
proc sram_pairs {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      lappend srams $inst
    }
  }

  set bands {}
  foreach lower $srams {
    if {[$lower getOrient] ne "MX"} {
      continue
    }
    set lower_box [$lower getBBox]
    set upper ""
    foreach candidate $srams {
      set box [$candidate getBBox]
      if {[$candidate getOrient] eq "R0" && [$box xMin] == [$lower_box xMin] && [$box yMin] > [$lower_box yMax]
          && ($upper eq "" || [$box yMin] < [[$upper getBBox] yMin])} {
        set upper $candidate
      }
    }
    if {$upper eq ""} {
      error "SRAM pairs: no SRAM faces [$lower getName]"
    }
    lappend bands [list $lower $upper]
  }
  if {2 * [llength $bands] != [llength $srams]} {
    error "SRAM pairs: [llength $srams] SRAMs make [llength $bands] face-to-face pairs"
  }
  return $bands
}
