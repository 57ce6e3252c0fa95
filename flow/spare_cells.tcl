# SPARE GROUPS
# Every group holds the same cells, in the logic's most used kinds and roughly in its proportions, and one scan
# flop. Each entry is kind, master and copies; the group is laid out in two rows in this order.
set block [ord::get_db_block]
set group_cells {
  flop  sg13g2_sdfrbpq_1 1
  mux2  sg13g2_mux2_1    1
  xnor2 sg13g2_xnor2_1   1
  xor2  sg13g2_xor2_1    1
  nand2 sg13g2_nand2_1   3
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_2     2
  a21oi sg13g2_a21oi_1   1
  o21ai sg13g2_o21ai_1   1
  a22oi sg13g2_a22oi_1   1
  buf   sg13g2_buf_2     1
}
set spare_share 0.01

# The lower row takes cells until it holds half their width, the upper row the rest.
set cell_widths {}
foreach {kind master_name copies} $group_cells {
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  for {set copy 1} {$copy <= $copies} {incr copy} {
    lappend cell_widths $width
  }
}
set group_size [llength $cell_widths]
set cells_width [tcl::mathop::+ {*}$cell_widths]
set lower_width 0
foreach width $cell_widths {
  if {2 * $lower_width >= $cells_width} {
    break
  }
  incr lower_width $width
}
set group_width [expr {max($lower_width, $cells_width - $lower_width)}]

# One spare for every hundred logic gates. Buffers, delay cells, ties, flops and clock gates are left out of the
# count, since repair and scan change them later.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(buf|dlygate|tie)} [$master getName]]
      && [$master findMTerm CLK] eq "NULL"} {
    incr logic_cells
  }
}
set groups_wanted [expr {max(1, round($logic_cells * $spare_share / $group_size))}]

# FREE ROW SPACE
# Each row keeps the intervals of its sites that lie outside every fixed instance and every blockage. The soft
# blockages over the channel and the gap between the macro columns count too, so no spare lands where the
# clock trunk runs and routes crowd.
proc subtract_span {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend result $interval
      continue
    }
    if {$low > $start} {
      lappend result [list $start $low]
    }
    if {$high < $end} {
      lappend result [list $high $end]
    }
  }
  return $result
}

proc subtract_box {free_name box row_height} {
  upvar $free_name free
  lassign $box x0 y0 x1 y1
  foreach y [dict keys $free] {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict set free $y [subtract_span [dict get $free $y] $x0 $x1]
    }
  }
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_origin [lindex [[lindex $rows 0] getOrigin] 0]
set free [dict create]
set row_orient [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict lappend free $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  dict set row_orient $y [$row getOrient]
}
set free [dict map {y intervals} [lsort -integer -stride 2 -index 0 $free] {lsort -integer -index 0 $intervals}]

set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $keepouts {
  subtract_box free $box $row_height
}

# GRID
# A tile whose logic is denser than the median tile's gets a second group, so a grid of N tiles holds
# N + N/2 groups. A tile with less than a quarter of its area in free rows, mostly macro or channel, gets
# none. Of the grids with about square tiles, the one whose count comes nearest the wanted count is taken.
proc tile_edges {low high count} {
  set edges {}
  for {set i 0} {$i <= $count} {incr i} {
    lappend edges [expr {$low + round($i * ($high - $low) / double($count))}]
  }
  return $edges
}

proc tile_index {edges value} {
  for {set i 1} {$i < [llength $edges] - 1} {incr i} {
    if {$value < [lindex $edges $i]} {
      return [expr {$i - 1}]
    }
  }
  return [expr {[llength $edges] - 2}]
}

