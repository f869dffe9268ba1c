# A placed design broken once for each floorplan and scan target, which
# scripts/check_floorplan.tcl must report under each of these rules
# (MAX_ROUTING_LAYER is raised in a copy of flow/config.mk for layers):
# rules: utilization slvt keep-out orientation pins layers test-enable scan

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

proc first_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Core a fifth narrower, so the same cells fill more of it
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMax] - [$core dx] / 5}] [$core yMax]]

# Every third logic cell swapped to its SLVT twin
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_L$} $name -> base] && [incr index] % 3 == 0} {
    set twin [[ord::get_db] findMaster ${base}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# A transpose bank raised to the top of the core
set bank [first_macro $block *transpose_1*]
$bank setLocation [lindex [$bank getLocation] 0] [expr {[$core yMax] - [[$bank getMaster] getHeight]}]

# A mask memory turned on its side, and a transpose bank facing away from its channel
[first_macro $block *band_limit*] setOrient R90
set bank [first_macro $block *transpose_2*]
$bank setOrient [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]

# An input pin moved to the north edge
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 48}] \
  [expr {[$die xMax] / 2 + 24}] [$die yMax]

# A clock gate's test pin tied low
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] bad_tie]
    set net [odb::dbNet_create $block bad_tie_net]
    [$tie findITerm L] connect $net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $net
    break
  }
}

# A scan register taken out of its chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
