# Band buffers

# Give each band its own buffer on a net that reaches other bands or cells: a net that joins two bands of
# one column would need a wire across the SRAM between them. The buffer starts at the band's end nearer the
# core's centre. Timing repair keeps it, since the flow skips buffer removal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] sram_pairs.tcl]
set bands [sram_pairs $block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $::env(BAND_BUFFER)]
set buffers 0
foreach pair $bands {

  # Find the band's end nearer the centre
  set box [[lindex $pair 0] getBBox]
  set band_low [$box yMax]
  set band_high [[[lindex $pair 1] getBBox] yMin]
  if {([$box xMin] + [$box xMax]) / 2 > $centre_x} {
    set end_x [expr {[$box xMin] - 20 * $dbu}]
  } else {
    set end_x [expr {[$box xMax] + 20 * $dbu}]
  }

  # Gather the nets of the band's SRAM inputs
  set nets {}
  foreach sram $pair {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
        dict lappend nets [$net getName] $iterm
      }
    }
  }

  # Split off the band's pins of each net that reaches beyond them, unless a tie cell drives it
  set split 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $pins] - 1}]
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [$member getInst]
      }
    }
    if {$others == 0 || ($driver ne "" && [string match "sg13g2_tie*" [[$driver getMaster] getName]])} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master band_buffer_$buffers]
    set band_net [odb::dbNet_create $block band_net_$buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $band_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $band_net
    }
    $buffer setLocation $end_x [expr {($band_low + $band_high) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffers
    incr split
  }
  puts "band buffers: [[lindex $pair 0] getName] band has its own buffer on $split nets"
}
