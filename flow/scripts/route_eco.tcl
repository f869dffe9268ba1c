# ECO on the routed database: split the nets over a slew or capacitance limit,
# give a memory group faster drivers where the routed wires left its clock
# under the floor, repair hold on the extraction if asked, then route the
# changed nets again in the whole block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
file delete -force $::env(RESULTS_DIR)/5_eco_routed.txt $::env(RESULTS_DIR)/5_eco_check.txt

# Failing nets, from the extraction check
set list [open $::env(RESULTS_DIR)/$::env(ECO_NETS)]
set names [split [string trim [read $list]] \n]
close $list
set hold [expr {[env_var_exists_and_non_empty ECO_HOLD] && $::env(ECO_HOLD)}]
set advance [expr {[env_var_exists_and_non_empty ECO_MEMORY_FLOOR]}]
if {[llength $names] == 0 && !$hold && !$advance} {
  utl::info FLW 979 "No net over a limit: the routed database is kept."
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  exit 0
}

remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
set changed {}
set buffers {}

# Timing on the extraction of the routed block, at both corners and with
# scan_en free, for the memory clock check and the hold repair
if {$hold || $advance} {
  set_dont_use $::env(DONT_USE_CELLS)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_HOLD_SDC)
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach corner $::env(CORNERS) {
    utl::info FLW 993 "Before the ECO's changes at $corner:\
      setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps."
  }
}

# Memory clocks on the extraction. The tree step chose each memory group's
# tap and driver on estimates, with an allowance for routing. A group that
# the routed wires left under the floor at FF gets the SLVT flavour of its
# drivers: the same footprint and pins, so no wire changes and the
# extraction stays exact, and a faster driver clocks the memories earlier.
# A group still under the floor is reported, and the clock report fails.
set swapped {}
if {$advance} {
  source [file join [file dirname [info script]] cts_arrival.tcl]
  proc group_advances {block} {
    sta::worst_slack -max
    set mean [mean_arrival [register_clock_pins] fast]
    set result [dict create]
    foreach inst [memory_instances $block] {
      foreach pin [memory_clock_pins $inst] {
        set group [lindex [split [$inst getName] /] 0]
        set value [expr {$mean - [clock_arrival $pin fast]}]
        if {![dict exists $result $group] || $value < [dict get $result $group]} {
          dict set result $group $value
        }
      }
    }
    return $result
  }
  set drivers [dict create]
  foreach inst [memory_instances $block] {
    foreach pin [memory_clock_pins $inst] {
      set group [lindex [split [$inst getName] /] 0]
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        if {![dict exists $drivers $group] || [$iterm getInst] ni [dict get $drivers $group]} {
          dict lappend drivers $group [$iterm getInst]
        }
      }
    }
  }
  set before [group_advances $block]
  dict for {group least} $before {
    if {$least >= $::env(ECO_MEMORY_FLOOR)} {
      utl::info FLW 1010 "Memory clock $group: advance [format %.1f $least] ps at FF on the extraction."
      continue
    }
    foreach driver [dict get $drivers $group] {
      set name [[$driver getMaster] getName]
      set faster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL]
      set master [[ord::get_db] findMaster $faster]
      if {$faster eq $name || $master eq "NULL"} {
        continue
      }
      $driver swapMaster $master
      dict set masters [$driver getName] $faster
      lappend swapped $driver
    }
  }
  if {[llength $swapped]} {
    set after [group_advances $block]
    dict for {group least} $before {
      if {$least >= $::env(ECO_MEMORY_FLOOR)} {
        continue
      }
      set now [dict get $after $group]
      set report [expr {$now >= $::env(ECO_MEMORY_FLOOR) ? "info" : "warn"}]
      utl::$report FLW 1013 "Memory clock $group: advance [format %.1f $least] ps at FF on the extraction,\
        under the floor of $::env(ECO_MEMORY_FLOOR) ps; with SLVT drivers [format %.1f $now] ps."
    }
  }
}

# Hold repair on the extraction. The flow repaired hold to the same margin on
# estimates, and the routed wires took part of it away.
if {$hold} {
  set margin $::env(HOLD_SLACK_MARGIN)
  if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set margin $::env(ECO_HOLD_MARGIN)
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose

  foreach corner $::env(CORNERS) {
    utl::info FLW 994 "After hold repair at $corner, new nets estimated:\
      setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps."
  }

  # New and resized cells move and their nets are routed again
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
      if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
      }
      incr resized
    }
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
        lappend changed $net
      }
    }
  }
  utl::info FLW 995 "Hold repair: [expr {[llength $buffers] - $resized}] cells added, $resized resized,\
    [llength $changed] nets to route."
}
if {[llength $buffers] == 0 && [llength $names] == 0} {
  if {[llength $swapped] == 0} {
    utl::info FLW 996 "Nothing to change: the routed database is kept."
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
    exit 0
  }
  # Flavour swaps only: no wire changes, so the fill goes back as it was
  utl::info FLW 1017 "[llength $swapped] cells swapped for their SLVT flavour, no wire changed."
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_eco.odb
  exit 0
}

# Split each net's loads in two halves along the longer side of their box,
# each half behind a new buffer at its centre
set dbu [$block getDbUnitsPerMicron]
foreach name $names {
  set net [$block findNet $name]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} {
    utl::warn FLW 986 "Net $name has [llength $loads] loads and is not split."
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  if {$net ni $changed} {
    lappend changed $net
  }
  foreach group [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) \
      -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
      -buffer_name eco_buffer -net_name eco_net]]
    lappend buffers $inst
    lappend changed [[$inst findITerm Y] getNet]
  }
  utl::info FLW 987 "Net $name split into $half and [llength $group] loads."
}

# Only the new and resized cells may move
source [file join [file dirname [info script]] eco_place.tcl]

# Wires of the changed nets, routed again in the whole block
source [file join [file dirname [info script]] eco_route.tcl]
