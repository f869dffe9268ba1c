# After global placement of the short outline: port registers beside their
# pins again and the scan-enable tree made for the new places. The chains keep
# the full-size layout's order.

source [file join [file dirname [info script]] ../../flow/scripts/port_registers.tcl]
source [file join [file dirname [info script]] ../../flow/scripts/scan_enable_tree.tcl]
