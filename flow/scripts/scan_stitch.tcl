# Scan chains by location, after global placement
#
# The scan registers are cut into one vertical strip for each pair of scan
# pins, in order from the west. Each chain runs up the west half of its strip
# and back down the east half, so that it starts and ends near its own pins.
# SDFH has only QN, so the data is inverted at every hop.

package require json::write

set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "No port $name."
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net behind any port buffers that global placement has added
proc buffered {net} {
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The tie cell that holds a scan output low in the RTL, and the net it drives
proc tie_net {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      utl::error FLW 941 "No driver on [$net getName]."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return [list $inst $net]
    }
    if {![string match BUF* $master]} {
      utl::error FLW 942 "[$net getName] is already driven by $master."
    }
    set net [[$inst findITerm A] getNet]
  }
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_enable [buffered [port_net $block scan_en]]

# Scan pin pairs from west to east
set pairs {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pairs [list [$box xMin] $chain]
}
set chains [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers [list $inst {*}[centre $inst]]
  }
}
set registers [lsort -integer -index 1 $registers]
set count [llength $registers]
if {$count < [llength $chains]} {
  utl::error FLW 943 "$count scan registers for [llength $chains] chains."
}

set report {}
set index 0
foreach chain $chains {
  set first [expr {$index * $count / [llength $chains]}]
  set last [expr {($index + 1) * $count / [llength $chains] - 1}]
  set strip [lrange $registers $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set net [buffered [port_net $block "scan_in\[$chain\]"]]
  set names {}
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
    lappend names [json::write string [$inst getName]]
  }

  # The tie cell on scan_out gives way to an AND of the chain's last QN with
  # scan_en. The last register may have no reset, and the gate keeps scan_out
  # low outside shift as the RTL's tie did, so it is never unknown after reset.
  lassign [tie_net [port_net $block "scan_out\[$chain\]"]] tie tied
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  odb::dbInst_destroy $tie
  lassign [$inst getLocation] last_x last_y
  $gate setLocation $last_x $last_y
  $gate setPlacementStatus PLACED

  # A tied output got no port buffer, so the gate drives the pin through one
  if {[llength [$tied getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $tied
    set pin_box [[lindex [[lindex [$tied getBTerms] 0] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
  } else {
    [$gate findITerm Y] connect $tied
  }

  lappend report [json::write object \
    scan_in [json::write string "scan_in\[$chain\]"] \
    scan_out [json::write string "scan_out\[$chain\]"] \
    registers [json::write array {*}$names]]
  incr index
}

set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file [json::write object chains [json::write array {*}$report]]
close $file
utl::info FLW 944 "Scan: $count registers in [llength $chains] chains of\
  [expr {$count / [llength $chains]}] to [expr {($count + [llength $chains] - 1) / [llength $chains]}]."
