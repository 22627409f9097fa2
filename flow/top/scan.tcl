# Scan replacement of the top's flops

# First give each lane its own port registers, so that the copies are replaced too
source [file join [file dirname [info script]] lane_registers.tcl]

# Swap every flop for its scan twin now, so placement and timing see scan flops.
# On IHP scan_replace fails once the power grid exists, so it runs right after the floorplan.
scan_replace

# Tie every scan enable to the scan_en port, leaving the scan inputs for chain stitching. A clock gate's test
# enable comes from synthesis tied low, or from scan_en in the RTL, and goes to scan_en either way, so that
# shift opens every gate.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set scan_masters {}
set gates 0
set ties 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {[$inst findITerm GATE] ne "NULL"} {
    incr gates
    if {$net eq $scan_enable} {
      continue
    }
    if {$net ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable

    # Remove the tie cell that held the test enable low, once nothing else reads it
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match sg13g2_tielo* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ties
      }
    }
    continue
  }
  if {$net ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr scan_flops
  dict incr scan_masters [[$inst getMaster] getName]
}
puts "scan: $scan_flops scan enables tied to scan_en ($scan_masters)"
puts "scan: $gates clock gate test enables on scan_en, $ties tie cells removed"

# Stop here if a clock gate's test enable is anywhere else
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$inst findITerm GATE] ne "NULL" && [$enable getNet] ne $scan_enable} {
    error "scan: clock gate [$inst getName] has its test enable off scan_en"
  }
}

# Stop here if a flop was left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm SCE] eq "NULL" && [$inst findITerm SCD] eq "NULL"
      && [$inst findITerm GATE] eq "NULL" && ![$master isBlock]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
