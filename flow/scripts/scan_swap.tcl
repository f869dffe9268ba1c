# Scan flop replacement: every DFFHQN becomes the SDFH of the same drive.
# OpenROAD's scan_replace crashes on ASAP7, so the swap is done in odb.
# SI stays open here; scan_stitch.tcl connects the chains after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  $inst rename "${name}.replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -inline -regexp \
  [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
utl::info FLW 902 "Scan swap: $swapped flops replaced by SDFH, $plain other flops left."
if {$plain > 0} {
  utl::error FLW 903 "$plain flops have no scan equivalent."
}
