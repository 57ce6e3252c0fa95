# OUTLINE FROM THE FIRST SYNTHESIS
# The outline is fixed from the first full synthesis (LANES = 2, 63,821 cells), so that later netlists do not
# move it. Its area leaves out the buffers that ABC adds, since the floorplan removes them. The figures of the
# netlist at hand are printed beside it to show drift.
set first_cell_area 884463.0    ;# um2
set first_macro_area [expr {8 * 685.49 * 219.77}]   ;# um2, eight 512x32 macros
set utilization 0.54
set aspect 1.5
set margin_x 20.16               ;# die edge to core edge on the site grid, holds the power ring
set margin_y 22.68               ;# the same on the row grid

set block [ord::get_db_block]
set live_cell_area 0.0
set live_macro_area 0.0
set live_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set live_macro_area [expr {$live_macro_area + $area}]
    incr live_macros
  } elseif {![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_tie*" [$master getName]]} {
    set live_cell_area [expr {$live_cell_area + $area}]
  }
}
if {$live_macros == 0} {
  utl::error FLW 901 "the netlist has no bank macros"
}

# Die W = aspect * H, core (W - 2mx) x (H - 2my) = (cells + macros) / utilization. From the figures above
# this gives a die of 2,466 x 1,644 um and a core of 2,425.68 x 1,598.64 um (3.877 mm2, 53.9%). The 7.0 ns
# derivative keeps this outline, so its sixteen smaller macros do not enter it.
set core_area [expr {($first_cell_area + $first_macro_area) / $utilization}]
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_height [expr {ceil($die_height / 2.0) * 2.0}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

puts [format "outline: cells %.0f um2 (first synthesis), %.0f um2 (this netlist), macros %.0f um2 (%d in this netlist)" \
  $first_cell_area $live_cell_area $live_macro_area $live_macros]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%% (this netlist %.1f%%)" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($first_cell_area + $first_macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($live_cell_area + $live_macro_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
