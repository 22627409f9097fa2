# Lane pins on the south edge, by interface from the east end

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_ux [expr {[[$block getDieArea] xMax] / double($micron)}]

# Interfaces from the pin corner westwards
set interfaces {
  "clock, reset and scan" {clk_px rst_n test_mode scan_en scan_in* scan_out*}
  "line fetch"            {fetch_* rd_*}
  "bit-plane words"       {out_*}
  "field mapping"         {field_start map_*}
  "mask words"            {mask_*}
}
set corner_gap 20.0
set group_gap 15.0
set pin_pitch 1.5

# Give each interface a stretch of the edge in proportion to its pins
set east $corner_gap
set placed {}
foreach {name patterns} $interfaces {
  set count 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        incr count
        lappend placed $pin
        break
      }
    }
  }
  if {$count == 0} {
    error "no lane pin matches the $name interface ($patterns)"
  }
  set x2 [expr {$die_ux - $east}]
  set x1 [expr {$x2 - $count * $pin_pitch}]
  set_io_pin_constraint -pin_names $patterns -region [format "bottom:%.2f-%.2f" $x1 $x2]
  puts [format "%-22s %3d pins on the south edge from x %.2f to %.2f" $name $count $x1 $x2]
  set east [expr {$die_ux - $x1 + $group_gap}]
}

# Fail on a signal pin that no interface claims
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "lane pin [$bterm getName] belongs to no interface"
  }
}
