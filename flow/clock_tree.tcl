# FLOORPLAN FEATURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
  }
}
set row_bottoms [lsort -real -unique [lmap box $boxes {lindex $box 1}]]
set row_tops [lsort -real -unique [lmap box $boxes {lindex $box 3}]]
set column_lefts [lsort -real -unique [lmap box $boxes {lindex $box 0}]]
set column_rights [lsort -real -unique [lmap box $boxes {lindex $box 2}]]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set middle [expr {[llength $row_bottoms] / 2}]
set channel_y [expr {([lindex $row_tops [expr {$middle - 1}]] + [lindex $row_bottoms $middle]) / 2.0}]
set gap_x [expr {([lindex $column_rights 0] + [lindex $column_lefts end]) / 2.0}]
set west_x [expr {($core_x0 + [lindex $column_lefts 0]) / 2.0}]

# The tap regions are the halves of the west column, of each macro column's bands and of the east column. With
# two bands in each half (the derivative's bank halves) a tap region takes the mean height of both: a region
# for each band doubled the taps of every gate, and the east gate then drove two drive buffers at 0.23 ns of
# slew. Leaf gates are split by the same regions: split at every band, the derivative had 415 clock gates
# against the block's 295, and its tap trees grew two levels.
set region_x [list $west_x {*}[lmap left $column_lefts right $column_rights {expr {($left + $right) / 2.0}}] \
  [expr {([lindex $column_rights end] + $core_x1) / 2.0}]]
set bands_below {}
set bands_above {}
for {set row 0} {$row < [llength $row_bottoms]} {incr row 2} {
  set y [expr {([lindex $row_tops $row] + [lindex $row_bottoms [expr {$row + 1}]]) / 2.0}]
  if {$y < $channel_y} {
    lappend bands_below $y
  } else {
    lappend bands_above $y
  }
}
set region_y [list [expr {[tcl::mathop::+ {*}$bands_below] / [llength $bands_below]}] \
  [expr {[tcl::mathop::+ {*}$bands_above] / [llength $bands_above]}]]
set regions {}
foreach x $region_x {
  foreach y $region_y {
    lappend regions [list $x $y]
  }
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc nearest {point candidates} {
  lassign $point x y
  set best 0
  set best_distance 1e12
  set index 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Trunk and tap cells stand on the site grid and stay FIRM, because the tree builder moves the driver of every
# net that it builds to the root of that net's tree.
proc place_clock_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / $row_height) * $row_height}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
      place_inst -name [$inst getName] -location [list $x $y] -orientation [$row getOrient] -status FIRM
      return
    }
  }
  utl::error FLW 930 "no row at y = $y for [$inst getName]"
}

# Pins go to insert_buffer as timing objects, since the instance names hold escaped brackets.
proc timing_pins {net_name iterms} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[sta::sta_to_db_pin $pin] in $iterms} {
      lappend pins $pin
    }
  }
  return $pins
}

