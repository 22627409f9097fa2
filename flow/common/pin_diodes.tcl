# Antenna diodes beside macro pins and beside the gates that a hardened block drives
#
# The abstracts of the SRAMs and of the lane carry no metal and no gates of their own, so check_antennas and
# repair_antennas judge a net that crosses a macro's edge on the wires outside it alone. The kit's rule counts
# the metal on both sides against the gates behind the pin, and a driver or diode protects those gates only from
# the metal layer on which it joins them. A diode beside the pin, joined on a low metal, protects the gates
# inside the macro from the top's wire, and a diode beside each gate that a lane output drives protects that
# gate from the lane's wire behind the output. An SRAM's own wire behind an input takes up to 41% of the rule.
#
# pin_diodes::place puts an sg13g2_antennanp beside each pin that it is given, named for the pin, and leaves it
# PLACED for the caller's legalization; it skips a pin whose diode already stands, so each later stage that
# adds cells calls it again on the same list. The top sets its SRAMs' diodes in their bands itself (bands.tcl),
# under the same names, since the legalizer would take them out of the closed bands, far from their pins.

namespace eval pin_diodes {
  variable master_name sg13g2_antennanp
}

# The diode's name for an instance pin
proc pin_diodes::name {prefix iterm} {
  return ${prefix}_[regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
}

# A signal or clock pin that has a net
proc pin_diodes::is_signal {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
    && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Input pins of the given block instances (SRAMs and hardened blocks), but those whose names match a pattern in
# skip: before the clock tree a clock pin is left out, since a diode on a clock net would be a sink of the tree
proc pin_diodes::macro_inputs {insts {skip {}}} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![pin_diodes::is_signal $iterm]} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern $name]} {
          set skipped 1
        }
      }
      if {!$skipped} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The standard-cell input pins that the outputs of the given instances drive, diodes apart
proc pin_diodes::driven_gates {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || ![pin_diodes::is_signal $iterm]} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set type [[[$sink getInst] getMaster] getType]
        if {[$sink getIoType] eq "INPUT" && [string match CORE* $type] && $type ne "CORE_ANTENNACELL"} {
          lappend pins $sink
        }
      }
    }
  }
  return $pins
}

# The instances whose master is a block (SRAMs and hardened blocks), whose names match the pattern
proc pin_diodes::blocks {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Put a diode beside each pin; returns the number of diodes made. A diode that stands on another net, after a
# stage rewired its pin, is joined to the pin's net again.
proc pin_diodes::place {pins prefix} {
  variable master_name
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "pin diodes: no $master_name in the libraries"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set made 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set name [pin_diodes::name $prefix $iterm]
    set diode [$block findInst $name]
    if {$diode ne "NULL"} {
      set pin [$diode findITerm A]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        puts "pin diodes: $name joined to [$net getName] again"
      }
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      # Outside the block, off the edge nearest the pin
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
      set gaps [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      switch $edge {
        west {set x [expr {[$box xMin] - $width}]}
        east {set x [$box xMax]}
        south {set y [expr {[$box yMin] - $height}]}
        north {set y [$box yMax]}
      }
    } else {
      set x [$box xMin]
      set y [$box yMin]
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr made
  }
  return $made
}

# Remove the diodes of the prefix whose net a later stage took away; returns their number
proc pin_diodes::sweep {prefix} {
  set swept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  return $swept
}
