# Two scan faults for the shift bench to find: the scan inputs of two
# registers in different chains swapped, and one link of a third chain cut

package require json

set block [ord::get_db_block]
set file [open $::env(GATE_CHAINS)]
set chains [dict get [json::json2dict [read $file]] chains]
close $file

proc chain_register {block chains index position} {
  foreach chain $chains {
    if {[dict get $chain scan_in] eq "scan_in\[$index\]"} {
      set name [lindex [dict get $chain registers] $position]
      if {$name eq {} || [$block findInst $name] eq "NULL"} {
        utl::error FLW 993 "No register at position $position of chain $index."
      }
      return [$block findInst $name]
    }
  }
  utl::error FLW 994 "No chain on scan_in\[$index\]."
}

# Chains 3 and 9 swap their tails
set first [[chain_register $block $chains 3 100] findITerm SI]
set second [[chain_register $block $chains 9 200] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Chain 12 loses its 51st link and shows an unknown value from there on
[[chain_register $block $chains 12 50] findITerm SI] disconnect

utl::info FLW 995 "Scan inputs swapped in chains 3 and 9, chain 12 cut."
