# Reset distribution tables

set failures {}

# Report progress and misses as the tables are written
proc progress {text} {
  puts "reset tables: $text"
  flush stdout
}

proc miss {text} {
  lappend ::failures $text
  puts "reset tables: FAIL $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

# Fields that each record must carry
set schema {
  session {corner mode constraints lanes period}
  synchronizer {domain instance output mux clocks}
  tree {domain root buffers levels fanout pins others diodes insertion_min insertion_max slew}
  other_load {domain pin}
  pins {domain role pins clocks recovery_checks recovery_bounded removal_checks removal_bounded}
  mux {instance select live A0_source A1_source}
  end {records}
}

# Read every session's records, refusing a line that does not parse
set sessions {}
foreach {corner mode path} [setting RESET_SESSIONS] {
  set key "$corner $mode"
  lappend sessions $key
  if {![file readable $path]} {
    miss "no records from the $mode $corner session ($path)"
    continue
  }
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[catch {llength $line} length] || $length % 2 != 1 || ![dict exists $schema [lindex $line 0]]} {
      miss "unparsed line $number of $path: [string range $line 0 80]"
      continue
    }
    set kind [lindex $line 0]
    set fields [lrange $line 1 end]
    set absent {}
    foreach field [dict get $schema $kind] {
      if {![dict exists $fields $field]} {
        lappend absent $field
      }
    }
    if {[llength $absent]} {
      miss "unparsed line $number of $path: $kind lacks [join $absent {, }]"
      continue
    }
    lappend records($key,$kind) $fields
  }
  close $stream
  if {![info exists records($key,session)] || [dict get [lindex $records($key,session) 0] corner] ne $corner \
    || [dict get [lindex $records($key,session) 0] mode] ne $mode} {
    miss "$path does not hold the $mode $corner session"
    continue
  }
  if {![info exists records($key,end)] || [dict get [lindex $records($key,end) 0] records] != $number} {
    miss "$path ends early, so the $mode $corner session did not finish its records"
  }
  progress "read $number records of the $mode $corner session"
}

# Index the records and require every section of every session
proc record_of {key kind field value} {
  if {[info exists ::records($key,$kind)]} {
    foreach fields $::records($key,$kind) {
      if {[dict get $fields $field] eq $value} {
        return $fields
      }
    }
  }
  return {}
}

proc pins_of {key domain role} {
  if {[info exists ::records($key,pins)]} {
    foreach fields $::records($key,pins) {
      if {[dict get $fields domain] eq $domain && [dict get $fields role] eq $role} {
        return $fields
      }
    }
  }
  return {}
}

set lanes {}
if {[info exists records(slow\ func,session)]} {
  set lanes [dict get [lindex $records(slow\ func,session) 0] lanes]
}
if {![llength $lanes]} {
  miss "the slow func session names no lane copy"
}
foreach key {"slow func" "slow shift" "fast func" "fast shift"} {
  if {$key ni $sessions} {
    miss "missing section: no $key session was run"
  }
}
set domains [concat {clk_px clk_cfg clk_imu clk_msk} $lanes]
foreach key $sessions {
  foreach domain $domains {
    foreach kind {synchronizer tree} {
      if {![llength [record_of $key $kind domain $domain]]} {
        miss "missing section: $kind of $domain in the $key session"
      }
    }
    foreach role {tree synchronizer} {
      set fields [pins_of $key $domain $role]
      if {![llength $fields]} {
        miss "missing section: $role reset pins of $domain in the $key session"
        continue
      }
      set checks [expr {$role eq "tree" ? {recovery removal} : {recovery}}]
      foreach check $checks {
        if {![dict exists $fields ${check}_slack]} {
          miss "missing section: $check of the $role reset pins of $domain in the $key session"
        }
      }
    }
  }
  if {[llength [pins_of $key outside outside]]} {
    miss "the $key session has reset pins outside every tree"
  }
  set muxes [expr {[info exists records($key,mux)] ? [llength $records($key,mux)] : 0}]
  set wanted [expr {[llength $domains] + [llength $lanes]}]
  if {$muxes != $wanted} {
    miss "missing section: $muxes of the $wanted bypass and lane reset muxes in the $key session"
  }
}
if {[llength $failures]} {
  puts "reset tables: FAIL, [llength $failures] problems, no tables written"
  exit 1
}

# Place each synchronizer from the layouts
# A lane copy's cells are found in the lane's own layout and moved by its placement in the top.
read_db [setting RESET_TOP_DB]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db [setting RESET_LANE_DB]
set lane_block [[$lane_db getChip] getBlock]
set die [$lane_block getDieArea]
progress "read [$block getName] from [setting RESET_TOP_DB] and [$lane_block getName] from [setting RESET_LANE_DB]"

proc find_instance {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set instance [$block findInst $candidate]
    if {$instance ne "NULL"} {
      return $instance
    }
  }
  error "no instance $name in the layout of [$block getName]"
}

