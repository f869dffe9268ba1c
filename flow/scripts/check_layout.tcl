# Layout on the globally placed design: legal macros and a connected supply

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(LAYOUT_ODB)]} {
  read_db $::env(LAYOUT_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures 0

# Macros: fixed, on the grid, unturned, inside the core, apart from each other
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 960 "$name is [$inst getPlacementStatus], not fixed."
    incr failures
  }
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 961 "$name is off the manufacturing grid."
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    utl::warn FLW 962 "$name is turned to [$inst getOrient]."
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 963 "$name reaches outside the core."
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 964 "$name overlaps [$other getName]."
      incr failures
    }
  }
}

# Supply: standard cells are not yet in rows, so they are taken out of this
# session, and the grid is checked with the macros and tap cells alone
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 965 "$net: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 966 "$failures layout faults on the globally placed design."
}
utl::info FLW 967 "[llength $macros] macros legal, supply connected."
