package require json

proc fail {reason} {
  puts "REPORT FAIL cell_report: $reason"
  exit 1
}

foreach name {CELL_DESIGN CELL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(CELL_DESIGN)]} {
  fail "no database '$::env(CELL_DESIGN)'"
}
set with_power [expr {![info exists ::env(CELL_POWER)] || $::env(CELL_POWER) ne "0"}]
set runs {idle half workload}
if {$with_power} {
  set power_work [expr {[info exists ::env(CELL_POWER_WORK)] ? $::env(CELL_POWER_WORK) : ""}]
  foreach run $runs {
    if {![file isfile $power_work/power_$run.json]} {
      fail "no power report '$power_work/power_$run.json'; run check-power-ratio first, or set CELL_POWER=0 to\
        report without power"
    }
  }
}

read_db $::env(CELL_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
# A buffer, inverter or delay cell is any master with exactly one signal input and one signal output; in this kit
# that takes in sg13g2_buf_*, sg13g2_inv_* and sg13g2_dlygate* and nothing else.
array set stage_memo {}
proc single_stage {master} {
  set name [$master getName]
  if {![info exists ::stage_memo($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
        default {incr inputs 2}
      }
    }
    set ::stage_memo($name) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::stage_memo($name)
}

# A flop or latch has a clock pin (CLK, GATE or GATE_N); a clock gate has one too, but also its GCLK output.
array set sequential_memo {}
proc sequential {master} {
  set name [$master getName]
  if {![info exists ::sequential_memo($name)]} {
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    set clocked [expr {"CLK" in $pins || "GATE" in $pins || "GATE_N" in $pins}]
    set ::sequential_memo($name) [expr {$clocked && "GCLK" ni $pins}]
  }
  return $::sequential_memo($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp_} [$master getName]]
}

# CLOCK NETS
# Traced from the clock ports through every buffer, inverter and delay cell and from a gate's CLK to its GCLK.
# Everything else on a clock net is a sink and ends the trace.
set clock_nets [dict create]
set queue {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the clock port $port"
  }
  lappend queue [$bterm getNet]
}
array set sinks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[single_stage $master]} {
      set next [output_net $inst]
    } elseif {[clock_gate $master] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      incr sinks([$master getName]/$pin)
      continue
    }
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}
puts "clock nets from clk and hclk: [dict size $clock_nets]"
puts "clock sinks by pin:"
foreach key [lsort [array names sinks]] {
  puts [format "  %-40s %7d" $key $sinks($key)]
}

# KINDS
set kinds {spare fill decap tap {antenna diodes} ties flops {clock gates} {tree delay cells} {tree buffers}
  {hold cells} {scan-enable buffers} {repair buffers} logic}
set outside {spare fill decap tap}
set repair_names {^(place|rebuffer|fanout|wire|input|output|load|max_|delaybuf|split|eco_drive|scan_in_buffer_|scan_out_buffer_)}

proc kind_of {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[string match spare_* $name]} {return spare}
  if {[string match sg13g2_fill_* $cell]} {return fill}
  if {[string match sg13g2_decap_* $cell]} {return decap}
  if {[string match *tap* $cell]} {return tap}
  if {[string match sg13g2_antenna* $cell]} {return {antenna diodes}}
  if {$cell in {sg13g2_tiehi sg13g2_tielo}} {return ties}
  if {[sequential $master]} {return flops}
  if {[clock_gate $master]} {return {clock gates}}
  if {[string match clock_delay* $name]} {return {tree delay cells}}
  set stage [single_stage $master]
  # A dummy load of the tree (clkload_*) drives no net, so a tree cell is known by its input.
  if {$stage && [dict exists $::clock_nets [input_net $inst]]} {return {tree buffers}}
  if {[string match hold* $name]} {return {hold cells}}
  if {$stage && [regexp {^(scan_en|test_mode)_tree_[0-9]+_[0-9]+$} $name]} {return {scan-enable buffers}}
  if {$stage && [regexp $::repair_names $name]} {return {repair buffers}}
  return logic
}

# Name groups for the cross-check, first match wins.
set name_groups {
  {^spare_} spare_*
  {^FILLER_} FILLER_*
  {^clkbuf_} clkbuf_*
  {^clkload} clkload*
  {^clock_trunk_} clock_trunk_*
  {^clock_slew} clock_slew*
  {^clock_delay} clock_delay*
  {_drive_[0-9]+$} *_drive_*
  {_tap_} *_tap_*
  {^hold} hold*
  {^(scan_en|test_mode)_tree_} *_tree_*
  {^scan_(in|out)_buffer_} scan_*_buffer_*
  {^eco_drive} eco_drive*
  {^place[0-9]} place*
  {^rebuffer} rebuffer*
  {^fanout} fanout*
  {^wire} wire*
  {^input} input*
  {^output} output*
  {^load_slew} load_slew*
  {^load} load*
  {^max_} max_*
  {^delaybuf} delaybuf*
  {^split} split*
  {^ANTENNA} ANTENNA*
  {^sram_diode_} sram_diode_*
  {^_[0-9]+_$} {_N_ (synthesis)}
  {[.$]} {RTL names}
}
proc name_group {name} {
  foreach {pattern group} $::name_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set macros 0
set macro_area 0.0
array set by_name {}
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set kind [kind_of $inst $master]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {$kind ni {fill decap}} {
    incr by_name($kind,[name_group [$inst getName]])
  }
  if {$kind in {{tree delay cells} {tree buffers} {hold cells}}} {
    incr by_master($kind,[$master getName])
  }
}

