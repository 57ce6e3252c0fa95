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
# A bank is one macro, or two halves (u_macro_lower, u_macro_upper) in the 7.0 ns derivative. The macros are
# found by their view, whatever their size.
set banks [dict create]
set halves_per_bank 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_bank_s([01])_b([0-3])\.u_macro(_lower|_upper)?$} [$inst getName] -> set_index bank_index half]} {
    utl::error FLW 910 "bank macro [$inst getName] has no set, bank and half in its name"
  }
  dict set banks $set_index $bank_index [expr {$half eq "" ? "single" : [string range $half 1 end]}] $inst
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
foreach set_index {0 1} {
  foreach bank_index {0 1 2 3} {
    if {![dict exists $banks $set_index $bank_index]} {
      utl::error FLW 911 "expected banks 0 to 3 of sets 0 and 1"
    }
    set halves [lsort [dict keys [dict get $banks $set_index $bank_index]]]
    if {$halves_per_bank == 0} {
      set halves_per_bank [llength $halves]
    }
    if {$halves ne "single" && $halves ne "lower upper" || [llength $halves] != $halves_per_bank} {
      utl::error FLW 911 "bank $set_index.$bank_index has halves {$halves}"
    }
  }
}

# COLUMNS AND BANDS
# The west column takes this share of the width left beside the macros. In the first synthesis the front end,
# kernel weights, AHB slave and register file come to 0.30 mm2 and the processor to 0.54 mm2.
set west_share 0.36

# The gap between the macro columns carries the clock branches and the vertical routes from band to band, and
# the channel between the middle rows the trunk and the routes from column to column. At 40 um each, the first
# placement's global route overflowed over the two middle rows of macros and in the channel.
set column_gap 100.0
set channel 80.0
set free_width [expr {$core_x1 - $core_x0 - 2 * $macro_width - $column_gap}]
set west_width [expr {round($free_width * $west_share / 0.48) * 0.48}]
set left_x [expr {$core_x0 + $west_width}]
set right_x [expr {$left_x + $macro_width + $column_gap}]

# A column holds the banks of two bank indices, each of both sets. With one macro a bank, set 0 faces down onto a
# band and set 1 faces up from below it, so the same bit of a bank's two sets lies at one x. With two halves, each
# bank has a band of its own, with the lower half facing down onto it and the upper half facing up, so that the
# read data of both halves meets at the capture register. The backs of neighbouring banks abut.
set rows_per_column [expr {4 * $halves_per_bank}]
set bands_per_column [expr {2 * $halves_per_bank}]
set band [expr {($core_y1 - $core_y0 - $rows_per_column * $macro_height - $channel) / $bands_per_column}]
if {$band < 60.0} {
  utl::error FLW 912 [format "bands of %.1f um leave no room for the lanes" $band]
}
puts [format "floorplan: %d macros, west column %.1f um, east column %.1f um, bands %.1f um, channel %.1f um" \
  [expr {8 * $halves_per_bank}] $west_width [expr {$core_x1 - $right_x - $macro_width}] $band $channel]

# BANK ROWS
# Each slot lists its macros from the top down as set, bank row, half, orientation, with a band after a macro
# that faces down.
if {$halves_per_bank == 1} {
  set slots {
    {0 upper single R0} {1 upper single MX} channel
    {0 lower single R0} {1 lower single MX}
  }
} else {
  set slots {
    {0 upper lower R0} {0 upper upper MX} {1 upper lower R0} {1 upper upper MX} channel
    {0 lower lower R0} {0 lower upper MX} {1 lower lower R0} {1 lower upper MX}
  }
}
set y $core_y1
foreach slot $slots {
  if {$slot eq "channel"} {
    set y [expr {$y - $channel}]
    continue
  }
  lassign $slot set_index row half orientation
  set y [expr {$y - $macro_height}]
  foreach bank_index {0 1 2 3} {
    if {($bank_index < 2) != ($row eq "upper")} {
      continue
    }
    set inst [dict get $banks $set_index $bank_index $half]
    set x [expr {$bank_index % 2 == 0 ? $left_x : $right_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
  if {$orientation eq "R0"} {
    set y [expr {$y - $band}]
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
