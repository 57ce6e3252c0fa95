# TREE DEPTH
# The tree builder splits a net in two at every level, so the latest sinks sat below eight buffers of fanout 2
# or 3. A tree buffer is removed when its driver, another tree buffer, a wire repeater or a tap, can take its
# loads within the fanout limit of 8. Buffers that drive an SRAM clock pin stay: without them the SRAM pins
# slewed at 0.26 ns at typical, and the ECO's clock-pin buffers then delayed the SRAMs into setup misses (r15).
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  set iterm [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  return [expr {$iterm eq "" ? "" : [$iterm getInst]}]
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

set removed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set removed_in_pass 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set input_net [$input getNet]
    set output_net [[output_iterm $inst] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    set driver [net_driver $input_net]
    if {$driver eq "" || ![regexp {^clkbuf_|^wire|_tap_} [$driver getName]]} {
      continue
    }
    if {[load_count $input_net] - 1 + [load_count $output_net] > 8} {
      continue
    }
    set macro_loads [lmap iterm [concat [$input_net getITerms] [$output_net getITerms]] \
      {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {[llength $macro_loads] > 0} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    $input disconnect
    [output_iterm $inst] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed_in_pass
  }
  incr removed $removed_in_pass
  if {$removed_in_pass == 0} {
    break
  }
}
puts "tree depth: $removed tree buffers removed"
estimate_parasitics -placement

# TREE BALANCE
# Every sink of the core clock must arrive within balance_window of the latest sink, which is taken once, before
# any delay goes in. A node of the tree gets delay cells at its input when all its sinks are early enough to
# take them and stay 60 ps short of the latest; otherwise its children are balanced one by one, down to single
# sinks. Latencies are late arrivals at the slow corner. The window leaves room under the 0.6 ns skew target for
# the spread that sign-off adds: with a window of 0.3 ns, sign-off's extraction of the routed tree read 0.569 ns
# where this estimate had read 0.339 ns (r14).
set balance_window 0.25

# The cells' delays depend on their load and input slew, and in r10 the nominal steps were 10 to 25% over what
# the cells gave, so the steps below are those that r10's estimate read at the slow corner. Each pass works on
# the arrivals that the passes before left, and the first two stop short by a margin, because a sink that ends
# up late cannot be made earlier again.
set ::delay_steps {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.11}
set ::delay_cells 0

proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  return [expr {$iterm eq "NULL" ? [$inst findITerm A] : $iterm}]
}

proc add_delay {iterm lead} {
  set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  foreach {cell step} $::delay_steps {
    set threshold [expr {$cell eq [lindex $::delay_steps end-1] ? $step / 2.0 : $step * 0.9}]
    while {$lead > $threshold} {
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name clock_delay
      set lead [expr {$lead - $step}]
      incr ::delay_cells
    }
  }
}

# Odb handles name memory addresses, so lists of them are ordered by name. The order decides which delay cell
# is inserted first, and with it every later instance name.
proc object_name {object} {
  if {[string match *dbITerm* $object]} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

proc by_name {objects} {
  set keyed [lmap object [lsort -unique $objects] {list [object_name $object] $object}]
  return [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
}

proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL" && [regexp {^\S+ \S+ \S+ clk } [$path tag]]} {
      dict set arrivals [sta::sta_to_db_pin $pin] [expr {[$path arrival] * 1e9}]
    }
  }
  return $arrivals
}

# WEAK DRIVE FOR EARLY BRANCHES
# The tree builder drives every branch with sg13g2_buf_16, which is a third of the block's clock power. A tree
# buffer whose sinks all arrive at least drive_lead ahead of the latest sink has time to spare, so it takes the
# smallest buffer whose output slew stays within drive_slew at the slow corner, and the balance below adds what
# delay the branch still lacks. Weak branches spread their sinks wider, so the balance places more, smaller
# delay cells, but the tree's power still falls by a quarter. Branches that reach an SRAM keep their drive.
set drive_lead 0.25
set drive_slew 0.10

proc branch_arrivals {inst arrivals} {
  set times {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      lappend times none
    } elseif {[dict exists $arrivals $iterm]} {
      lappend times [dict get $arrivals $iterm]
    } elseif {[string match clkload* [$load getName]]} {
      continue
    } elseif {[string match clkbuf_* [$load getName]]} {
      lappend times {*}[branch_arrivals $load $arrivals]
    } else {
      lappend times none
    }
  }
  return $times
}

proc weak_branches {lead} {
  set arrivals [clock_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set branches {}
  foreach inst [by_name [[ord::get_db_block] getInsts]] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set times [branch_arrivals $inst $arrivals]
    if {[llength $times] > 0 && "none" ni $times && [tcl::mathfunc::max {*}$times] <= $latest - $lead} {
      lappend branches $inst
    }
  }
  return [list $latest $branches]
}

lassign [weak_branches $drive_lead] latest_before branches
set sizes [dict create]
foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  foreach inst $branches {
    replace_cell [$inst getName] $cell
  }
  estimate_parasitics -placement
  set weak {}
  foreach inst $branches {
    set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/X"]]
    if {$cell eq "sg13g2_buf_16" || [get_property $pin slew_max] <= $drive_slew} {
      dict incr sizes $cell
    } else {
      lappend weak $inst
    }
  }
  set branches $weak
}

# A branch whose sinks came within 60 ps of the latest goes back to full drive, so that the insertion delay does
# not grow.
set arrivals [clock_arrivals]
set restored 0
foreach inst [by_name [$block getInsts]] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
    continue
  }
  if {[tcl::mathfunc::max {*}[branch_arrivals $inst $arrivals]] > $latest_before - 0.06} {
    replace_cell [$inst getName] sg13g2_buf_16
    incr restored
  }
}
estimate_parasitics -placement
set latest_after [tcl::mathfunc::max {*}[dict values [clock_arrivals]]]
puts [format "weak drive: %s, %d restored, latest sink %.3f ns before and %.3f ns after" $sizes $restored \
  $latest_before $latest_after]

