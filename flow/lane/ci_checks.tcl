# Lane constraint and supply checks after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

# Make every query pattern in the constraints that matches nothing an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command stock_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list stock_COMMAND {*}$args]]
    if {"-quiet" in $args} {
      return $found
    }
    if {"-of_objects" in $args || "-filter" in $args} {
      if {[llength $found] == 0} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }
    set flags [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {[llength [uplevel 1 [list stock_COMMAND -quiet {*}$flags $pattern]]] == 0} {
        error "COMMAND $pattern matches nothing"
      }
    }
    return $found
  }]
}

# Read the mode's constraints as sign-off does
set sdc $::env(CHECK_SDC)
puts "ci_checks: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "ci_checks: FAIL, $sdc: $message"
  exit 1
}
estimate_parasitics -placement

# List setup problems, unconstrained endpoints included
set report_file $::env(RESULTS_DIR)/ci_check_setup_[file rootname [file tail $sdc]].txt
check_setup -verbose > $report_file
set stream [open $report_file]
set heading ""
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    puts "ci_checks: FAIL, $heading"
    incr failures
  } elseif {[regexp {^\s+(\S+)$} $line -> item]} {
    puts "ci_checks: FAIL, $heading $item"
    incr failures
  } elseif {[string trim $line] ne ""} {
    puts "ci_checks: FAIL, unread line from check_setup: $line"
    incr failures
  }
}
close $stream
puts "ci_checks: check_setup done"

# Connect every supply pin to a supply net of its kind
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "ci_checks: FAIL, supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
incr failures $loose
puts "ci_checks: $loose supply pins without a supply net"

# Check that each supply net forms one grid reaching every cell and macro
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "ci_checks: FAIL, [$net getName] grid: $message"
    incr failures
  }
}

if {$failures} {
  puts "ci_checks: FAIL, $failures finding(s) with $sdc"
  exit 1
}
puts "ci_checks: PASS with $sdc"
