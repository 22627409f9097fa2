# Top cell count by unit
yosys -import

# Keep the hierarchy unless FLATTEN=1, as in FLATTEN=1 yosys -c scripts/count_top_units.tcl
set flatten 0
if {[info exists ::env(FLATTEN)] && $::env(FLATTEN) ne "0"} {
  set flatten 1
}
log "count_top_units: gpc_top, flatten $flatten"

# Read the cells and the SRAMs as black boxes
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $cells
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Read the top with the lane as a black box
# The lane sources give only its ports, and they need the line cache macro above.
log "count_top_units: reading rtl/common, rtl/top and the lane's ports"
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top gpc_top --blackboxed-module gpc_lane \
  {*}[lsort [glob rtl/common/*.sv]] {*}[lsort [glob rtl/top/*.sv]] {*}[lsort [glob rtl/lane/*.sv]]
setattr -unset init
hierarchy -check -top gpc_top

# Synthesize with the mapping of the flow's synthesis step
# Every instance is its own module after read_slang, named after its path, so each unit keeps its own cells.
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2}
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
log "count_top_units: synthesizing"
if {$flatten} {
  synth -top gpc_top -flatten -extra-map $extra_map
} else {
  synth -top gpc_top -extra-map $extra_map
}
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cells {*}$dont_use
opt
setundef -zero

# Map to cells with the flow's area script, driver, load and clk_px period
log "count_top_units: mapping to sg13g2 cells"
set constraints [file tempfile constraints_name]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cells {*}$dont_use \
  -constr $constraints_name -D 8372
file delete $constraints_name
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Buffer the pass-through wires of gpc_top alone
# Those inside a unit vanish when the flow flattens, so buffering them would inflate the unit.
insbuf -buf sg13g2_buf_1 A X gpc_top
check -assert -mapped

# Collect the cells of each module
log "count_top_units: counting cells by unit"
set text [tee -q -s result.string stat -json]
set modules [lindex [regexp -inline {"modules":.*"design":} $text] 0]
set blocks [regexp -all -inline {"\\\\([^"]+)":\s*\{[^{}]*"num_cells_by_type":\s*\{([^{}]*)\}} $modules]
if {[llength $blocks] == 0} {
  error "count_top_units: no modules in the statistics"
}
array set module_cells {}
array set module_flops {}
array set module_buffers {}
array set module_ties {}
array set module_macros {}
set instances {}
set lanes 0
foreach {match module types} $blocks {
  set module_cells($module) 0
  set module_flops($module) 0
  set module_buffers($module) 0
  set module_ties($module) 0
  set module_macros($module) 0
  foreach {pair type count} [regexp -all -inline {"([^"]+)":\s*(\d+)} $types] {
    if {[string match sg13g2_* $type]} {
      incr module_cells($module) $count
      if {[string match sg13g2_*df* $type]} {
        incr module_flops($module) $count
      } elseif {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
        incr module_buffers($module) $count
      } elseif {[string match sg13g2_tie* $type]} {
        incr module_ties($module) $count
      }
    } elseif {[string match RM_IHPSG13_* $type]} {
      incr module_macros($module) $count
    } elseif {$module eq "gpc_top" && ($type eq "gpc_lane" || [string match *\$gpc_top.* $type])} {
      lappend instances $type $count
    } elseif {![string match *\$gpc_top.* $type]} {
      error "count_top_units: unmapped cell $type in $module"
    }
  }
}
if {![info exists module_cells(gpc_top)]} {
  error "count_top_units: gpc_top missing from the statistics"
}

# Sum each instance below gpc_top over the modules under its path
# Instances of one module, such as the generate copies, form one unit.
set units {}
array set unit_paths {}
array set unit_cells {}
array set unit_flops {}
array set unit_buffers {}
array set unit_ties {}
array set unit_macros {}
foreach {type count} $instances {
  if {$type eq "gpc_lane"} {
    set lanes $count
    continue
  }
  regexp {^([^$]+)\$gpc_top\.(.+)$} $type -> unit path
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
    set unit_paths($unit) {}
    set unit_cells($unit) 0
    set unit_flops($unit) 0
    set unit_buffers($unit) 0
    set unit_ties($unit) 0
    set unit_macros($unit) 0
  }
  lappend unit_paths($unit) $path
  foreach module [array names module_cells] {
    if {![regexp {^[^$]+\$gpc_top\.(.+)$} $module -> module_path]} {
      continue
    }
    if {$module_path eq $path || [string first "$path." $module_path] == 0} {
      incr unit_cells($unit) $module_cells($module)
      incr unit_flops($unit) $module_flops($module)
      incr unit_buffers($unit) $module_buffers($module)
      incr unit_ties($unit) $module_ties($module)
      incr unit_macros($unit) $module_macros($module)
    }
  }
}

# Add the top's own logic
lappend units gpc_top
set unit_paths(gpc_top) {(own)}
set unit_cells(gpc_top) $module_cells(gpc_top)
set unit_flops(gpc_top) $module_flops(gpc_top)
set unit_buffers(gpc_top) $module_buffers(gpc_top)
set unit_ties(gpc_top) $module_ties(gpc_top)
set unit_macros(gpc_top) $module_macros(gpc_top)

# Check the units against the design total
set total 0
set flops 0
set buffers 0
set ties 0
set macros 0
foreach unit $units {
  incr total $unit_cells($unit)
  incr flops $unit_flops($unit)
  incr buffers $unit_buffers($unit)
  incr ties $unit_ties($unit)
  incr macros $unit_macros($unit)
}
set design_total 0
set design_macros 0
foreach module [array names module_cells] {
  incr design_total $module_cells($module)
  incr design_macros $module_macros($module)
}
if {$total != $design_total || $macros != $design_macros} {
  error "count_top_units: units hold $total cells and $macros macros, the design $design_total and $design_macros"
}
if {$total == 0} {
  error "count_top_units: no cells counted"
}

# Name each unit by its instances, with a wildcard where they differ
proc instance_pattern {paths} {
  set names [lsort -unique [lmap path $paths {regsub -all {\[\d+\]} $path {[*]}}]]
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  set first [lindex $names 0]
  set prefix [string length $first]
  set suffix [string length $first]
  foreach name [lrange $names 1 end] {
    set index 0
    while {$index < $prefix && [string index $name $index] eq [string index $first $index]} {
      incr index
    }
    set prefix $index
    set index 0
    while {$index < $suffix && [string index $name end-$index] eq [string index $first end-$index]} {
      incr index
    }
    set suffix $index
  }
  return "[string range $first 0 [expr {$prefix - 1}]]*[string range $first end-[expr {$suffix - 1}] end]"
}

# Print the units, largest first, with the cells that are not buffers or ties as logic
log "count_top_units: unit module copies cells logic flops buffers ties macros share"
set order {}
foreach unit $units {
  lappend order [list $unit_cells($unit) $unit]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set unit [lindex $entry 1]
  set logic [expr {$unit_cells($unit) - $unit_buffers($unit) - $unit_ties($unit)}]
  set share [format %.1f [expr {100.0 * $unit_cells($unit) / $total}]]
  log "count_top_units: [instance_pattern $unit_paths($unit)] $unit [llength $unit_paths($unit)]\
    $unit_cells($unit) $logic $unit_flops($unit) $unit_buffers($unit) $unit_ties($unit) $unit_macros($unit) $share%"
}
set logic [expr {$total - $buffers - $ties}]
log "count_top_units: not counted, $lanes black-box gpc_lane instances"
log "count_top_units: total cells $total logic $logic flops $flops buffers $buffers ties $ties macros $macros\
  (flatten $flatten)"
