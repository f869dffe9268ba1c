# After global placement: port registers beside their pins, then scan chains

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
