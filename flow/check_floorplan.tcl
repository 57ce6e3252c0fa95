set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/ihp-sg13g2/redwing_nufft/base
set odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
if {![file exists $odb]} {
  puts "FAIL no placed database $odb"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc check {ok text} {
  global misses
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - 1.5) < 0.002}] [format "die %.2f x %.2f um is 1.5:1 landscape (%.4f)" \
  [um [$die dx]] [um [$die dy]] $aspect]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set outline [read [open $project/flow/outline.tcl]]
regexp {set first_cell_area ([0-9.]+)} $outline -> first_cell_area
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
regexp {set first_macro_area \[expr \{([^\}]+)\}\]} $outline -> first_macro_expression
set first_macro_area [expr $first_macro_expression]
set start [expr {($first_cell_area + $first_macro_area) / $core_area}]
check [expr {abs($start - 0.54) < 0.005}] [format "starting utilization %.1f%% of the core, 54%% planned" [expr {100 * $start}]]
# The standard cells may take at most what 65% of the core leaves beside the first netlist's eight macros, so the
# derivative's larger macros do not count against its cells.
set utilization [expr {$cell_area / $core_area}]
set cell_share [expr {($cell_area - $macro_area) / $core_area}]
set cell_bound [expr {0.65 - $first_macro_area / $core_area}]
check [expr {$cell_share <= $cell_bound}] [format "placed utilization %.1f%%, standard cells %.1f%% of the core, at most %.1f%%" \
  [expr {100 * $utilization}] [expr {100 * $cell_share}] [expr {100 * $cell_bound}]]

# BANK MACROS
# A bank is one macro, or in the 7.0 ns derivative a lower half facing down onto its band and an upper half
# facing up from below it.
set halves_per_bank [expr {[llength $macros] == 16 ? 2 : 1}]
check [expr {[llength $macros] == 8 * $halves_per_bank}] "[expr {8 * $halves_per_bank}] bank macros ([llength $macros])"
set halves [expr {$halves_per_bank == 1 ? "single" : "lower upper"}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank_s([01])_b([0-3])\.u_macro(_lower|_upper)?$} $name -> set_index bank_index half]} {
    check 0 "$name is a bank of set 0 or 1"
    continue
  }
  set half [expr {$half eq "" ? "single" : [string range $half 1 end]}]
  set label "s${set_index}b$bank_index[expr {$half eq "single" ? "" : " $half"}]"
  if {$half ni $halves} {
    check 0 "$label is a bank of [llength $macros] macros"
    continue
  }
  set box [$inst getBBox]
  set bank($set_index,$bank_index,$half) $box
  if {$half eq "single"} {
    set want [expr {$set_index == 0 ? "R0" : "MX"}]
  } else {
    set want [expr {$half eq "lower" ? "R0" : "MX"}]
  }
  check [expr {[$inst getOrient] eq $want}] "$label orientation [$inst getOrient], $want wanted"
  check [$inst isFixed] "$label is fixed"
}
if {[array size bank] == [llength $macros]} {
  set top [lindex $halves 0]
  set bottom [lindex $halves end]
  check [expr {[$bank(0,0,$top) yMax] == [$core yMax] && [$bank(0,1,$top) yMax] == [$core yMax]}] \
    "set 0 banks 0 and 1 flush with the north core edge"
  check [expr {[$bank(1,2,$bottom) yMin] == [$core yMin] && [$bank(1,3,$bottom) yMin] == [$core yMin]}] \
    "set 1 banks 2 and 3 flush with the south core edge"
  foreach j {0 1 2 3} {
    set one_x 1
    foreach set_index {0 1} {
      foreach half $halves {
        set one_x [expr {$one_x && [$bank($set_index,$j,$half) xMin] == [$bank(0,$j,$top) xMin]}]
      }
    }
    check $one_x "bank $j of both sets at one x"
  }
  check [expr {[$bank(0,0,$top) xMin] == [$bank(0,2,$top) xMin] && [$bank(0,0,$top) xMax] < [$bank(0,1,$top) xMin]}] \
    "banks 0 and 2 in the west macro column, 1 and 3 in the east one"
  check [expr {[$bank(1,0,$bottom) yMin] > [$bank(0,2,$top) yMax]}] "the upper and lower banks keep a channel between them"
  if {$halves_per_bank == 2} {
    set banded 1
    foreach key [array names bank *,lower] {
      set upper [string map {lower upper} $key]
      set banded [expr {$banded && [$bank($key) yMin] > [$bank($upper) yMax]}]
    }
    check $banded "each bank's lower half above its upper half, with a band between them"
  }
  set west_edge [$bank(0,0,$top) xMin]
}

