# TREE BALANCE
# Sinks close to the clock pin arrive over a nanosecond before the east column. Each root of register, macro or
# gated sinks whose earliest sink leads the latest sink of the clock by more than balance_window gets delay cells
# ahead of it, so that every register and macro of the core clock lies within the window. Latencies are late
# arrivals at the slow corner. The window leaves room under the 0.6 ns skew target for the spread that sign-off
# adds: in r10, sign-off's extraction read the tree 0.16 ns wider than this estimate did (0.763 ns against
# 0.604 ns), and 0.3 ns keeps a further 0.14 ns for the delay cells' own variation.
set balance_window 0.3

# The root of a sink is the first clock gate above it, or the first buffer of a tap's tree, which the tree
# builder names after the tap. Delay goes in at the root's input.
proc balance_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" || [string match *_tap_* [$driver getName]]} {
      return $iterm
    }
  }
  return ""
}

# A root's delay cells go in over up to three passes, each on the arrivals that the passes before left: the cells'
# delays depend on their load and input slew, and in r10 the nominal steps (0.65, 0.3 and 0.1 ns) were 10 to 25%
# over what the cells gave, so the earliest sinks stayed 0.2 ns short of the window. The steps are the delays
# that r10's tree estimate read for each cell at the slow corner.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set earliest [dict create]
  set latest 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk } [$path tag]]} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e9}]
    set latest [expr {max($latest, $arrival)}]
    set root [balance_root $iterm]
    if {$root ne ""} {
      dict set earliest $root [expr {[dict exists $earliest $root] ? min([dict get $earliest $root], $arrival) : $arrival}]
    }
  }
  return [list $latest $earliest]
}

set steps {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.11}
set delay_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [clock_arrivals] latest earliest
  set added 0
  dict for {root arrival} $earliest {
    set lead [expr {$latest - $balance_window - $arrival}]
    if {$lead <= 0.0} {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} "[[$root getInst] getName]/[[$root getMTerm] getName]"]]
    foreach {cell step} $steps {
      set threshold [expr {$cell eq [lindex $steps end-1] ? $step / 2.0 : $step * 0.9}]
      while {$lead > $threshold} {
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name clock_delay
        set lead [expr {$lead - $step}]
        incr added
      }
    }
  }
  incr delay_cells $added
  puts "tree balance pass $pass: latest clk sink [format %.3f $latest] ns, $added delay cells"
  if {$added == 0} {
    break
  }
}
puts "tree balance: latest clk sink [format %.3f $latest] ns, $delay_cells delay cells"
global_connect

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
repair_timing_helper
detailed_placement
check_placement -verbose