set latest [tcl::mathfunc::max {*}[dict values [clock_arrivals]]]
set target [expr {$latest - $balance_window}]
set pass 0
foreach margin {0.12 0.05 0.0 0.0} {
  incr pass
  set arrivals [clock_arrivals]
  set earliest_node [dict create]
  set latest_node [dict create]
  set children [dict create]
  set roots [dict create]
  dict for {iterm arrival} $arrivals {
    set child $iterm
    set net [$iterm getNet]
    while {[set inst [net_driver $net]] ne ""} {
      dict set earliest_node $inst [expr {[dict exists $earliest_node $inst] ? min([dict get $earliest_node $inst], $arrival) : $arrival}]
      dict set latest_node $inst [expr {[dict exists $latest_node $inst] ? max([dict get $latest_node $inst], $arrival) : $arrival}]
      dict lappend children $inst $child
      set child $inst
      set input [clock_input $inst]
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
        break
      }
    }
    dict set roots $child 1
  }

  set before $::delay_cells
  set nodes [by_name [dict keys $roots]]
  while {[llength $nodes] > 0} {
    set nodes [lassign $nodes node]
    if {[dict exists $arrivals $node]} {
      set arrival [dict get $arrivals $node]
      add_delay $node [expr {min($target - $arrival - $margin, $latest - $arrival - 0.06)}]
      continue
    }
    set lead [expr {$target - [dict get $earliest_node $node]}]
    if {$lead <= 0.055} {
      continue
    }
    if {$lead <= $latest - [dict get $latest_node $node] - 0.06} {
      add_delay [clock_input $node] [expr {$lead - $margin}]
    } else {
      lappend nodes {*}[by_name [dict get $children $node]]
    }
  }
  set values [dict values [clock_arrivals]]
  puts [format "tree balance pass %d: %d delay cells, clk sinks from %.3f to %.3f ns" $pass \
    [expr {$::delay_cells - $before}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# OVERSHOOT
# A delay cell loads its driver and gives more or less than its step, so the last pass can leave sinks after the
# latest sink that the balance started from (0.04 ns in the derivative's first tree). The delay cell nearest to
# each such sink is taken out again, until none is later.
proc remove_delay_cell {inst} {
  set input [$inst findITerm A]
  set input_net [$input getNet]
  set output_net [[output_iterm $inst] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  $input disconnect
  [output_iterm $inst] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set trimmed 0
for {set round 0} {$round < 8} {incr round} {
  set late {}
  dict for {iterm arrival} [clock_arrivals] {
    if {$arrival > $latest + 0.002} {
      lappend late $iterm
    }
  }
  if {[llength $late] == 0} {
    break
  }
  set nearest {}
  foreach iterm [by_name $late] {
    set net [$iterm getNet]
    while {[set inst [net_driver $net]] ne "" && ![string match clock_delay* [$inst getName]]} {
      set input [clock_input $inst]
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
        set inst ""
        break
      }
    }
    if {$inst ne "" && $inst ni $nearest} {
      lappend nearest $inst
    }
  }
  if {[llength $nearest] == 0} {
    break
  }
  foreach inst $nearest {
    remove_delay_cell $inst
    incr trimmed
  }
  estimate_parasitics -placement
}
if {$trimmed > 0} {
  set values [dict values [clock_arrivals]]
  puts [format "tree balance: %d delay cells taken out again, clk sinks from %.3f to %.3f ns" $trimmed \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
global_connect

# SCAN CHAINS ALONG THE TREE
source $::env(FLOW_DIR)/scan_reorder.tcl

# PORT BUDGETS FROM THE BUILT TREE
# The SDC is read again now that the tree exists, so that every port budget counts from the mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
# The gate copies load the scan enable and gate enable trees of the placement, so their slew and fanout are
# repaired before timing. Nets that slew over half the Liberty limit (1.25 ns) came out up to 0.4 ns slower when
# extracted than the global route estimate, so they are buffered down to it. Routed loads came out up to a third
# over the estimate, hence the capacitance margin.
repair_design -slew_margin 50 -cap_margin 30 -match_cell_footprint
repair_timing_helper -setup

# POWER RECOVERY
# Cells on paths with slack to spare are sized down, and a setup repair then brings every path back to the
# flow's setup margin. On r25's placement with the weak-drive tree, the recovery alone took the worst slack from
# 0.417 to 0.209 ns at the estimate; with the repair after it, to 0.405 ns, for 9,000 um2 less cell area.
repair_timing -recover_power 100
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint

# HOLD IN TWO PASSES
# The hold repair inserts only the buffer with the most delay, so in r25 the 1,494 endpoints under the margin got
# 1,616 sg13g2_dlygate4sd3_1 of 0.58 ns, though most of them missed it by less than 50 ps. The first pass mends
# with that cell the misses that one sg13g2_buf_1 can't (70 ps at the fast corner), and the second mends the rest
# with sg13g2_buf_1 alone.
set hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin [expr {$hold_margin - 0.07}] -match_cell_footprint -verbose
set long_cells [get_lib_cells {*/sg13g2_dlygate4sd* */sg13g2_buf_2 */sg13g2_buf_4 */sg13g2_buf_8 */sg13g2_buf_16}]
set_dont_use $long_cells
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
unset_dont_use $long_cells
detailed_placement
check_placement -verbose
