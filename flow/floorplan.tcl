# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

# BANK MACROS
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {u_bank_s([01])_b([0-3])} [$inst getName] -> set_index bank_index]} {
    utl::error FLW 910 "bank macro [$inst getName] has no set and bank in its name"
  }
  dict set banks $set_index $bank_index $inst
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
if {[llength [dict keys $banks]] != 2 || [dict size [dict get $banks 0]] != 4 || [dict size [dict get $banks 1]] != 4} {
  utl::error FLW 911 "expected banks 0 to 3 of sets 0 and 1"
}

# COLUMNS AND BANDS
# The west column takes this share of the width left beside the macros. In the first synthesis the front end,
# kernel weights, AHB slave and register file come to 0.30 mm2 and the processor to 0.54 mm2.
set west_share 0.36

# The gap between the macro columns carries the clock branches and the vertical routes from band to band, and
# the channel between rows 2 and 3 the trunk and the routes from column to column. At 40 um each, the first
# placement's global route overflowed over the two middle rows of macros and in the channel.
set column_gap 100.0
set channel 80.0
set free_width [expr {$core_x1 - $core_x0 - 2 * $macro_width - $column_gap}]
set west_width [expr {round($free_width * $west_share / 0.48) * 0.48}]
set left_x [expr {$core_x0 + $west_width}]
set right_x [expr {$left_x + $macro_width + $column_gap}]
set band [expr {($core_y1 - $core_y0 - 4 * $macro_height - $channel) / 2.0}]
if {$band < 60.0} {
  utl::error FLW 912 [format "bands of %.1f um leave no room for the lanes" $band]
}
puts [format "floorplan: west column %.1f um, east column %.1f um, bands %.1f um, channel %.1f um" \
  $west_width [expr {$core_x1 - $right_x - $macro_width}] $band $channel]

# BANK ROWS
# Set 0 faces down onto its band and set 1 faces up, so the same bit of a bank's two macros lies at one x.
set row_y [dict create \
  0,upper [expr {$core_y1 - $macro_height}] \
  1,upper [expr {$core_y1 - 2 * $macro_height - $band}] \
  0,lower [expr {$core_y0 + $macro_height + $band}] \
  1,lower $core_y0]
set orientation {0 R0 1 MX}
dict for {set_index set_banks} $banks {
  dict for {bank_index inst} $set_banks {
    set x [expr {$bank_index % 2 == 0 ? $left_x : $right_x}]
    set y [dict get $row_y $set_index,[expr {$bank_index < 2 ? "upper" : "lower"}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientation $set_index] -exact
    $inst setPlacementStatus FIRM
  }
}

# PINS
# A location on the edge centres the pin on it, half outside the outline. -force_to_die_boundary moves it
# inward, onto the nearest track.
proc place_pin_row {ports edge first pitch} {
  set block [ord::get_db_block]
  set die_x1 [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_y1 [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set layer [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
  set size [expr {$edge in {west east} ? {0.60 0.30} : {0.30 0.60}}]
  set position $first
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
      north { set location [list $position $die_y1] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The clock spine of the chip ends at the southwest corner.
place_pin_row {clk rst_n} west [expr {$core_y0 + 4.2}] 4.2

set sample_ports [concat smp_valid smp_start smp_dir [bus smp_data 12]]
place_pin_row $sample_ports west [expr {round(0.25 * $die_y1 / 0.42) * 0.42}] 4.2

set bin_ports [concat bin_ready bin_valid bin_last [bus bin_data 32]]
place_pin_row $bin_ports east [expr {round((0.5 * $die_y1 - 17 * 4.2) / 0.42) * 0.42}] 4.2

set ahb_ports [concat hresetn hsel [bus htrans 2] [bus hsize 3] hwrite hready [bus haddr 12] [bus hwdata 32] \
  hclk [bus hrdata 32] hreadyout hresp]
set ahb_pitch [expr {min(4.8, floor(($west_width - 20.0) / [llength $ahb_ports] / 0.48) * 0.48)}]
place_pin_row $ahb_ports north [expr {$core_x0 + 9.6}] $ahb_pitch

set test_ports [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
place_pin_row $test_ports south [expr {$core_x0 + 48.0}] 4.8