proc place {name} {
  if {[regexp {^([^/]+)/(.+)$} $name -> lane inner]} {
    set box [[find_instance $::lane_block $inner] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$::die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$::die yMin]}]
    set copy [find_instance $::block $lane]
    set frame [$copy getBBox]
    set width [$::die dx]
    set height [$::die dy]
    switch [$copy getOrient] {
      R0 { set x [expr {[$frame xMin] + $x}]; set y [expr {[$frame yMin] + $y}] }
      MX { set x [expr {[$frame xMin] + $x}]; set y [expr {[$frame yMin] + $height - $y}] }
      MY { set x [expr {[$frame xMin] + $width - $x}]; set y [expr {[$frame yMin] + $y}] }
      R180 { set x [expr {[$frame xMin] + $width - $x}]; set y [expr {[$frame yMin] + $height - $y}] }
      default { error "$lane is placed [$copy getOrient], which the report does not handle" }
    }
  } else {
    set box [[find_instance $::block $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [format "%.1f, %.1f" [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

# Write reStructuredText list tables
proc literal {name} {
  return "``$name``"
}

proc table {title widths header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  return "$text\n"
}

proc section {title} {
  return "$title\n[string repeat ~ [string length $title]]\n\n"
}

proc slack {fields check} {
  if {![dict exists $fields ${check}_slack]} {
    return "not timed"
  }
  set value [dict get $fields ${check}_slack]
  if {[dict get $fields ${check}_bound] eq "max_delay"} {
    return "$value (max delay)"
  }
  return $value
}

set text ".. Generated by [setting RESET_COMMAND] from run [setting RESET_RUN] (top) and\
  [setting RESET_LANE_RUN] (lane). Do not edit.\n\n"

# Summarize each mode and corner
set rows {}
set unchecked 0
foreach key $sessions {
  lassign $key corner mode
  set pins 0
  set worst {recovery {} removal {}}
  foreach fields $records($key,pins) {
    incr pins [dict get $fields pins]
    foreach check {recovery removal} {
      if {[dict get $fields role] eq "tree"} {
        incr unchecked [expr {[dict get $fields pins] - [dict get $fields ${check}_checks]}]
      }
      if {[dict exists $fields ${check}_slack] && ([dict get $worst $check] eq "" \
        || [dict get $fields ${check}_slack] < [lindex [dict get $worst $check] 0])} {
        dict set worst $check [list [dict get $fields ${check}_slack] [dict get $fields ${check}_pin]]
      }
    }
  }
  set row [list $mode $corner $pins]
  foreach check {recovery removal} {
    lassign [dict get $worst $check] value pin
    lappend row $value [literal $pin]
  }
  lappend rows $row
}
append text [section "Summary"]
append text [table "Worst recovery and removal slack over every live asynchronous reset pin" \
  "14 8 8 10 25 10 25" {Mode Corner Pins "Recovery (ns)" "Worst recovery pin" "Removal (ns)" \
    "Worst removal pin"} $rows]

# List the synchronizers and where they stand
set rows {}
foreach domain $domains {
  set fields [record_of "slow func" synchronizer domain $domain]
  set name $domain
  if {$domain in $lanes} {
    set name "$domain ([[find_instance $block $domain] getOrient])"
  }
  lappend rows [list $name [literal [dict get $fields instance]] [join [dict get $fields clocks] ", "] \
    [place [dict get $fields output]] [place [dict get $fields mux]]]
}
append text [section "Synchronizers"]
append text [table "Reset synchronizers, with cell centres in the top's frame" "16 24 12 18 18" \
  {Domain Synchronizer "Clock (func)" "Second stage x, y (um)" "Bypass mux x, y (um)"} $rows]

# Describe each tree after its synchronizer
set rows {}
set notes {}
foreach domain $domains {
  set slow [record_of "slow func" tree domain $domain]
  set fast [record_of "fast func" tree domain $domain]
  foreach key $sessions {
    set other [record_of $key tree domain $domain]
    foreach field {buffers levels fanout pins others} {
      if {[dict get $other $field] != [dict get $slow $field]} {
        miss "the $domain tree has $field [dict get $other $field] in the $key session\
          and [dict get $slow $field] in the slow func one"
      }
    }
  }
  lappend rows [list $domain [dict get $slow pins] [dict get $slow buffers] [dict get $slow levels] \
    [dict get $slow fanout] "[dict get $slow insertion_min] to [dict get $slow insertion_max]" \
    "[dict get $fast insertion_min] to [dict get $fast insertion_max]" [dict get $slow slew] [dict get $fast slew]]
  foreach fields $records(slow\ func,other_load) {
    if {[dict get $fields domain] eq $domain} {
      lappend notes "$domain: [literal [dict get $fields pin]]"
    }
  }
  if {[dict get $slow diodes]} {
    lappend notes "$domain: [dict get $slow diodes] antenna diode"
  }
}
append text [section "Reset trees"]
append text [table "Reset trees from the bypass mux output, func mode" "12 9 9 8 9 14 14 10 10" \
  {Domain "Reset pins" Buffers Levels "Largest fanout" "Insertion, slow (ns)" "Insertion, fast (ns)" \
    "Worst slew, slow (ns)" "Worst slew, fast (ns)"} $rows]
if {[llength $notes]} {
  append text "Loads on the trees other than reset pins and buffers:\n\n"
  foreach note $notes {
    append text "* $note\n"
  }
  append text "\n"
}

# Give recovery and removal on the tree pins for each mode and corner
append text [section "Recovery and removal"]
foreach key $sessions {
  lassign $key corner mode
  set rows {}
  foreach domain $domains {
    set fields [pins_of $key $domain tree]
    lappend rows [list $domain [dict get $fields pins] [slack $fields recovery] \
      [literal [dict get $fields recovery_pin]] [slack $fields removal] [literal [dict get $fields removal_pin]]]
  }
  set period [format %.3f [dict get [lindex $records($key,session) 0] period]]
  append text [table "Tree pins, $mode mode, $corner corner, clk_px period $period ns" \
    "12 8 10 30 10 30" {Domain Pins "Recovery (ns)" "Worst recovery pin" "Removal (ns)" "Worst removal pin"} $rows]
}
if {$unchecked == 0} {
  append text "Every pin in these tables has a recovery and a removal check.\n\n"
}

# Give the reset input of each synchronizer
set rows {}
foreach domain $domains {
  foreach mode {func shift} {
    set row [list $domain $mode]
    set start ""
    foreach corner {slow fast} {
      set fields [pins_of "$corner $mode" $domain synchronizer]
      set start [dict get $fields recovery_start]
      lappend row [slack $fields recovery]
      lappend row [slack $fields removal]
    }
    lappend rows [linsert $row 2 [literal $start]]
  }
}
append text [section "Synchronizer reset inputs"]
append text [table "Reset pins of the synchronizer flops" "12 8 28 13 13 13 13" \
  {Domain Mode "Released from" "Recovery, slow (ns)" "Removal, slow (ns)" "Recovery, fast (ns)" \
    "Removal, fast (ns)"} $rows]
append text "A removal that is not timed belongs to an input that the constraints bound by a maximum delay\
  and leave without a hold relation.\n\n"

# Follow each lane's reset from the top to its flops
set rows {}
foreach lane $lanes {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set key "$corner $mode"
      set input [pins_of $key $lane synchronizer]
      set flops [pins_of $key $lane tree]
      lappend rows [list $lane $mode $corner [literal [dict get $input recovery_start]] \
        "[slack $input recovery] / [slack $input removal]" [literal [dict get $flops recovery_start]] \
        [dict get $flops recovery_arrival] [dict get $flops recovery_required] \
        "[slack $flops recovery] / [slack $flops removal]"]
    }
  }
}
append text [section "Lane reset release"]
append text [table "Release of each lane's reset, from the lane's rst_n source to its flops" \
  "9 7 7 24 12 20 8 8 12" {Lane Mode Corner "rst_n source" "Synchronizer input recovery / removal (ns)" \
    "Flops released from" "Arrival (ns)" "Required (ns)" "Flops recovery / removal (ns)"} $rows]
append text "Arrival and required times at the latest flop count from the launching edge of clk_px at its\
  port. The required time is the next clk_px edge at the capture flop, less the uncertainty and the flop's\
  recovery time. The period is [format %.3f [dict get [lindex $records(slow\ func,session) 0] period]] ns\
  in func mode and [format %.3f [dict get [lindex $records(slow\ shift,session) 0] period]] ns in shift mode.\n\n"

# Show how the test-mode bypasses are timed
set rows {}
set instances [lmap domain $domains { dict get [record_of "slow func" synchronizer domain $domain] mux }]
foreach fields $records(slow\ func,mux) {
  if {[dict get $fields instance] ni $instances} {
    lappend instances [dict get $fields instance]
  }
}
foreach instance $instances {
  foreach mode {func shift} {
    set fields [record_of "slow $mode" mux instance $instance]
    set live [dict get $fields live]
    set held [expr {$live eq "A0" ? "A1" : "A0"}]
    set timed "-"
    if {[llength $live] == 1} {
      set timed "[dict get $fields ${live}_check] [dict get $fields ${live}_slack]"
      if {[dict get $fields ${live}_bound] eq "max_delay"} {
        append timed " (max delay)"
      }
      set live "$live from [literal [dict get $fields ${live}_source]]"
    }
    lappend rows [list [literal $instance] $mode "S = [dict get $fields select]" $live \
      "$held from [literal [dict get $fields ${held}_source]]" $timed]
  }
}
append text [section "Test-mode bypass"]
append text [table "Bypass and lane reset muxes under case analysis, slow corner" "30 7 8 22 22 11" \
  {Mux Mode Select "Timed input" "Input held off" "Worst check through the mux (ns)"} $rows]

if {[llength $failures]} {
  puts "reset tables: FAIL, [llength $failures] problems, no tables written"
  exit 1
}

# Write the tables whole, so that a failed run leaves no partial file
set path [setting RESET_TABLES]
set stream [open $path.part w]
puts -nonewline $stream $text
close $stream
file rename -force $path.part $path
progress "wrote $path"
puts "reset tables: PASS"
