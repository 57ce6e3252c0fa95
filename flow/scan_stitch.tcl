# SCAN CHAINS BY PLACEMENT
# Seven chains shift on clk and one on hclk, so no chain crosses a domain. Each chain covers one vertical strip
# of its domain's flops, up the west half of the strip and back down the east half, since the scan pins sit at
# the south edge.
set block [ord::get_db_block]
set clk_chains {0 1 2 3 4 5 6}
set hclk_chains {7}
set row_pitch 40000              ;# dbu, height of one serpentine pass

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A scan port gets its own buffer beside the first or last flop, because the port buffers were made before the
# chains existed.
proc port_buffer {name near input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {none}
}

# The clock port behind a register, through clock gates and clock buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    switch [lindex $driver 0] {
      port { return [lindex $driver 1] }
      none { return "" }
    }
    set source [lindex $driver 1]
    set input [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$source findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$source findITerm $input] getNet]
  }
  return ""
}

# SCAN FLOPS AND THEIR DOMAINS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [clock_root $inst]
  }
}
foreach inst $flops {
  if {$domain($inst) ni {clk hclk}} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$domain($inst)', neither clk nor hclk"
  }
}

# SYNCHRONIZERS
# A synchronizer's first stage samples another domain or a constant and feeds one flop of its own domain. It is
# followed straight by that second stage in the chain, so that its output still feeds one flop only and no
# chain ends on it.
set follower [dict create]
foreach inst $flops {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {[lindex $driver 0] ne "inst"} {
    continue
  }
  set source [lindex $driver 1]
  set foreign [expr {[info exists domain($source)] && $domain($source) ne $domain($inst)}]
  set constant [string match "sg13g2_tie*" [[$source getMaster] getName]]
  if {!$foreign && !$constant} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D" && [info exists domain([lindex $loads 0 0])]} {
    dict set follower $inst [lindex $loads 0 0]
  }
}
set followed [dict values $follower]

# CHAIN ORDER
proc serpentine {units row_pitch upward} {
  set rows [dict create]
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    dict lappend rows [expr {$y / $row_pitch}] [list $x $unit]
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set pass 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$pass % 2} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order {*}[lindex $item 1]
    }
    incr pass
  }
  return $order
}

# Strips hold equal numbers of flops, counted with the synchronizer pairs whole.
proc chain_orders {units count row_pitch} {
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set strips {}
  set strip {}
  set filled 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {$filled * $count >= ([llength $strips] + 1) * $total && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  set orders {}
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set west_units [lmap item $west {lindex $item 0}]
    set east_units [lmap item $east {lindex $item 0}]
    lappend orders [concat [serpentine $west_units $row_pitch 1] [serpentine $east_units $row_pitch 0]]
  }
  return $orders
}

foreach clock {clk hclk} {
  set units($clock) {}
}
foreach inst $flops {
  if {$inst in $followed} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  lassign [$inst getLocation] x y
  lappend units($domain($inst)) [list $unit $x]
}
set chains [dict create]
foreach index $clk_chains order [chain_orders $units(clk) [llength $clk_chains] $row_pitch] {
  dict set chains $index [list clk $order]
}
foreach index $hclk_chains order [chain_orders $units(hclk) [llength $hclk_chains] $row_pitch] {
  dict set chains $index [list hclk $order]
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  [$inst findITerm SCE] connect $scan_enable
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index chain} $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  # New names carry no brackets, which the parasitics readers take for bus bits that don't exist.
  set previous [odb::dbNet_create $block "scan_chain_in_$index"]
  port_buffer "scan_in_buffer_$index" [lindex $order 0] $port_net $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # scan_out was tied low in the netlist. Its tie cell goes, and the port net is driven from the chain.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  port_buffer "scan_out_buffer_$index" [lindex $order end] $previous $port_net

  puts [format "scan chain %d on %s: %d flops" $index $clock [llength $order]]
  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
global_connect

# The scan_en and test_mode trees come once every scan enable is connected.
source $::env(FLOW_DIR)/scan_tree.tcl
