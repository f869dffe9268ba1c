# Memory clock pins come off clk, so that the tree is built for the registers alone

source [file join [file dirname [info script]] cts_arrival.tcl]

# The platform's clock wire is 51 ohm/um, and the tree is routed on M4 to M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set memories [memory_instances $block]
if {[llength $memories] != 11 || [llength [find_macros]] != 11} {
  utl::error FLW 970 "Expected 11 memories, found [llength $memories] of [llength [find_macros]] macros."
}

# A memory clocked behind a gate would lose its gate when it is hung on the tree again
set ::memory_clock_pins {}
foreach inst $memories {
  foreach pin [memory_clock_pins $inst] {
    set name [get_property $pin lib_pin_name]
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 971 "[$inst getName]/$name is not on clk."
    }
    $iterm disconnect
    lappend ::memory_clock_pins [list [$inst getName] $name]
  }
}
utl::info FLW 972 "[llength $::memory_clock_pins] clock pins of [llength $memories] memories taken off clk."
