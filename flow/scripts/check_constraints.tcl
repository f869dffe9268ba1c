# One SDC on the globally placed design: no name in it may match nothing,
# and with CHECK_SETUP set, no endpoint may be left unconstrained

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
if {[llength $warnings] > 0} {
  utl::error FLW 950 "$::env(CHECK_SDC): [llength $warnings] warnings while reading it."
}

if {$::env(CHECK_SETUP) && ![check_setup -verbose]} {
  utl::error FLW 951 "$::env(CHECK_SDC): check_setup reports unconstrained or unclocked paths."
}
utl::info FLW 952 "$::env(CHECK_SDC): clean."