# Free row area of each tile that takes a group, in square database units. A row belongs to the tile of its
# centre.
proc open_tiles {free row_height tile_x tile_y} {
  set areas [dict create]
  dict for {y intervals} $free {
    set j [tile_index $tile_y [expr {$y + $row_height / 2}]]
    foreach interval $intervals {
      lassign $interval start end
      for {set i 0} {$i < [llength $tile_x] - 1} {incr i} {
        set overlap [expr {min($end, [lindex $tile_x $i+1]) - max($start, [lindex $tile_x $i])}]
        if {$overlap > 0} {
          dict incr areas $i,$j [expr {$overlap * $row_height}]
        }
      }
    }
  }
  set open [dict create]
  for {set j 0} {$j < [llength $tile_y] - 1} {incr j} {
    for {set i 0} {$i < [llength $tile_x] - 1} {incr i} {
      set tile_area [expr {([lindex $tile_x $i+1] - [lindex $tile_x $i]) * ([lindex $tile_y $j+1] - [lindex $tile_y $j])}]
      if {[dict exists $areas $i,$j] && [dict get $areas $i,$j] >= 0.25 * $tile_area} {
        dict set open $i,$j [dict get $areas $i,$j]
      }
    }
  }
  return $open
}

set core [$block getCoreArea]
set best_miss ""
for {set columns 1} {$columns <= 64} {incr columns} {
  set tile_rows [expr {max(1, round($columns * [$core dy] / double([$core dx])))}]
  set tile_x [tile_edges [$core xMin] [$core xMax] $columns]
  set tile_y [tile_edges [$core yMin] [$core yMax] $tile_rows]
  set open [open_tiles $free $row_height $tile_x $tile_y]
  set count [expr {[dict size $open] + [dict size $open] / 2}]
  if {$best_miss eq "" || abs($count - $groups_wanted) < $best_miss} {
    set best_miss [expr {abs($count - $groups_wanted)}]
    set grid [list $tile_x $tile_y $open]
  }
  if {$count > 2 * $groups_wanted} {
    break
  }
}
lassign $grid tile_x tile_y tile_free
set columns [expr {[llength $tile_x] - 1}]
set tile_rows [expr {[llength $tile_y] - 1}]

# LOGIC DENSITY BY TILE
# Cell area over free row area, both in square database units. The cells' centroid is kept for each half of
# a tile, to place the groups by.
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set i [tile_index $tile_x $x]
  set j [tile_index $tile_y $y]
  set half [expr {2 * $x < [lindex $tile_x $i] + [lindex $tile_x $i+1] ? "west" : "east"}]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict incr logic $i,$j,$half,area $area
  dict incr logic $i,$j,$half,x [expr {$area * $x}]
  dict incr logic $i,$j,$half,y [expr {$area * $y}]
}

proc logic_sum {logic key} {
  return [expr {[dict exists $logic $key] ? [dict get $logic $key] : 0}]
}

set tiles {}
set densities {}
for {set j 0} {$j < $tile_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {![dict exists $tile_free $i,$j]} {
      continue
    }
    set cells [expr {[logic_sum $logic $i,$j,west,area] + [logic_sum $logic $i,$j,east,area]}]
    set density [expr {double($cells) / [dict get $tile_free $i,$j]}]
    lappend tiles [list $i $j $density]
    lappend densities $density
  }
}
set densities [lsort -real $densities]
set middle [expr {[llength $densities] / 2}]
set median [expr {[llength $densities] % 2 ? [lindex $densities $middle]
  : ([lindex $densities $middle-1] + [lindex $densities $middle]) / 2.0}]

