# The register behind out_line_end fed from its own output, so that it
# loses its reset and keeps the unknown value it starts with

set block [ord::get_db_block]
set net [[$block findBTerm out_line_end] getNet]

# Back through buffers and inverters to the register
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    utl::error FLW 996 "No driver on [$net getName]."
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    break
  }
  if {![regexp {^(BUF|INV)} $master]} {
    utl::error FLW 997 "out_line_end comes from $master, not from a register."
  }
  set net [[$inst findITerm A] getNet]
}

set data [$inst findITerm D]
$data disconnect
$data connect [[$inst findITerm QN] getNet]
utl::info FLW 998 "Reset path of [$inst getName] removed."
