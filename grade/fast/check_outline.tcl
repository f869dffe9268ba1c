# The grade's outline against dpac's: die, core, and every signal port's
# layer and shapes must be the same in FAST_ODB as in REFERENCE_ODB.
# Prints PASS or FAIL lines and ends with an error on any FAIL.
#   REFERENCE_ODB  dpac's final database
#   FAST_ODB       the grade's database (floorplan or later)

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
proc ports {block} {
  set table [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
      }
    }
    dict set table [$bterm getName] [lsort $shapes]
  }
  return $table
}

set reference [open_block $::env(REFERENCE_ODB)]
set fast [open_block $::env(FAST_ODB)]
set failures 0
proc verdict {ok rule text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

foreach {rule getter} {die getDieArea core getCoreArea} {
  set want [box_text [$reference $getter]]
  set have [box_text [$fast $getter]]
  verdict [expr {$want eq $have}] $rule "dpac $want, grade $have (database units)"
}

set want [ports $reference]
set have [ports $fast]
set moved {}
foreach name [lsort -dictionary [dict keys $want]] {
  if {![dict exists $have $name]} {
    lappend moved "$name missing"
  } elseif {[dict get $want $name] ne [dict get $have $name]} {
    lappend moved "$name [dict get $want $name] -> [dict get $have $name]"
  }
}
foreach name [lsort -dictionary [dict keys $have]] {
  if {![dict exists $want $name]} { lappend moved "$name not in dpac" }
}
verdict [expr {[llength $moved] == 0}] pins \
  "[dict size $want] ports of dpac, [dict size $have] of the grade, [llength $moved] differ"
foreach line $moved { puts "  $line" }
if {$failures} {
  error "$failures outline rules failed"
}