set total_count 0
set total_area 0.0
set recovered_count 0
set recovered_area 0.0
foreach kind $kinds {
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
  if {$kind ni $outside} {
    incr recovered_count $count($kind)
    set recovered_area [expr {$recovered_area + $area($kind)}]
  }
}
if {$recovered_count == 0} {
  fail "no standard cell in '$::env(CELL_DESIGN)'"
}

# CROSS-CHECK
puts "\nnames by kind:"
foreach kind $kinds {
  set groups [lsort [lmap key [array names by_name $kind,*] {string range $key [string length $kind,] end}]]
  if {[llength $groups] == 0} {
    continue
  }
  puts "  $kind"
  foreach group $groups {
    puts [format "    %-22s %7d" $group $by_name($kind,$group)]
  }
}
puts "\nmasters:"
foreach kind {{tree delay cells} {tree buffers} {hold cells}} {
  puts "  $kind"
  foreach key [lsort [array names by_master $kind,*]] {
    puts [format "    %-22s %7d" [string range $key [string length $kind,] end] $by_master($key)]
  }
}
puts [format "\nmacros (not counted below): %d, %.0f um2" $macros $macro_area]

# POWER
# The power reports must come from this database: power_ratio.sh writes the netlist that it simulated beside
# them, and every master must have the same count in both.
if {$with_power} {
  set netlist $power_work/netlist.v
  if {![file isfile $netlist]} {
    fail "no '$netlist', so the power in '$power_work' can't be tied to this database; set CELL_POWER=0 to\
      report without power"
  }
  array set design_masters {}
  foreach inst [$block getInsts] {
    incr design_masters([[$inst getMaster] getName])
  }
  array set netlist_masters {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(sg13g2_\w+|RM_\w+)\s} $line -> cell]} {
      incr netlist_masters($cell)
    }
  }
  close $stream
  set differences {}
  foreach cell [lsort -unique [concat [array names design_masters] [array names netlist_masters]]] {
    set in_design [expr {[info exists design_masters($cell)] ? $design_masters($cell) : 0}]
    set in_netlist [expr {[info exists netlist_masters($cell)] ? $netlist_masters($cell) : 0}]
    if {$in_design != $in_netlist} {
      lappend differences "$cell $in_design/$in_netlist"
    }
  }
  if {[llength $differences] > 0} {
    fail "the power in '$power_work' is of another layout (master count here/there:\
      [join [lrange $differences 0 9] {, }])"
  }
  puts "power from $power_work, whose netlist has the same count of every master"
  foreach run $runs {
    set stream [open $power_work/power_$run.json]
    set report [json::json2dict [read $stream]]
    close $stream
    set parts {}
    foreach group {Clock Sequential Combinational} {
      lappend parts [expr {1000.0 * [dict get $report $group total]}]
    }
    lappend parts [expr {[tcl::mathop::+ {*}$parts]}]
    set power($run) $parts
  }
} else {
  puts "power not reported (CELL_POWER=0)"
}

# REPORT
set out [open $::env(CELL_REPORT) w]
puts $out "kind\tcount\tarea_um2\tshare_pct"
foreach kind $kinds {
  set share -
  if {$kind ni $outside} {
    set share [format %.2f [expr {100.0 * $area($kind) / $recovered_area}]]
  }
  puts $out [format "%s\t%d\t%.2f\t%s" $kind $count($kind) $area($kind) $share]
}
puts $out [format "total\t%d\t%.2f\t-" $total_count $total_area]
puts $out [format "recovered\t%d\t%.2f\t100.00" $recovered_count $recovered_area]
puts $out ""
if {$with_power} {
  puts $out "run\tclock_mw\tregister_mw\tcombinational_mw\tcells_mw"
  foreach run $runs {
    puts $out [join [concat $run [lmap value $power($run) {format %.3f $value}]] \t]
  }
} else {
  puts $out "# power not reported (CELL_POWER=0)"
}
close $out

puts ""
set in [open $::env(CELL_REPORT)]
puts -nonewline [read $in]
close $in
puts "cell report written to $::env(CELL_REPORT)"
