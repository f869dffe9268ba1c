# Macro placement along the data flow, west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Macros sit on whole sites and M5 tracks in x, and on whole rows and M4 tracks in y
set x_grid 0.432
set y_grid 2.16

# Rows narrower than 14 um beside a macro get no tap cells, so every gap
# between a macro and a core edge or another macro is either 0 or at least this.
set min_gap 14.0

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_matching {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set transpose_1 [macros_matching $block fakeregfile_128x64 *transpose_1*]
set transpose_2 [macros_matching $block fakeregfile_128x64 *transpose_2*]
set masks [macros_matching $block fakeram7_128x64 *band_limit*]
set expected [expr {[llength $transpose_1] + [llength $transpose_2] + [llength $masks]}]
if {[llength $transpose_1] != 4 || [llength $transpose_2] != 4 || [llength $masks] != 3
    || [llength [find_macros]] != $expected} {
  utl::error FLW 920 "Expected 4 + 4 transpose and 3 mask macros, found\
    [llength $transpose_1] + [llength $transpose_2], [llength $masks] of [llength [find_macros]]."
}

# Transpose channel: about five hold buffers for each macro input, at the
# placement density, along the height of the two stacked macros
lassign [size_of [lindex $transpose_1 0]] bank_width bank_height
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set bank_inputs 0
foreach mterm [[[lindex $transpose_1 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr bank_inputs
  }
}
set buffer_width [expr {4 * $bank_inputs * 5 * $buffer_area / $::env(PLACE_DENSITY) / (2 * $bank_height)}]
set channel [expr {ceil(max($min_gap, $buffer_width) / $x_grid) * $x_grid}]
set transpose_width [expr {2 * $bank_width + $channel}]
utl::info FLW 921 "Transpose channel [format %.2f $channel] um\
  ([format %.2f $buffer_width] um of buffers for $bank_inputs inputs a bank)."

# Each transpose is two columns of two banks, flush with the south edge. The
# west column is mirrored so that both columns face their pins into the channel.
proc place_transpose {banks x y channel} {
  lassign [size_of [lindex $banks 0]] width height
  foreach {inst column row} [list \
      [lindex $banks 0] 0 0 [lindex $banks 1] 0 1 [lindex $banks 2] 1 0 [lindex $banks 3] 1 1] {
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place $inst [expr {$x + $column * ($width + $channel)}] [expr {$y + $row * $height}] $orientation
  }
}

# First transpose about a quarter of the way across
set transpose_1_x [snap [expr {$core_lx + 0.25 * $core_width - $transpose_width / 2}] $x_grid]
place_transpose $transpose_1 $transpose_1_x $core_ly $channel
set transpose_1_ux [expr {$transpose_1_x + $transpose_width}]

# Mask memories near the middle, stacked against the south edge, pins facing
# west to the band-limit logic, with room for its buffers beside the first transpose.
# A mask macro's lowest pin (rd_out[0]) lies 0.048 um above its bottom edge, so
# with the macros abutting, its M4 wire stood too close to the obstruction of the
# macro below (two M4 spacing violations in the first routed run). One row grid
# between them keeps that wire clear; the gap's rows join the channel to the west.
lassign [size_of [lindex $masks 0]] mask_width mask_height
set mask_x [snap [expr {$core_lx + 0.5 * $core_width - $mask_width / 2}] $x_grid]
set mask_x [expr {max($mask_x, ceil(($transpose_1_ux + $min_gap) / $x_grid) * $x_grid)}]
set mask_pitch [expr {$mask_height + $y_grid}]
set row 0
foreach inst $masks {
  place $inst $mask_x [expr {$core_ly + $row * $mask_pitch}] R0
  incr row
}
set mask_ux [expr {$mask_x + $mask_width}]

# Second transpose about 60% of the way across. Where that would leave a gap
# too narrow for tapped rows behind the masks, it abuts them back to back.
set transpose_2_x [snap [expr {$core_lx + 0.6 * $core_width - $transpose_width / 2}] $x_grid]
if {$transpose_2_x < $mask_ux + $min_gap} {
  set transpose_2_x $mask_ux
}
place_transpose $transpose_2 $transpose_2_x $core_ly $channel

# Keep-outs: below 85% of the core height, and flush with or clear of the core edges
foreach inst [find_macros] {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu - $core_lx}]
  set ux [expr {$core_ux - double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu - $core_ly}]
  if {$uy > 0.85 * $core_height || $ux < $min_gap || $lx < $min_gap} {
    utl::error FLW 922 "[$inst getName] breaks the floorplan keep-outs in a core of\
      [format %.1f $core_width] x [format %.1f $core_height] um."
  }
}
