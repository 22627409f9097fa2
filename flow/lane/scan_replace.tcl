# Scan flops and clock gate test enables

# Swap every flop for its scan twin, ahead of the power grid, so that placed timing carries the scan mux
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set gates 0

# Join each scan flop's and each clock gate's test enable to scan_en
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
  } else {
    continue
  }
  set enable [$inst findITerm SCE]
  set tie [$enable getNet]
  if {$tie ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_enable

  # Remove the tie cell that held a clock gate's test enable low, once nothing else reads it
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
puts "Scan enable joined to $flops scan flops and $gates clock gates"

# Leave no plain flop behind
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] has no scan twin"
  }
}