# GROUP PLACES
# A group stays within its tile, or within its half of a dense tile, and takes two neighbouring rows as near
# the centroid of the logic there as the free sites allow. Aiming at the tile's centre instead put most groups
# against a macro's pin halo, where tiles straddle a macro.
proc group_place {free_name area target width row_height site_origin site_width} {
  upvar $free_name free
  lassign $area x0 y0 x1 y1
  lassign $target target_x target_y
  set best ""
  set best_distance ""
  foreach y [dict keys $free] {
    set upper [expr {$y + $row_height}]
    if {$y < $y0 || $upper + $row_height > $y1 || ![dict exists $free $upper]} {
      continue
    }
    foreach lower_span [dict get $free $y] {
      foreach upper_span [dict get $free $upper] {
        set low [expr {max([lindex $lower_span 0], [lindex $upper_span 0], $x0)}]
        set high [expr {min([lindex $lower_span 1], [lindex $upper_span 1], $x1)}]
        set low [expr {$site_origin + int(ceil(($low - $site_origin) / double($site_width))) * $site_width}]
        set high [expr {$site_origin + int(floor(($high - $site_origin) / double($site_width))) * $site_width}]
        if {$high - $low < $width} {
          continue
        }
        set x [expr {$site_origin + round(($target_x - $width / 2 - $site_origin) / double($site_width)) * $site_width}]
        set x [expr {min(max($x, $low), $high - $width)}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($upper - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
  }
  if {$best ne ""} {
    lassign $best x y
    subtract_box free [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]] $row_height
  }
  return $best
}

proc centroid {logic keys box} {
  set area 0
  set x 0
  set y 0
  foreach key $keys {
    incr area [logic_sum $logic $key,area]
    incr x [logic_sum $logic $key,x]
    incr y [logic_sum $logic $key,y]
  }
  if {$area == 0} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return [list [expr {$x / $area}] [expr {$y / $area}]]
}

set areas {}
foreach tile $tiles {
  lassign $tile i j density
  set x0 [lindex $tile_x $i]
  set x1 [lindex $tile_x $i+1]
  set y0 [lindex $tile_y $j]
  set y1 [lindex $tile_y $j+1]
  if {$density > $median} {
    set split_x [expr {($x0 + $x1) / 2}]
    set west [list $x0 $y0 $split_x $y1]
    set east [list $split_x $y0 $x1 $y1]
    lappend areas [list $i $j $density $west [centroid $logic $i,$j,west $west]]
    lappend areas [list $i $j $density $east [centroid $logic $i,$j,east $east]]
  } else {
    set whole [list $x0 $y0 $x1 $y1]
    lappend areas [list $i $j $density $whole [centroid $logic [list $i,$j,west $i,$j,east] $whole]]
  }
}

# SPARES AND THEIR TIES
# Every input gets its own tie cell, which the tie sharing later merges. All inputs are tied low: the flop is
# then held in reset with its clock and scan enable still, and every output rests at a constant. Outputs stay
# unconnected. Spares are FIRM (FIXED in DEF), so that no placement or repair in any later stage moves them.
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set dbu [$block getDbUnitsPerMicron]
set group 0
set logic_spares {}
set flop_spares {}
set tie_cells 0
set report [open $::env(RESULTS_DIR)/spare_cells.txt w]
foreach area $areas {
  lassign $area i j density box target
  set place [group_place free $box $target $group_width $row_height $site_origin $site_width]
  if {$place eq ""} {
    utl::warn FLW 950 "no room for a spare group in tile $i,$j"
    continue
  }
  lassign $place x y
  set row_x $x
  set row_y $y
  set placed_width 0
  foreach {kind master_name copies} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    for {set copy 1} {$copy <= $copies} {incr copy} {
      if {$row_y == $y && 2 * $placed_width >= $cells_width} {
        set row_x $x
        set row_y [expr {$y + $row_height}]
      }
      set name spare_${group}_${kind}_$copy
      set spare [odb::dbInst_create $block $master $name]
      $spare setOrient [dict get $row_orient $row_y]
      $spare setLocation $row_x $row_y
      $spare setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set tie [odb::dbInst_create $block $tie_low tie_${name}_$pin]
        $tie setOrient [dict get $row_orient $row_y]
        $tie setLocation $row_x $row_y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_$pin]
        [$tie findITerm L_LO] connect $net
        [$spare findITerm $pin] connect $net
        incr tie_cells
      }
      if {$kind eq "flop"} {
        lappend flop_spares $name
      } else {
        lappend logic_spares $name
      }
      incr row_x [$master getWidth]
      incr placed_width [$master getWidth]
    }
  }
  puts $report [format "spare_%d tile %d,%d density %.3f at %.2f %.2f" $group $i $j $density \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr group
}
close $report
global_connect

puts [format "spare cells: %d groups of %d cells (%d logic, %d flops) and %d tie cells for %d logic gates,\
  tiles %.1f x %.1f um, median density %.3f" $group $group_size [llength $logic_spares] [llength $flop_spares] \
  $tie_cells $logic_cells [expr {[$core dx] / double($columns) / $dbu}] [expr {[$core dy] / double($tile_rows) / $dbu}] \
  $median]