# KEEP-OUTS
set halos [read [open $project/flow/halos.tcl]]
regexp {set pin_halo ([0-9.]+)} $halos -> pin_halo
regexp {set edge_halo ([0-9.]+)} $halos -> edge_halo
foreach inst $macros {
  set box [$inst getBBox]
  set pin_below [expr {[$inst getOrient] eq "R0"}]
  set need [list [expr {[$box xMin] - $edge_halo * $dbu}] \
    [expr {[$box yMin] - ($pin_below ? $pin_halo : $edge_halo) * $dbu}] \
    [expr {[$box xMax] + $edge_halo * $dbu}] \
    [expr {[$box yMax] + ($pin_below ? $edge_halo : $pin_halo) * $dbu}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $need 0] && [$area yMin] <= [lindex $need 1] \
      && [$area xMax] >= [lindex $need 2] && [$area yMax] >= [lindex $need 3]} {
      set covered 1
    }
  }
  check $covered "[$inst getName] keeps $pin_halo um at its pins and $edge_halo um elsewhere"
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [lindex $need 0] && [$cell xMin] < [lindex $need 2] \
      && [$cell yMax] > [lindex $need 1] && [$cell yMin] < [lindex $need 3]} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "no cell inside the keep-out of [$inst getName] ($intruders)"
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

# Every pin shape lies within the outline, so that the abstract's pins stay inside its SIZE.
set outside {}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
          || [$box yMax] > [$die yMax]} {
        lappend outside [$bterm getName]
      }
    }
  }
}
check [expr {![llength $outside]}] "pin shapes within the outline ($pins shapes[expr {[llength $outside] ? \
  ", [llength $outside] past it: [lrange $outside 0 4]" : ""}])"

set placed_pins [dict create]
set missed_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set ok 0
  if {[llength [$bterm getBPins]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [pin_side $bterm]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    switch -glob $name {
      clk - rst_n {
        set group "clk and rst_n at the southwest corner"
        set ok [expr {$side eq "west" && [$box yMin] < [$core yMin] + 50 * $dbu}]
      }
      smp_* {
        set group "smp_* on the west edge"
        set ok [expr {$side eq "west"}]
      }
      bin_* {
        set group "bin_* on the east edge"
        set ok [expr {$side eq "east"}]
      }
      scan_* - test_mode {
        set group "scan_* and test_mode on the west part of the south edge"
        set ok [expr {$side eq "south" && [$box xMax] < $west_edge}]
      }
      h* {
        set group "AHB on the west part of the north edge"
        set ok [expr {$side eq "north" && [$box xMax] < $west_edge}]
      }
      default {
        set group "ports without a planned side"
      }
    }
    set ok [expr {$ok && $layer in {Metal2 Metal3}}]
  } else {
    set group "ports without a pin"
  }
  dict incr placed_pins $group
  if {!$ok} {
    dict lappend missed_pins $group $name
  }
}
dict for {group count} $placed_pins {
  set missed [expr {[dict exists $missed_pins $group] ? [dict get $missed_pins $group] : {}}]
  check [expr {![llength $missed]}] "$group, on Metal2 or Metal3 ($count pins[expr {[llength $missed] ? ", not $missed" : ""}])"
}