# REGION TAPS
# Taps stand in rows above and below their driver, eight on each side so that they stay within the 80 um channel,
# and further taps start another stack 8 um to the west.
# A tap buffer beside its driver (a trunk buffer or a branch gate) takes the loads of one kind in one region, so
# that the tree builder spans one region at a time. Registers, clock gates and macros get taps of their own, so
# that each can be delayed apart once the tree is built. Taps are a size that the tree builder does not use,
# since it skips a net whose driver is one of its own buffers. A gate drives its taps through strong buffers, at
# most eight taps each.
proc add_taps {driver net_name iterms regions prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([$master getName] eq "sg13g2_slgcp_1" ? "gate" : "register")}]
    dict lappend groups "[nearest [centroid [list $iterm]] $regions] $kind" $iterm
  }
  lassign [lmap value [$driver getLocation] {expr {$value / double($dbu)}}] x y
  set row_height [expr {[[$driver getMaster] getHeight] / double($dbu)}]
  set offset 1
  set drive_nets [list $net_name]
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
    set drive_nets {}
    set keys [dict keys $groups]
    set chunks {}
    for {set first 0} {$first < [llength $keys]} {incr first 8} {
      lappend chunks [lrange $keys $first [expr {$first + 7}]]
    }
    # insert_buffer ignores the net name for a single load, so a last chunk of one load joins the chunk before.
    if {[llength $chunks] > 1 && [llength [dict get $groups [lindex $chunks end 0]]] == 1 \
        && [llength [lindex $chunks end]] == 1} {
      set chunks [lreplace $chunks end-1 end [concat [lindex $chunks end-1] [lindex $chunks end]]]
    }
    set chunk_of [dict create]
    foreach chunk $chunks {
      foreach key $chunk {
        dict set chunk_of $key [lsearch -exact $chunks $chunk]
      }
    }
    for {set index 0} {$index < [llength $chunks]} {incr index} {
      set loads [concat {*}[lmap key [lindex $chunks $index] {dict get $groups $key}]]
      set buffer [sta::sta_to_db_inst [insert_buffer -net $net_name -load_pins [timing_pins $net_name $loads] \
        -buffer_cell sg13g2_buf_16 -buffer_name ${prefix}_drive_$index -net_name ${prefix}_drive_$index]]
      place_clock_cell $buffer [expr {$x + 14.0}] [expr {$y + $index * $row_height}]
      lappend drive_nets [[[$buffer findITerm X] getNet] getName]
    }
  }
  set tap_nets {}
  set count 0
  dict for {group loads} $groups {
    lassign $group region kind
    set drive_net [lindex $drive_nets [expr {[info exists chunk_of] ? [dict get $chunk_of $group] : 0}]]
    set tap [sta::sta_to_db_inst [insert_buffer -net $drive_net -load_pins [timing_pins $drive_net $loads] \
      -buffer_cell sg13g2_buf_8 -buffer_name ${prefix}_tap_${region}_$kind -net_name ${prefix}_tap_${region}_$kind]]
    place_clock_cell $tap [expr {$x - ($count / 16) * 8.0}] [expr {$y + $offset * $row_height}]
    set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
    if {$offset > 8} {
      set offset 1
    }
    lappend tap_nets [[[$tap findITerm X] getNet] getName]
    incr count
  }
  return $tap_nets
}

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set branch_gates {}
set leaf_gates {}
foreach gate $gates {
  set branch 0
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1" || [$master isBlock]} {
      set branch 1
    }
  }
  if {$branch} {
    lappend branch_gates $gate
  } else {
    lappend leaf_gates $gate
  }
}

# LEAF GATES BESIDE THEIR FLOPS
# The placer puts a clock gate next to the logic of its enable, and spreads the flops of one gate over up to
# 1.7 mm. A gate gets one copy for each region that its flops lie in, and each copy stands at the centroid of its
# flops, so that no leaf tree crosses a region. The tree builder leaves a net of a few sinks unbuffered, so a
# gate of one drive strength would drive their whole span: one such copy, whose flops lay 250 um apart, had
# 200 ps of clock-pin slew at the typical corner once routed. A group of at most eight flops is therefore split
# along its longer side until each part spans at most leaf_span um (half perimeter of the flops' centres), and
# each part gets a copy of its own.
set leaf_span 100.0

proc span {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

proc split_by_span {iterms limit} {
  lassign [span $iterms] width height
  if {[llength $iterms] < 2 || $width + $height <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [centroid [list $iterm]] $axis] [[$iterm getInst] getName] $iterm}]
  set sorted [lmap item [lsort -real -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_span [lrange $sorted $half end] $limit]]
}

set split_groups 0
foreach gate $leaf_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [load_pins $gate_net] {
    dict lappend by_region [nearest [centroid [list $iterm]] $regions] $iterm
  }
  set groups [dict create]
  dict for {region loads} $by_region {
    if {[llength $loads] > 8} {
      dict set groups $region $loads
      continue
    }
    set parts [split_by_span $loads $leaf_span]
    if {[llength $parts] > 1} {
      incr split_groups
    }
    set part_index 0
    foreach part $parts {
      dict set groups [expr {$part_index == 0 ? $region : "${region}_$part_index"}] $part
      incr part_index
    }
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region loads} $groups {llength $loads}]] 0]
  dict for {region loads} $groups {
    if {$region eq $largest} {
      place_inst -name [$gate getName] -location [centroid $loads]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$region"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gate_net getName]_region_$region"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_inst -name [$copy getName] -location [centroid $loads]
    lappend gates $copy
  }
}
puts "leaf gates: $split_groups groups of up to eight flops split to spans of at most $leaf_span um"
global_connect

