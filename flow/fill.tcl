# Metal fill of Metal1 to Metal5 and TopMetal1 with the rules of flow/fill.json. TopMetal2 belongs to the chip
# and stays empty.
set fill_rules [file join [file dirname [file normalize [info script]]] fill.json]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Fill keeps this far from a clock wire on its own layer, and from a signal pin on the pin's layer, beyond the
# spacing to drawn shapes that the rules give. On the layers above and below, it keeps clock_side_gap from the
# wire and pin_gap from the pin.
set clock_gap 1.5
set clock_side_gap 0.5
set pin_gap 2.0

# Nets listed in FILL_CRITICAL_NETS (the nets of critical paths, fill_critical.tcl) get the clock's keep-outs.
set critical_nets {}
if {[info exists ::env(FILL_CRITICAL_NETS)] && $::env(FILL_CRITICAL_NETS) ne ""} {
  set critical_file [open $::env(FILL_CRITICAL_NETS)]
  set critical_nets [split [string trim [read $critical_file]] "\n"]
  close $critical_file
}

proc fill_neighbours {layer} {
  set index [lsearch $::fill_layers $layer]
  if {$index < 0} {
    return {}
  }
  return [lrange $::fill_layers [expr {max(0, $index - 1)}] [expr {$index + 1}]]
}

proc keepout_box {swire layer_name x0 y0 x1 y1 gap} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set bloat [expr {round($gap * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbSBox_create $swire $layer [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] \
    [expr {$y1 + $bloat}] STRIPE
}

proc remove_metal_fill {} {
  set count 0
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
    incr count
  }
  return $count
}

proc metal_fill {} {
  set block [ord::get_db_block]
  remove_metal_fill

  # KEEP-OUTS
  # density_fill keeps its spacing from special wires but not from obstructions, so the keep-outs are drawn
  # as special wires of a net that is removed again once the fill is made.
  set keepout [odb::dbNet_create $block fill_keepout]
  $keepout setSpecial
  set swire [odb::dbSWire_create $keepout ROUTED]
  set boxes 0

  # Fill beside a clock wire adds to the tree's insertion delay and skew, whose margins are the thinnest.
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  array set critical {}
  foreach name $::critical_nets {
    set critical([string map {\\ {}} $name]) 1
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && ![info exists critical([string map {\\ {}} [$net getName]])]} {
      continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        foreach neighbour [fill_neighbours $layer] {
          set gap [expr {$neighbour eq $layer ? $::clock_gap : $::clock_side_gap}]
          keepout_box $swire $neighbour [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $gap
          incr boxes
        }
      }
    }
  }

  # The signal pins touch the outline and are reached from outside it. No fill comes within pin_gap of a pin
  # on its own layer or the layers next to it, and none within the rules' space_to_outline of the outline.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach neighbour [fill_neighbours [[$box getTechLayer] getName]] {
          keepout_box $swire $neighbour [$box xMin] [$box yMin] [$box xMax] [$box yMax] $::pin_gap
          incr boxes
        }
      }
    }
  }

  density_fill -rules $::fill_rules
  odb::dbNet_destroy $keepout
  puts "fill: $boxes keep-out boxes, [llength [$block getFills]] fill shapes"
}

# Fill shapes and area of each layer, in percent of the die.
proc fill_report {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set counts [dict create]
  set areas [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr counts $layer
    dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) + [$rect area]}]
  }
  set out [open $file w]
  puts $out "layer\tshapes\tdie_pct"
  foreach layer $::fill_layers {
    if {[dict exists $counts $layer]} {
      puts $out [format "%s\t%d\t%.2f" $layer [dict get $counts $layer] [expr {100.0 * [dict get $areas $layer] / $die_area}]]
    } else {
      puts $out "$layer\t0\t0.00"
    }
  }
  close $out
}

# Fill shapes as layer and corners, to count what a change of the layout kept.
proc fill_shapes {} {
  set shapes {}
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    lappend shapes "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
  return $shapes
}

proc common_shapes {before after} {
  array set seen {}
  foreach shape $before {
    set seen($shape) 1
  }
  set count 0
  foreach shape $after {
    if {[info exists seen($shape)]} {
      incr count
    }
  }
  return $count
}
