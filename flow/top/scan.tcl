# Scan replacement of the top's flops

# First give each lane its own port registers, so that the copies are replaced too
source [file join [file dirname [info script]] lane_registers.tcl]

# Swap every flop for its scan twin now, so placement and timing see scan flops.
# On IHP scan_replace fails once the power grid exists, so it runs right after the floorplan.
scan_replace

# Tie every scan enable to the scan_en port, leaving the scan inputs for chain stitching
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set scan_masters {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr scan_flops
  dict incr scan_masters [[$inst getMaster] getName]
}
puts "scan: $scan_flops scan enables tied to scan_en ($scan_masters)"

# Stop here if a flop was left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm SCE] eq "NULL" && [$inst findITerm SCD] eq "NULL"
      && [$inst findITerm GATE] eq "NULL" && ![$master isBlock]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
