# SCAN CHAIN ORDER AFTER THE TREE
# The chains were stitched by location before the tree existed. A shift path between flops of different leaves
# carries the skew and the on-chip variation of both branches into its hold check, and before this step 735 shift
# paths missed the repair margin at the fast corner (r25), nearly all by less than 0.1 ns. Each chain is ordered
# again with the same flops and ports, for the least wire plus a penalty for every shift path that is predicted to
# miss the margin. A path within one leaf net always meets it, and a path from a later leaf to an earlier one
# mostly does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set order_window 20               ;# units that a run of flops may move
set ::scan_miss_weight 4000.0    ;# um of wire per ns of predicted hold shortfall
set ::scan_miss_cost 50.0        ;# um of wire per predicted hold miss
# A new shift path is often shorter than the one that its flop's share was measured on, so it is planned for 20 ps
# over the repair margin.
set ::scan_hold_target [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) + 0.02 : 0.12}]

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# The scan inputs that a net reaches directly or through buffers.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_sinks $output]
      }
    }
  }
  return $sinks
}

proc driver_iterm {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return $driver
    }
  }
  return ""
}

# Early and late rise arrivals at a clock pin, in ns, keyed by scene.
proc clock_times {pin} {
  set times [dict create]
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> scene]} {
          continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $times $scene $side] || ($side eq "min" ? $time < [dict get $times $scene $side] : $time > [dict get $times $scene $side])} {
          dict set times $scene $side $time
        }
      }
      $paths finish
    }
  }
  return $times
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CHAINS AS STITCHED
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set order {}
  set sinks [scan_sinks [$bterm getNet]]
  while {[llength $sinks] == 1 && [llength $order] < 100000} {
    set inst [[lindex $sinks 0] getInst]
    lappend order $inst
    set output [[$inst findITerm Q] getNet]
    set sinks [expr {$output eq "NULL" ? {} : [scan_sinks $output]}]
  }
  if {[llength $sinks] > 1} {
    utl::error FLW 940 "scan chain $index forks after [llength $order] flops"
  }
  dict set chains $index $order
}

# CLOCK TIMES AND TREE PATHS
# A flop's tree path lists the driver pins above its clock pin, leaf first. The common pin of two flops bounds the
# pessimism removal of their hold check.
set ::clock_flop_times [dict create]
set ::clock_tree_path [dict create]
set ::clock_node_times [dict create]
set ::scan_leaf [dict create]
set ::scan_q_location [dict create]
set ::scan_scd_location [dict create]
dict for {index order} $chains {
  foreach inst $order {
    set clock [$inst findITerm CLK]
    dict set ::clock_flop_times $inst [clock_times [sta_pin $clock]]
    set path {}
    set iterm $clock
    while {[set driver [driver_iterm $iterm]] ne ""} {
      set key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      lappend path $key
      if {![dict exists $::clock_node_times $key]} {
        dict set ::clock_node_times $key [clock_times [sta_pin $driver]]
      }
      set parent [$driver getInst]
      set iterm [$parent findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$parent findITerm A]
      }
      if {$iterm eq "NULL"} {
        break
      }
    }
    dict set ::clock_tree_path $inst $path
    dict set ::scan_leaf $inst [[$clock getNet] getName]
    dict set ::scan_q_location $inst [location [$inst findITerm Q]]
    dict set ::scan_scd_location $inst [location [$inst findITerm SCD]]
  }
}
set ::scan_scenes [dict keys [lindex [dict values $::clock_flop_times] 0]]

# Clock part of the hold slack from launch to capture at a scene: early launch less late capture, plus the
# pessimism removed above their common pin.
proc clock_credit {launch capture scene} {
  set credit [expr {[dict get $::clock_flop_times $launch $scene min] - [dict get $::clock_flop_times $capture $scene max]}]
  set above [dict get $::clock_tree_path $capture]
  foreach key [dict get $::clock_tree_path $launch] {
    if {$key in $above} {
      set times [dict get $::clock_node_times $key $scene]
      return [expr {$credit + [dict get $times max] - [dict get $times min]}]
    }
  }
  return $credit
}

proc link_length {launch capture} {
  lassign [dict get $::scan_q_location $launch] x0 y0
  lassign [dict get $::scan_scd_location $capture] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# DATA PART OF THE SHIFT HOLD SLACK
# Clock to output, wire and the scan input's hold time make up the rest of the slack. A flop's share is taken
# from the slack measured on its present shift path less the clock part, since its clock to output depends on its
# own functional load. The last flop of a chain takes the median of the others.
set scan_pins {}
dict for {index order} $chains {
  foreach inst [lrange $order 1 end] {
    lappend scan_pins [sta_pin [$inst findITerm SCD]]
  }
}
set ::scan_data_share [dict create]
foreach scene $::scan_scenes {
  set measured [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -to $scan_pins \
    -group_path_count [llength $scan_pins] -endpoint_path_count 1] {
    dict set measured [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e9}]
  }
  set shares {}
  dict for {index order} $chains {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      set name "[string map {\\ {}} [$capture getName]]/SCD"
      if {[dict exists $measured $name]} {
        set share [expr {[dict get $measured $name] - [clock_credit $launch $capture $scene]}]
        dict set ::scan_data_share $launch $scene $share
        lappend shares $share
      }
    }
  }
  set median [lindex [lsort -real $shares] [expr {[llength $shares] / 2}]]
  dict for {index order} $chains {
    foreach inst $order {
      if {![dict exists $::scan_data_share $inst $scene]} {
        dict set ::scan_data_share $inst $scene $median
      }
    }
  }
}

