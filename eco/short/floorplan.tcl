# Short outline, floorplan: the full-size design's globally placed database
# (the frozen scan netlist with its chains and port registers) in an outline
# without the north strip. Pins keep their coordinates; rows, taps, macros and
# the power grid are made again for the shorter core by the frozen design's
# own scripts.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set strip $::env(ECO_NORTH_STRIP)
set row_pair 0.54
if {abs($strip / $row_pair - round($strip / $row_pair)) > 1e-6} {
  utl::error FLW 980 "The north strip of $strip um is not a whole number of row pairs."
}
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [expr {[um [$die yMax]] - $strip}]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [expr {[um [$core yMax]] - $strip}]]
utl::info FLW 981 "Die [um [$die dx]] x [um [$die dy]] um becomes\
  [format %.3f [expr {[lindex $die_box 2] - [lindex $die_box 0]}]] x\
  [format %.3f [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] um."

# Every signal pin must lie in the short die and be fixed. The supply pins
# are the M9 straps, which the grid makes again.
set short_top [expr {round([lindex $die_box 3] * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] > $short_top} {
      utl::error FLW 982 "Pin [$bterm getName] reaches above the short die."
    }
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 983 "Pin [$bterm getName] is not fixed, so it could move."
    }
  }
}

# Old taps and power grid go; rows follow the new core
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set swires 0
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
      incr swires
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
        incr supply_pins
      }
    }
  }
}
utl::info FLW 984 "Removed $taps taps, $swires special wires and $supply_pins supply pins of the full-size grid."

initialize_floorplan -die_area $die_box -core_area $core_box -site $::env(PLACE_SITE)
if {[env_var_exists_and_non_empty MAKE_TRACKS]} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

# Macros by the frozen placement script, then taps and the grid. The macros
# are unplaced first, since place_macro reports a macro that stays where it
# was as overlapping itself.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
  }
}
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen

# Standard cells keep their full-size places as the placer's start; those
# now above the core are moved under it.
set moved 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set top [expr {[$core yMax] - [$master getHeight]}]
  if {$y > $top} {
    $inst setLocation $x $top
    incr moved
  }
}
utl::info FLW 985 "Moved $moved cells from the strip under the new north edge."

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