# SCAN CHAINS
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
        set input [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$source findITerm $input] ne "NULL"} {
          set next [[$source findITerm $input] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# The next scan flop on a net, through the buffers that repair put on it.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A synchronizer's first stage samples another domain or a constant and feeds one flop of its own domain.
proc first_stage {inst clock} {
  set foreign 0
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && ([string match "sg13g2_tie*" [[$source getMaster] getName]] \
      || ([$source findITerm CLK] ne "NULL" && [clock_root $source] ne $clock))} {
      set foreign 1
    }
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  return [expr {$foreign && $loads eq "D"}]
}

# Spare flops belong to no chain.
source $project/signoff/scripts/spare.tcl
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[is_spare $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set flops_in_chains 0
foreach chain {0 1 2 3 4 5 6 7} {
  set clock [expr {$chain == 7 ? "hclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set last [lindex $loads 0]
    incr length
    if {[clock_root $last] ni $clocks} {
      lappend clocks [clock_root $last]
    }
    set net [[$last findITerm Q] getNet]
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      break
    }
  }
  set complete [expr {$last ne "" && $net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  check $complete "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  check [expr {$clocks eq [list $clock]}] "chain $chain shifts on $clock alone ($clocks)"
  if {$complete} {
    check [expr {![first_stage $last $clock]}] "chain $chain does not end on a synchronizer's first stage"
  }
  set lengths($chain) $length
  incr flops_in_chains $length
}
check [expr {$flops_in_chains == $scan_flops}] \
  "every scan flop is in a chain ($flops_in_chains of $scan_flops, $spare_flops spare flops aside)"
set clk_lengths [lmap chain {0 1 2 3 4 5 6} {set lengths($chain)}]
check [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 2}] \
  "clk chains balanced ($clk_lengths)"

# METAL FILL
# A placed database has no fill: the fill of the routed block is made on it here, with the routed block's keep-outs
# for pins and outline. A database that has fill is checked as it stands.
source $project/flow/fill.tcl
if {![llength [$block getFills]]} {
  metal_fill
}
set fill_count 0
set near_edge {}
set layers_filled {}
foreach fill [$block getFills] {
  incr fill_count
  set rect [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  lappend layers_filled $layer
  set edge_gap [expr {min([$rect xMin] - [$die xMin], [$rect yMin] - [$die yMin], [$die xMax] - [$rect xMax], \
    [$die yMax] - [$rect yMax])}]
  if {$edge_gap < ($pin_gap + 1.0) * $dbu} {
    lappend near_edge [list $layer $edge_gap [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
set layers_filled [lsort -unique $layers_filled]
check [expr {$layers_filled eq [lsort $fill_layers]}] "metal fill on [join $fill_layers {, }] only ($fill_count shapes on $layers_filled)"

set edge_misses 0
foreach item $near_edge {
  lassign $item layer edge_gap
  set limit [expr {$layer eq "TopMetal1" ? 3.0 : 1.0}]
  if {$edge_gap < $limit * $dbu} {
    incr edge_misses
  }
}
check [expr {!$edge_misses}] "fill 1 um from the outline, 3 um on TopMetal1 ($edge_misses shapes nearer)"

# Every signal pin touches the outline and is reached across it. It stays as reachable as without fill when no
# fill lies within pin_gap of it on its own layer or the layers next to it.
set blocked {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set gap [expr {round($pin_gap * $dbu)}]
      set layers [fill_neighbours [[$box getTechLayer] getName]]
      foreach item $near_edge {
        lassign $item layer edge_gap x0 y0 x1 y1
        if {$layer in $layers && $x0 < [$box xMax] + $gap && $x1 > [$box xMin] - $gap \
            && $y0 < [$box yMax] + $gap && $y1 > [$box yMin] - $gap} {
          lappend blocked [$bterm getName]
        }
      }
    }
  }
}
set blocked [lsort -unique $blocked]
check [expr {![llength $blocked]}] "no fill within $pin_gap um of a signal pin on its layer or the next ones\
  ([llength $blocked] pins with fill nearer[expr {[llength $blocked] ? ": [lrange $blocked 0 4]" : ""}])"

# ROUTING LAYERS
set config [read [open $project/flow/config.mk]]
check [regexp {MIN_ROUTING_LAYER = Metal2\s} $config] "signals routed from Metal2"
check [regexp {MAX_ROUTING_LAYER = Metal5\s} $config] "signals routed up to Metal5"
set fastroute [read [open $project/flow/fastroute.tcl]]
check [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $fastroute] \
  "global routing limited to Metal2 to Metal5"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
          set supply_on_top2 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
check [expr {![info exists supply_on_top2]}] "nothing of the grid on TopMetal2"
check [expr {[info exists supply_pin_layers] && [lsort -unique $supply_pin_layers] eq "TopMetal1"}] \
  "block supply pins on TopMetal1 ([lsort -unique [expr {[info exists supply_pin_layers] ? $supply_pin_layers : {}}]])"

puts [expr {$misses ? "floorplan check: $misses misses" : "floorplan check: pass"}]
exit [expr {$misses ? 1 : 0}]
