# Top synthesis with clock gates on chosen banks
yosys -import
source $::env(CLOCK_GATE_BANKS)

# The selected cells' names, without their module
proc selected_cells {args} {
  set text [tee -q -s result.string select -list {*}$args]
  return [lmap line [split [string trim $text] \n] {lindex [split $line /] end}]
}

# Gate the listed banks' enabled flops, one gate per bank and enable, and leave every other flop ungated.
# Yosys clockgate works on whole modules only, so the other flops lose their enable to a feedback mux first,
# as the flop mapping would do anyway: the kit has no flop with an enable.
proc gate_banks {} {
  set top $::env(DESIGN_NAME)
  set enabled {t:$_DFFE_* t:$_SDFFE_* t:$_SDFFCE_* t:$_DFFSRE_* t:$_ALDFFE_*}
  set flop_types {t:$_DFF* t:$_SDFF* t:$_ALDFF*}

  # Select each bank by its register names
  set banks {}
  set owner [dict create]
  foreach entry $::clock_gate_banks {
    lassign $entry bank registers reason
    set patterns {}
    foreach register $registers {
      set escaped [string map {[ \\[ ] \\]} $register]
      lappend patterns "$top/c:$escaped\\\[*" "$top/c:$escaped\$*"
    }
    select -set bank_$bank {*}$patterns
    set flops [llength [selected_cells @bank_$bank {*}$flop_types %u %u %i]]
    select -set gated_$bank @bank_$bank {*}$enabled %u %u %u %u %i
    set members [selected_cells @gated_$bank]
    if {$flops == 0} {
      error "clock gates: bank $bank ($registers) matches no flop"
    }
    if {[llength $members] == 0} {
      error "clock gates: bank $bank matches $flops flops, none with an enable"
    }
    foreach cell $members {
      if {[dict exists $owner $cell]} {
        error "clock gates: $cell is in banks [dict get $owner $cell] and $bank"
      }
      dict set owner $cell $bank
    }
    puts "clock gates: bank $bank, [llength $members] of $flops flops with an enable ($reason)"
    lappend banks $bank
  }

  # Take the enable off every flop outside the banks
  select -set listed {*}[lmap bank $banks {string cat @gated_ $bank}]
  select -set others {*}$enabled %u %u %u %u @listed %d
  set others [llength [selected_cells @others]]
  if {$others} {
    dffunmap -ce-only @others
  }
  puts "clock gates: $others flops with an enable outside the banks stay ungated"

  # Gate the banks
  set before [selected_cells $top/t:sg13g2_slgcp_1]
  select -clear
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 1

  # Name each new gate after its bank and report it with its flops
  set count [dict create]
  set names [dict create]
  set total 0
  set gated {}
  foreach gate [selected_cells $top/t:sg13g2_slgcp_1] {
    if {$gate ni $before} {
      set flops [lsort -dictionary [selected_cells $top/$gate {%x:+[GCLK]} {%co:+[C]} {*}$flop_types %u %u %i]]
      lappend gated [list [lindex $flops 0] $gate $flops]
    }
  }
  foreach item [lsort -dictionary -index 0 $gated] {
    lassign $item first gate flops
    set bank [dict get $owner [lindex $flops 0]]
    foreach flop $flops {
      if {[dict get $owner $flop] ne $bank} {
        error "clock gates: one gate clocks banks $bank and [dict get $owner $flop], which share an enable; list them as one bank"
      }
    }
    set index [expr {[dict exists $count $bank] ? [dict get $count $bank] : 0}]
    dict set count $bank [expr {$index + 1}]
    set name clock_gate_${bank}_$index
    dict set names $gate $name
    puts "clock gates: $name, bank $bank, [llength $flops] flops ([regsub {\$.*} $first {}] first)"
    incr total [llength $flops]
  }
  yosys cd $top
  dict for {gate name} $names {
    yosys rename $gate $name
  }
  yosys cd ..
  foreach bank $banks {
    if {![dict exists $count $bank]} {
      error "clock gates: bank $bank got no gate"
    }
    puts "clock gates: bank $bank has [dict get $count $bank] gates"
  }
  set gates [tcl::mathop::+ {*}[dict values $count]]
  puts "clock gates: $gates gates on $total flops in [llength $banks] banks"

  # Report listed flops that clockgate left with their enable, such as those whose synchronous reset
  # overrides the enable
  set left [expr {[dict size $owner] - $total}]
  puts "clock gates: $left listed flops with an enable got no gate and keep a feedback mux"
  select -clear
}

# Gate the banks just ahead of the stock script's flop mapping. The gates' test enable is tied low here and
# joined to scan_en with the scan flops after the floorplan.
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  gate_banks
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
