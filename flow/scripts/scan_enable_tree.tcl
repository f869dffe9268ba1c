# Scan-enable buffer tree, built by location once the registers have a place
#
# Timing-driven global placement buffers scan_en like any other net, by an
# estimate that came out under the extracted slew on long leaf nets. Here the
# tree is made again on purpose: its leaves are clusters of at most
# SCAN_ENABLE_LEAF_LOADS loads within SCAN_ENABLE_LEAF_SPAN um (half perimeter),
# each behind a buffer at its centre, and every upper buffer drives at most
# SCAN_ENABLE_FANOUT buffers of the level below.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set leaf_loads [expr {[info exists ::env(SCAN_ENABLE_LEAF_LOADS)] ? $::env(SCAN_ENABLE_LEAF_LOADS) : 32}]
set leaf_span [expr {[info exists ::env(SCAN_ENABLE_LEAF_SPAN)] ? $::env(SCAN_ENABLE_LEAF_SPAN) : 50}]
set fanout [expr {[info exists ::env(SCAN_ENABLE_FANOUT)] ? $::env(SCAN_ENABLE_FANOUT) : 8}]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set upper_master [$db findMaster BUFx6f_ASAP7_75t_L]

# The net behind the port buffer
set root [[$block findBTerm scan_en] getNet]
while {[llength [$root getITerms]] == 1} {
  set iterm [lindex [$root getITerms] 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
    break
  }
  set root [[$inst findITerm Y] getNet]
}

# Loads behind the buffers that placement added
set loads {}
set old_buffers {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    set box [$inst getBBox]
    lappend loads [list $iterm \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Clusters by halving along the longer side of their box
proc half_perimeter {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clusters {items count span} {
  if {[llength $items] <= $count && [half_perimeter $items] <= $span} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [clusters [lrange $sorted $half end] $count $span]]
}

# One buffer for each cluster, at the centre of its loads
proc drive {block master level index items} {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
  set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
  set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

set huge [expr {1 << 40}]
set level 1
set items $loads
set groups [clusters $items $leaf_loads [expr {$leaf_span * $dbu}]]
set leaf_sizes [lmap group $groups {llength $group}]
set leaf_spans [lmap group $groups {expr {[half_perimeter $group] / double($dbu)}}]
while {1} {
  set master [expr {$level == 1 ? $leaf_master : $upper_master}]
  set next {}
  set index 0
  foreach group $groups {
    lappend next [drive $block $master $level $index $group]
    incr index
  }
  utl::info FLW 946 "Scan enable: level $level has [llength $next] buffers."
  set items $next
  incr level
  if {[llength $items] <= $fanout} {
    break
  }
  set groups [clusters $items $fanout $huge]
}
foreach item $items {
  [lindex $item 0] connect $root
}

utl::info FLW 947 "Scan enable: [llength $loads] loads, [llength $old_buffers] placement buffers\
  removed, a tree of [expr {$level - 1}] levels below the port buffer with [llength $leaf_sizes] leaves\
  of [tcl::mathfunc::min {*}$leaf_sizes] to [tcl::mathfunc::max {*}$leaf_sizes] loads and up to\
  [format %.1f [tcl::mathfunc::max {*}$leaf_spans]] um of half perimeter; [llength $items] buffers on the root."