# The copies are made in the database, so the estimate is made again before the buffers go in.
estimate_parasitics -placement

# TRUNK
# The trunk runs from the clock pin north through the west column to the channel and east along the channel to
# the gap between the macro columns. The west gate stands where it turns into the channel, and the band and east
# gates at the gap, from where the band taps run north and south and the east taps on to the east column. A leg
# takes one buffer for each trunk_step or part of it, since a strong buffer drives a millimetre of the wide trunk
# faster than two buffers do.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_step 1000.0
set branch_points [list [list $west_x $channel_y] [list $gap_x $channel_y]]
set trunk_points [list [list [expr {$core_x0 + 5.0}] $port_y]]
set from [lindex $trunk_points 0]
foreach to $branch_points {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / $trunk_step))}]
  for {set i 1} {$i <= $steps} {incr i} {
    set walked [expr {$length * $i / $steps}]
    if {$walked <= $run} {
      lappend trunk_points [list [expr {$x0 + ($x1 > $x0 ? $walked : -$walked)}] $y0]
    } else {
      lappend trunk_points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($walked - $run)}]]
    }
  }
  set from $to
}

# Each branch gate goes to the branch point nearest its loads, the other loads of the clock pin to the trunk
# buffer nearest them.
set trunk_loads [dict create]
foreach iterm [load_pins $clock_net] {
  set inst [$iterm getInst]
  if {$inst in $branch_gates} {
    set point [lindex $branch_points [nearest [centroid [load_pins [[$inst findITerm GCLK] getNet]]] $branch_points]]
    dict lappend trunk_loads [nearest $point $trunk_points] $iterm
  } else {
    dict lappend trunk_loads [nearest [centroid [list $iterm]] $trunk_points] $iterm
  }
}

set trunk_nets {}
set tap_nets {}
set net_name [$clock_net getName]
set last [expr {[llength $trunk_points] - 1}]
for {set i 0} {$i <= $last} {incr i} {
  set downstream {}
  for {set j $i} {$j <= $last} {incr j} {
    if {[dict exists $trunk_loads $j]} {
      lappend downstream {*}[dict get $trunk_loads $j]
    }
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -net $net_name -load_pins [timing_pins $net_name $downstream] \
    -buffer_cell sg13g2_buf_16 -buffer_name clock_trunk_$i -net_name clock_trunk_$i]]
  lassign [lindex $trunk_points $i] x y
  place_clock_cell $buffer $x $y
  set net_name [[[$buffer findITerm X] getNet] getName]
  lappend trunk_nets $net_name

  set ungated {}
  set shift 14.0
  if {![dict exists $trunk_loads $i]} {
    continue
  }
  foreach iterm [dict get $trunk_loads $i] {
    if {[$iterm getInst] in $branch_gates} {
      place_clock_cell [$iterm getInst] [expr {$x + $shift}] $y
      set shift [expr {$shift + 40.0}]
    } else {
      lappend ungated $iterm
    }
  }
  lappend tap_nets {*}[add_taps $buffer $net_name $ungated $regions clock_$i]
}

foreach gate $branch_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set stem [lindex [split [$gate getName] .] 0]
  lappend tap_nets {*}[add_taps $gate [$gate_net getName] [load_pins $gate_net] $regions $stem]
}

# Double width and spacing on Metal4 and Metal5 cut the trunk's resistance and its coupling.
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# TREES BELOW THE TAPS AND GATES
# Clock nets are routed on Metal4 and Metal5 (global_route.tcl), so the tree is built and judged with their
# resistance and capacitance rather than the platform's clock wire, which has about four times the resistance.
set_wire_rc -clock -layers {Metal4 Metal5}

# A net behind a gate gets a tree only when it is listed, and nothing above a listed net is buffered again. The
# names go as one string, which the tree builder splits itself, so that their escaped brackets stay as they are
# in the database.
set tree_nets $tap_nets
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach gate $gates {
  if {$gate ni $branch_gates} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 150 -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -apply_ndr none \
  -repair_clock_nets]
