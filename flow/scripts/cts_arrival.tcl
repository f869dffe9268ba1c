# Clock arrivals by corner, shared by the tree hook and the clock report

# Late arrival of the rising clock edge at a pin in one scene, in ps, or
# empty where no clock arrives
proc clock_arrival {pin scene} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] ne $scene || [lindex $tag 4] ne "^"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Clock pins of the flip-flops: memories and clock gates are no sinks of the
# register tree
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Memory instances by master name, and their clock pins by Liberty
proc memory_instances {block} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram7_128x64}} {
      lappend memories $inst
    }
  }
  return $memories
}

proc memory_clock_pins {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
}
