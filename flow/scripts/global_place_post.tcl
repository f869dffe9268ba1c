# After global placement: port registers beside their pins, scan chains, then
# the scan-enable tree

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
