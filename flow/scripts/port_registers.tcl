# Port registers next to their pins, after global placement
#
# Global placement pulls the input registers towards the ingress logic, some
# 50 um from the west pins. We move each port register (and the inverter
# behind an output register's QN) beside its pin and leave them PLACED, so that
# legalization puts them on the nearest free sites.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers fed by the net, through buffers
proc input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[input_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The register behind the net, and the buffers and inverters on the way
proc output_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {[is_repeater $inst]} {
      set chain [output_chain [[$inst findITerm A] getNet]]
      if {[llength $chain] > 0} {
        return [concat $chain [list $inst]]
      }
    }
    return {}
  }
  return {}
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  lassign [pin_centre $bterm] pin_x pin_y
  if {[string match in_* $name]} {
    set insts [input_registers $net]
    set x [expr {[$core xMin] + $inset}]
  } elseif {[string match out_* $name]} {
    set insts [output_chain $net]
    set x [expr {[$core xMax] - $inset - 2 * $dbu}]
  } else {
    continue
  }
  if {[llength $insts] == 0} {
    utl::error FLW 980 "No register behind port $name."
  }
  foreach inst $insts {
    $inst setLocation $x $pin_y
    incr moved
  }
}
utl::info FLW 981 "$moved port registers and their repeaters moved beside their pins."
