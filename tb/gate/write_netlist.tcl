# Netlist of one database for the gate-level benches

read_db $::env(GATE_ODB)

# Test edits, if any, go in before the netlist is written
if {[info exists ::env(GATE_EDITS)]} {
  foreach edit $::env(GATE_EDITS) {
    source $edit
  }
}

# Taps and other cells without signal pins stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(GATE_NETLIST)
