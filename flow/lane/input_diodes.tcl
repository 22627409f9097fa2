# Antenna diodes at the lane inputs

# Put a diode on every signal input but the clock, beside its pin, for the lane's own wires behind the pin. The
# diode's diffusion is in the lane's abstract, but it protects the gates behind the pin from the top's wire
# only from the metal on which the lane's routing joins it to them, which the abstract does not show: the top
# puts a diode of its own beside each lane input (block_diodes.tcl of the top's flow).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "input diodes: no sg13g2_antennanp in the libraries"
}
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[$bterm getName] eq "clk_px"} {
    continue
  }

  # Place each diode on the pin's x in the row next to the pin edge, for the legalizer to settle
  set name input_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  $diode setLocation $x [$core yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
puts "input diodes: $diodes antenna diodes at the lane's inputs"
