# Name the instance, input pin, net and driver of each gate that scripts/strict_antenna.py finds over the limit
#
#   openroad -no_init -exit scripts/antenna_gates.tcl    with
#   ANTENNA_ODB    the layout whose GDS was checked (5_2_route.odb or 6_final.odb of a level)
#   ANTENNA_GATES  the file that scripts/strict_antenna.py --gates wrote: "ratio layer x y cell" per gate, in um
#   ANTENNA_OUT    the table to write: one line per gate, then one per net with its worst ratio
#
# A gate lies in the instance whose outline holds its centre, which is exact. Its input pin is read from the pins'
# shapes and is a guess: of the instance's connected inputs, those whose shapes lie within 0.1 um in x of the
# nearest to the gate are its candidates, and the gates of one instance at one ratio, which belong to one input,
# are named by the candidate common to all of them, or by all their candidates (A1|A2) where none is. A gate inside a macro is named by the macro alone, with
# no pin, since the macro's own gates are not in the database. A gate in no instance, an unreadable line or a
# missing file stops the script with an error.

proc die {text} {
  puts "antenna_gates: $text"
  exit 1
}

foreach name {ANTENNA_ODB ANTENNA_GATES ANTENNA_OUT} {
  if {![info exists ::env($name)]} { die "$name is not set" }
}
foreach name {ANTENNA_ODB ANTENNA_GATES} {
  if {![file isfile $::env($name)]} { die "missing $::env($name)" }
}
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Index the instances by 20 um tiles of their outlines
set tile [expr {20 * $dbu}]
set tiles [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
    for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
      dict lappend tiles $tx,$ty $inst
    }
  }
}

proc instance_at {x y} {
  set key "[expr {$x / $::tile}],[expr {$y / $::tile}]"
  if {![dict exists $::tiles $key]} { return NULL }
  foreach inst [dict get $::tiles $key] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $inst }
  }
  return NULL
}

proc drivers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend names "port [$bterm getName] ([$bterm getIoType])"
  }
  if {$names eq {}} { return "none" }
  return [join $names ", "]
}

# Candidate inputs of a gate: the connected input whose shapes lie nearest the gate's centre in x, and every other
# within 0.1 um of it
proc candidates {inst px} {
  set distances {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set distance inf
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set dx [expr {$px < [$box xMin] ? [$box xMin] - $px : ($px > [$box xMax] ? $px - [$box xMax] : 0)}]
      set distance [expr {min($distance, $dx)}]
    }
    lappend distances [list $distance [[$iterm getMTerm] getName]]
  }
  if {$distances eq {}} { die "the gate at $px lies in [$inst getName], which has no connected input" }
  set distances [lsort -real -index 0 $distances]
  set nearest [lindex $distances 0 0]
  set pins {}
  foreach entry $distances {
    if {[lindex $entry 0] > $nearest + 0.1 * $::dbu} break
    lappend pins [lindex $entry 1]
  }
  return $pins
}

# Read the gates and group them by instance and ratio, since the gates of one input share its ratio
set stream [open $::env(ANTENNA_GATES)]
set groups [dict create]
set count 0
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (\S+) (\S+) (\S+) ?(.*)$} $line -> ratio layer x y cell] || ![string is double $ratio]
      || ![string is double $x] || ![string is double $y]} {
    die "cannot read the line '$line' of $::env(ANTENNA_GATES)"
  }
  incr count
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set inst [instance_at $px $py]
  if {$inst eq "NULL"} { die "the gate at ($x, $y) lies in no instance of $::env(ANTENNA_ODB)" }
  set pins {}
  if {![[$inst getMaster] isBlock]} { set pins [candidates $inst $px] }
  dict lappend groups [list [$inst getName] $ratio $layer] [list $x $y $pins]
}
close $stream

# One line for each group: the input that is a candidate for every one of its gates, or all candidates if none is
set lines {}
set worst [dict create]
foreach {key gates} $groups {
  lassign $key name ratio layer
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [lindex $gates 0] x y
  if {[$master isBlock]} {
    lappend lines [format "%8.1f %-9s %3d gates from (%.3f, %.3f) inside macro %s (%s)" $ratio $layer \
                     [llength $gates] $x $y $name [$master getName]]
    set net "macro $name"
  } else {
    set common [lindex $gates 0 2]
    set all {}
    foreach gate $gates {
      set common [lmap pin $common {expr {$pin in [lindex $gate 2] ? $pin : [continue]}}]
      foreach pin [lindex $gate 2] { if {$pin ni $all} { lappend all $pin } }
    }
    set pins [expr {$common ne {} ? $common : $all}]
    set nets [lmap pin $pins {
      set n [[$inst findITerm $pin] getNet]
      list "[$n getName] from [drivers $n]"
    }]
    set nets [lmap n $nets {lindex $n 0}]
    lappend lines [format "%8.1f %-9s %3d gates from (%.3f, %.3f) %s/%s (%s) net %s" $ratio $layer \
                     [llength $gates] $x $y $name [join $pins |] [$master getName] [join $nets " | "]]
    set net "net [join $nets " | "]"
  }
  if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < $ratio} {
    dict set worst $net [list $ratio $layer]
  }
}

set out [open $::env(ANTENNA_OUT) w]
puts $out "# $count gates over the limit in $::env(ANTENNA_GATES), on [dict size $worst] nets or macros of $::env(ANTENNA_ODB)"
puts $out "# inputs: ratio, first layer over the limit, gates, first gate's centre (um), instance/pin (master), net and driver"
foreach line [lsort -real -decreasing -index 0 $lines] { puts $out $line }
puts $out "# nets and macros, worst ratio first: ratio, first layer over the limit of the worst gate"
foreach entry [lsort -real -decreasing -index 1 [lmap {key value} $worst {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key ratio layer
  puts $out [format "%8.1f %-9s %s" $ratio $layer $key]
}
close $out
puts "antenna_gates: $count gates on [dict size $worst] nets or macros, written to $::env(ANTENNA_OUT)"
