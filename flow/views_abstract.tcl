set views $::env(VIEWS_DIR)
set work $::env(READBACK_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top redwing_nufft
set chip_layer TopMetal2
set failures 0

proc miss {text} {
  puts "MISS $text"
  incr ::failures
}

# PORTS OF THE NETLIST
set stream [open $views/$top.v]
set ports {}
set inside 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module $top\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> \
      direction high low name]} {
    lappend ports [list $name $direction $high $low]
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $stream

# WRAPPER
# The block is the only instance, and each of its ports is wired to a wrapper port of the same name.
set stream [open $work/wrapper.v w]
puts $stream "module ${top}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction high low
  puts $stream [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $stream "  $top u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $stream "endmodule"
close $stream

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/$top.lef
read_verilog $work/wrapper.v
link_design ${top}_wrapper

# PLACED MACRO
# The die leaves 100 um around the block, which is placed at an odd offset so that a pin is only found where
# the abstract and the placement agree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instance [$block findInst u_block]
set master [$instance getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 200}] [expr {$height + 200}]] \
  -core_area [list 10 10 [expr {$width + 190}] [expr {$height + 190}]]
source $platform/make_tracks.tcl
place_inst -name u_block -origin {100.48 100.32} -orientation R0 -status FIRM
set origin [$instance getOrigin]

# REFERENCE
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VIEWS_ODB)
set final [[$reference getChip] getBlock]
set outline [$final getDieArea]
if {[$master getWidth] != [$outline dx] || [$master getHeight] != [$outline dy]} {
  miss "abstract is [$master getWidth] x [$master getHeight], the layout [$outline dx] x [$outline dy]"
}

# SIGNAL PINS
# Every bit of every netlist port must be a pin of the placed block, on the layer and at the place of the
# layout's own pin, and must touch the outline from inside.
set bits {}
foreach port $ports {
  lassign $port name direction high low
  if {$high eq ""} {
    lappend bits [list $name $direction]
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend bits [list "$name\[$bit\]" $direction]
    }
  }
}

set table [open $work/abstract_pins.tsv w]
puts $table "pin\tdirection\tlayer\tlayout_layer\txmin\tymin\txmax\tymax\tedge"
set found 0
set placed 0
foreach bit $bits {
  lassign $bit name direction
  set iterm [$instance findITerm $name]
  if {$iterm eq "NULL"} {
    miss "$name has no pin in the abstract"
    continue
  }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
    miss "$name is not wired in the wrapper"
    continue
  }
  set mterm [$iterm getMTerm]
  if {[string tolower [$mterm getIoType]] ne $direction} {
    miss "$name is [$mterm getIoType] in the abstract and $direction in the netlist"
  }
  set boxes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes $box
    }
  }
  set bterm [$final findBTerm $name]
  if {[llength $boxes] != 1 || $bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    miss "$name has [llength $boxes] shapes in the abstract"
    continue
  }
  incr found
  set box [lindex $boxes 0]
  set layout_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set layout_layer [[$layout_box getTechLayer] getName]
  set xmin [expr {[$box xMin] + [lindex $origin 0]}]
  set ymin [expr {[$box yMin] + [lindex $origin 1]}]
  set xmax [expr {[$box xMax] + [lindex $origin 0]}]
  set ymax [expr {[$box yMax] + [lindex $origin 1]}]
  set edge [expr {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] \
    || [$box yMax] >= [$master getHeight]}]
  puts $table [join [list $name $direction $layer $layout_layer [expr {double($xmin) / $units}] \
    [expr {double($ymin) / $units}] [expr {double($xmax) / $units}] [expr {double($ymax) / $units}] $edge] \t]
  if {$layer ne $layout_layer || $layer eq $chip_layer} {
    miss "$name is on $layer in the abstract and on $layout_layer in the layout"
  } elseif {[$box xMin] != [$layout_box xMin] || [$box yMin] != [$layout_box yMin] \
      || [$box xMax] != [$layout_box xMax] || [$box yMax] != [$layout_box yMax]} {
    miss "$name is not where the layout has it"
  } elseif {!$edge} {
    miss "$name does not reach the outline"
  } elseif {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] \
      || [$box yMax] > [$master getHeight]} {
    miss "$name reaches past the outline"
  } else {
    incr placed
  }
}
close $table

set extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [lsearch -exact -index 0 $bits [$mterm getName]] < 0} {
    lappend extra [$mterm getName]
  }
}
if {[llength $extra]} {
  miss "pins of the abstract that the netlist lacks: $extra"
}

# SUPPLY PINS
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set layout_shapes {}
  set bterm [$final findBTerm [$mterm getName]]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layout_shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  puts "SUPPLY [$mterm getName] [llength $shapes] shapes on $layers, layout [llength $layout_shapes]"
  if {[lsort $shapes] ne [lsort $layout_shapes]} {
    miss "supply [$mterm getName] differs from the layout's pins"
  }
}

# OBSTRUCTIONS
# Every routing layer below the chip's own is blocked over the outline, and the chip's layer is free.
set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set wanted {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne $chip_layer} {
    lappend wanted [$layer getName]
  }
}
set whole [list 0 0 [$master getWidth] [$master getHeight]]
foreach layer $wanted {
  if {![dict exists $blocked $layer]} {
    miss "no obstruction on $layer"
  } elseif {[lsearch -exact [dict get $blocked $layer] $whole] < 0} {
    miss "the obstruction on $layer does not cover the outline"
  }
}
if {[dict exists $blocked $chip_layer]} {
  miss "an obstruction on $chip_layer"
}
puts "OBSTRUCTIONS [dict keys $blocked]"

# PIN ACCESS
# The detailed router must find a way onto every pin of the block. It needs the wrapper's own pins placed.
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
pin_access
set reached 0
foreach bit $bits {
  set mterm [$master findMTerm [lindex $bit 0]]
  if {$mterm eq "NULL"} {
    continue
  }
  set points 0
  foreach pin [$mterm getMPins] {
    foreach pattern [$pin getPinAccess] {
      incr points [llength $pattern]
    }
  }
  if {$points > 0} {
    incr reached
  } else {
    miss "[lindex $bit 0] has no access point"
  }
}

puts "PINS [llength $bits] in the netlist, $found found in the abstract, $placed on the layout's layer and place,\
  $reached with an access point"
puts [expr {$failures ? "READBACK FAIL abstract: $failures misses" : "READBACK PASS abstract"}]
