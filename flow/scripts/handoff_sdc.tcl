# Hand-off SDC of one mode (HANDOFF_MODE), with the port delays as numbers

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set database $::env(RESULTS_DIR)/6_final.odb

read_db $database
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc references {text} {
  return [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
}

# Early and late arrival of the rising edge at a pin in one scene, in ps
proc arrival_window {pin scene} {
  set window {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $scene || [lindex $tag 4] ne "^"} continue
      lappend window [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {$window eq {}} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$window] [tcl::mathfunc::max {*}$window]]
}

# Folder of the mode constraints: constraints, or a grade's own folder
set constraints [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]
set body $::env(OBJECTS_DIR)/handoff_$mode.sdc
if {$mode eq "func"} {
  # With the tree built, the constraints give every port delay a reference
  # pin: the clock pin of the register nearest the mean arrival at both
  # corners. write_sdc keeps that pin and writes the budgets as numbers, so
  # the copy needs no helper of the sign-off command.
  set ::clock_tree_built 1
  read_sdc $constraints/dpac_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $body
  set text [read_text $body]
  set found [references $text]
} else {
  # With scan_en held at 1, OpenSTA passes no clock edge through the kit's
  # clock gates and leaves every gated register unclocked, so the helper's
  # mean in this mode would count the free-running registers alone. The
  # delays count instead from the free-running register nearest the
  # functional mode's mean at both corners: they are read here before the
  # tree counts, written, and read again with that pin.
  read_sdc $constraints/dpac_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $body
  sta::worst_slack -max

  set functional_mean {}
  foreach line [split [read_text $out/dpac_func.sdc] \n] {
    if {[regexp {^#\s+(\S+): mean arrival ([-\d.]+) ps} $line -> corner mean]} {
      dict set functional_mean $corner $mean
    }
  }
  if {[dict size $functional_mean] != [llength $::env(CORNERS)]} {
    utl::error FLW 975 "No mean arrival of each corner in $out/dpac_func.sdc."
  }
  source [file join [file dirname [info script]] cts_arrival.tcl]
  set best {}
  foreach pin [register_clock_pins] {
    set offset 0.0
    foreach corner $::env(CORNERS) {
      set window [arrival_window $pin $corner]
      if {$window eq {}} {
        set offset {}
        break
      }
      set middle [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
      set offset [expr {max($offset, abs($middle - [dict get $functional_mean $corner]))}]
    }
    if {$offset ne {} && ($best eq {} || $offset < [lindex $best 0])} {
      set best [list $offset [get_full_name $pin]]
    }
  }
  if {$best eq {}} {
    utl::error FLW 974 "No register with a clock in mode $mode."
  }
  set found [list "-reference_pin \[get_pins {[lindex $best 1]}\]"]
  set text {}
  set delays {}
  foreach line [split [read_text $body] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      set line [regsub { \[get_ports } $line " [lindex $found 0] \[get_ports "]
      lappend delays $line
    }
    lappend text $line
  }
  set text [join $text \n]
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  set delay_file $::env(OBJECTS_DIR)/handoff_${mode}_delays.sdc
  set handle [open $delay_file w]
  puts $handle [join $delays \n]
  close $handle
  read_sdc $delay_file
}

# One reference pin for every port delay
set delays [regexp -all {set_(input|output)_delay } $text]
if {[llength $found] != 1 || [llength [references $text]] != 1 || $delays == 0} {
  utl::error FLW 976 "Expected one reference pin in $delays port delays, found [llength [references $text]]."
}
regexp {\{([^\}]+)\}} [lindex $found 0] -> reference_name
set reference [get_pins $reference_name]
sta::worst_slack -max

set source_name [string map [list "[pwd]/" ""] $database]
set nearest "the register pin nearest the mean clock arrival of the block's registers:"
if {$mode ne "func"} {
  set nearest "the free-running register pin nearest the functional mode's mean arrival:"
}
set header [list \
  "# Hand-off constraints of dpac, mode $mode, written by flow/scripts/handoff_sdc.tcl" \
  "# from $source_name with [string map [list "[pwd]/" ""] $::env(HANDOFF_SPEF)]." \
  "# Every port delay counts from the rising clock at $reference_name," \
  "# $nearest"]
foreach corner $::env(CORNERS) {
  lassign [arrival_window $reference $corner] early late
  set line [format "%s: this pin %.1f to %.1f ps, midpoint %.1f ps" \
    $corner $early $late [expr {($early + $late) / 2}]]
  if {$mode eq "func"} {
    set line [format "%s: mean arrival %.1f ps; %s" $corner [mean_clock_arrival clk $corner] \
      [string range $line [string length "$corner: "] end]]
  }
  lappend header "#   $line"
  utl::info FLW 977 "Mode $mode, $line."
}
if {$mode ne "func"} {
  lappend header "# With scan_en held at 1, OpenSTA passes no clock through the clock gates and" \
    "# leaves the gated registers unclocked."
}
lappend header "# With them the routed database reads:"
foreach corner $::env(CORNERS) {
  set line [format "%s: setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  lappend header "#   $line"
  utl::info FLW 979 "Mode $mode, $line."
}

set handle [open $out/dpac_$mode.sdc w]
puts $handle [join $header \n]
puts -nonewline $handle $text
close $handle
utl::info FLW 978 "Wrote $out/dpac_$mode.sdc, reference $reference_name."