proc shortfall {launch capture} {
  set worst 0.0
  foreach scene $::scan_scenes {
    set slack [expr {[dict get $::scan_data_share $launch $scene] + [clock_credit $launch $capture $scene]}]
    set worst [expr {max($worst, $::scan_hold_target - $slack)}]
  }
  return $worst
}

proc link_cost {launch capture} {
  set key "$launch $capture"
  if {![info exists ::scan_link_cost($key)]} {
    set missing [shortfall $launch $capture]
    set ::scan_link_cost($key) [expr {[link_length $launch $capture] + $::scan_miss_weight * $missing \
      + ($missing > 0.0 ? $::scan_miss_cost : 0.0)}]
  }
  return $::scan_link_cost($key)
}

proc unit_cost {from to} {
  return [link_cost [lindex $from end] [lindex $to 0]]
}

proc chain_figures {order} {
  set length 0.0
  set crossings 0
  set misses 0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set length [expr {$length + [link_length $launch $capture]}]
    incr crossings [expr {[dict get $::scan_leaf $launch] ne [dict get $::scan_leaf $capture]}]
    incr misses [expr {[shortfall $launch $capture] > 0.0}]
  }
  return [list $length $crossings $misses]
}

# NEW ORDER
# A flop whose output feeds the data input of the next flop alone, as a synchronizer's first stage does, stays
# with it as one unit. Runs of up to three units move to a better place within order_window units, as long as
# the chain gets cheaper. The first and last units keep their places beside the port buffers.
set new_chains [dict create]
dict for {index order} $chains {
  set units {}
  set unit {}
  foreach inst $order next [concat [lrange $order 1 end] [list ""]] {
    lappend unit $inst
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {$next ne "" && [llength $loads] == 1 && [lindex $loads 0] eq [$next findITerm D]} {
      continue
    }
    lappend units $unit
    set unit {}
  }

  set count [llength $units]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set moves 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set best -1e-9
      set move ""
      set before [lindex $units [expr {$i - 1}]]
      set head [lindex $units $i]
      for {set run 1} {$run <= 3 && $i + $run < $count} {incr run} {
        set tail [lindex $units [expr {$i + $run - 1}]]
        set after [lindex $units [expr {$i + $run}]]
        set gain [expr {[unit_cost $before $head] + [unit_cost $tail $after] - [unit_cost $before $after]}]
        set last [expr {min($count - 1, $i + $run + $order_window)}]
        for {set j [expr {max(1, $i - $order_window)}]} {$j <= $last} {incr j} {
          if {$j >= $i && $j <= $i + $run} {
            continue
          }
          set left [lindex $units [expr {$j - 1}]]
          set right [lindex $units $j]
          set delta [expr {[unit_cost $left $head] + [unit_cost $tail $right] - [unit_cost $left $right] - $gain}]
          if {$delta < $best} {
            set best $delta
            set move [list $run $j]
          }
        }
      }
      if {$move eq ""} {
        continue
      }
      lassign $move run j
      set segment [lrange $units $i [expr {$i + $run - 1}]]
      if {$j > $i} {
        set units [concat [lrange $units 0 [expr {$i - 1}]] [lrange $units [expr {$i + $run}] [expr {$j - 1}]] \
          $segment [lrange $units $j end]]
      } else {
        set units [concat [lrange $units 0 [expr {$j - 1}]] $segment [lrange $units $j [expr {$i - 1}]] \
          [lrange $units [expr {$i + $run}] end]]
      }
      incr moves
    }
    if {$moves == 0} {
      break
    }
  }
  set result [concat {*}$units]

  if {[lsort $result] ne [lsort $order] || [lindex $result 0] ne [lindex $order 0] || [lindex $result end] ne [lindex $order end]} {
    utl::error FLW 941 "scan chain $index changed its flops or its ends in the new order"
  }
  lassign [chain_figures $order] old_length old_crossings old_misses
  lassign [chain_figures $result] new_length new_crossings new_misses
  puts [format "scan reorder chain %d: %d flops, %d passes, leaf changes %d to %d, predicted hold misses %d to %d, Q to SCD %.0f to %.0f um" \
    $index [llength $order] $pass $old_crossings $new_crossings $old_misses $new_misses $old_length $new_length]
  dict set new_chains $index $result
}

# RESTITCHING
# Each scan input is moved to the output net of its new predecessor. A buffer left without loads on an old scan
# branch is removed.
set dropped 0
dict for {index order} $new_chains {
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set driver_net [[$launch findITerm Q] getNet]
    set input [$capture findITerm SCD]
    set old [$input getNet]
    if {$old eq $driver_net} {
      continue
    }
    $input disconnect
    $input connect $driver_net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [lindex [$old getITerms] 0]
      if {![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr dropped
      set old $upstream
    }
  }
}
puts "scan reorder: $dropped buffers of old scan branches removed"

set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
dict for {index order} $new_chains {
  puts $report "chain $index [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
