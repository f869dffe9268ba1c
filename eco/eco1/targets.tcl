# ECO 1's cell and pin targets: an outline's ECO database against its base

package require json
set file [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set file [open $::env(ECO1_CHAINS)]
set chains [dict get [json::json2dict [read $file]] chains]
close $file

# Cells without filler and taps: master, place and pin connections
proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [lsort -stride 2 $pins]]
  }
  return $cells
}

proc pins {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO1_BASE_ODB)
set base_block [[$base_db getChip] getBlock]
set before [cells $base_block]
set base_pins [pins $base_block]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO1_ODB)
set eco_block [[$eco_db getChip] getBlock]
set after [cells $eco_block]
set eco_pins [pins $eco_block]

# Differences
set added {}
set removed {}
set moved {}
set resized {}
set rewired {}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient connections
  lassign $cell now_master now_location now_orient now_connections
  if {$location ne $now_location || $orient ne $now_orient} {
    lappend moved $name
  }
  if {$master ne $now_master} {
    lappend resized $name
  }
  if {$connections ne $now_connections} {
    lappend rewired $name
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set changed_pins {}
dict for {name shapes} $base_pins {
  if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $shapes} {
    lappend changed_pins $name
  }
}
dict for {name shapes} $eco_pins {
  if {![dict exists $base_pins $name]} {
    lappend changed_pins $name
  }
}

# Targets
set failures {}
set registers [lmap entry [dict get $patch registers] {dict get $entry name}]
set swept [lsort [lmap entry [dict get $patch swept] {dict get $entry name}]]
set chained {}
foreach chain $chains {
  lappend chained {*}[dict get $chain registers]
}
foreach name $registers {
  if {[lsearch -exact $added $name] < 0} {
    lappend failures "new register $name is not in the ECO database"
  }
  if {[lsearch -exact $chained $name] < 0} {
    lappend failures "new register $name is in no scan chain"
  }
}
foreach name [dict get $patch cells] {
  set name [dict get $name name]
  if {[lsearch -exact $added $name] < 0} {
    lappend failures "new cell $name is not in the ECO database"
  }
}
if {[lsort $removed] ne $swept} {
  lappend failures "removed cells ([join [lsort $removed] {, }]) are not the patch's swept list ([join $swept {, }])"
}
if {[llength $moved]} {
  lappend failures "[llength $moved] start cells moved: [join [lrange $moved 0 9] {, }]"
}
if {[llength $resized]} {
  lappend failures "[llength $resized] start cells resized: [join [lrange $resized 0 9] {, }]"
}
if {[llength $changed_pins]} {
  lappend failures "pins changed: [join $changed_pins {, }]"
}

# Report, with the names that the sign-off's frozen table must list
set hold [lsearch -all -inline -glob $added *eco1_hold*]
set gates [lmap name $added {
  expr {$name in $registers || $name in $hold ? [continue] : $name}
}]
set file [open $::env(ECO1_REPORT) w]
puts $file "ECO 1 targets: $::env(ECO1_ODB) against $::env(ECO1_BASE_ODB)"
puts $file "  registers added     [llength $registers] (in a scan chain: [llength [lmap name $registers {expr {$name in $chained ? $name : [continue]}}]])"
puts $file "  gates added         [llength $gates]"
puts $file "  hold buffers added  [llength $hold]"
puts $file "  cells removed       [llength $removed] (swept list [llength $swept])"
puts $file "  start cells moved   [llength $moved]"
puts $file "  start cells resized [llength $resized]"
puts $file "  start cells rewired [llength $rewired]"
puts $file "  ports changed       [llength $changed_pins] of [dict size $base_pins]"
foreach {title names} [list "Registers added" $registers "Gates added" $gates "Hold buffers added" $hold \
    "Cells removed" [lsort $removed] "Start cells rewired" [lsort $rewired]] {
  puts $file "\n$title"
  foreach name $names {
    if {[dict exists $after $name]} {
      lassign [dict get $after $name] master location
    } elseif {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
    } else {
      lassign {missing {}} master location
    }
    puts $file [format "  %-56s %-24s %s" $name $master $location]
  }
}
foreach failure $failures {
  puts $file "FAIL $failure"
  puts "FAIL $failure"
}
close $file
if {[llength $failures]} {
  puts "ECO 1 targets FAILED ([llength $failures]), see $::env(ECO1_REPORT)"
  exit 1
}
puts "ECO 1 targets PASSED: [llength $registers] registers, [llength $gates] gates and [llength $hold] hold buffers\
  added, [llength $removed] swept cells removed, [llength $rewired] start cells rewired, none moved or resized, pins unchanged"
