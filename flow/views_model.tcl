set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(READBACK_DIR)
set top redwing_nufft
set limit_pct 1.0
set cells [dict create \
  slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set failures 0

# MODEL IN THE WRAPPER
# The cells' own Liberty is read for the SDC's driving cells.
read_liberty [dict get $cells $corner]
read_liberty $views/${top}_$corner.lib
read_verilog $work/wrapper.v
link_design ${top}_wrapper

# NETLIST TIMING
# Port slacks, clock arrivals and the reference pins' arrivals from the timing read-back of the same corner.
set flat [dict create]
set references [dict create]
set stream [open $work/timing_${corner}_func.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port {dict set flat [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 5]]}
    clock {dict set measured [lindex $fields 1] [lrange $fields 2 end]}
    reference {dict set references [lindex $fields 1] [lrange $fields 2 end]}
  }
}
close $stream

# PORT BUDGETS
# The SDC gives each budget against a register clock pin that the model does not have. Sign-off times that pin's
# arrival with the derate, late for a -max delay and early for a -min delay, and credits no reconvergence
# between it and the block's own clock paths. The budgets are moved to the clock port by the same arrivals: an
# input delay grows by it and an output delay shrinks by it. Constraints on inner pins are dropped.
set stream [open $views/${top}_func.sdc]
set constraints [string map [list "\\\n" " "] [read $stream]]
close $stream

set translated [open $work/model_$corner.sdc w]
set dropped 0
set budgets [dict create]
set excepted [dict create]
foreach command [split $constraints \n] {
  if {[regexp {^\s*(#|$|current_design)} $command]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $command -> verb value middle pin ports]} {
    regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock
    if {![dict exists $references $clock] || [lindex [dict get $references $clock] 0] ne $pin} {
      error "the netlist's timing has no arrival for the reference pin $pin of $clock"
    }
    lassign [dict get $references $clock] pin late early
    if {[string match {*-max*} $middle] == [string match {*-min*} $middle]} {
      error "a budget is not given for -max or -min alone: $command"
    }
    set arrival [expr {[string match {*-max*} $middle] ? $late : $early}]
    set value [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set command [format "%s %.4f %s %s" $verb $value $middle $ports]
  }
  if {[regexp {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{(\S+)\}\]} $command -> verb clock]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
      dict set budgets $port $clock
    }
  }
  if {[regexp {^set_(max|min)_delay .*-ignore_clock_latency} $command]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
      dict set excepted $port 1
    }
  }
  if {[string match {*get_pins*} $command] || [string match {*get_cells*} $command]} {
    incr dropped
    continue
  }
  puts $translated $command
}
close $translated
source $work/model_$corner.sdc
foreach clock [lsort [dict keys $references]] {
  puts [format "CONSTRAINTS %s budgets moved by %.4f ns (-max) and %.4f ns (-min), the arrivals at %s" $clock \
    {*}[lrange [dict get $references $clock] 1 2] [lindex [dict get $references $clock] 0]]
}
puts "CONSTRAINTS $dropped dropped for naming inner pins or cells"

# PORT SLACKS AGAINST THE NETLIST
# A port check fails when the model reads more slack than the netlist by over the limit. Ports that the SDC
# bounds with -ignore_clock_latency are listed only, because a check arc holds the block's clock latency.
set table [open $work/model_$corner.tsv w]
puts $table "port\tdirection\tclock\tmodel_setup\tnetlist_setup\tmodel_hold\tnetlist_hold"
set flagged {}
set untimed {}
set exceptions {}
set worst [dict create]
set largest {0.0 - 0.0}
set smallest {0.0 - 0.0}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set clock [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : "-"}]
  set model [list [get_property $port slack_max] [get_property $port slack_min]]
  set netlist [expr {[dict exists $flat $name] ? [dict get $flat $name] : {- -}}]
  puts $table [join [list $name $direction $clock [lindex $model 0] [lindex $netlist 0] [lindex $model 1] \
    [lindex $netlist 1]] \t]
  if {$clock eq "-"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach side {0 1} check {setup hold} {
    set model_slack [lindex $model $side]
    set netlist_slack [lindex $netlist $side]
    set model_timed [expr {[string is double -strict $model_slack] && abs($model_slack) < 1e6}]
    set netlist_timed [expr {[string is double -strict $netlist_slack] && abs($netlist_slack) < 1e6}]
    if {[dict exists $excepted $name] && ($model_timed || $netlist_timed)} {
      lappend exceptions $name/$check
      continue
    }
    if {!$netlist_timed} {
      if {$model_timed} {
        puts "MISS $name has a $check arc in the model and no path in the netlist"
        incr failures
      } else {
        lappend untimed $name/$check
      }
      continue
    }
    if {!$model_timed} {
      puts "MISS $name has no $check arc in the model"
      incr failures
      continue
    }
    set difference [expr {$model_slack - $netlist_slack}]
    set group "[regsub {\[\d+\]$} $name {}] $check"
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 2])} {
      dict set worst $group [list $model_slack $netlist_slack $difference $period]
    }
    set share [expr {100.0 * $difference / $period}]
    if {$share > [lindex $largest 2]} {
      set largest [list $difference $name/$check $share]
    }
    if {$share < [lindex $smallest 2]} {
      set smallest [list $difference $name/$check $share]
    }
    if {$share > $limit_pct} {
      lappend flagged $name/$check
    }
  }
}
close $table

puts [format "ARCS %-22s %10s %10s %10s %10s" "port check" model netlist difference of_period]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] model_slack netlist_slack difference period
  puts [format "ARCS %-22s %10.4f %10.4f %10.4f %9.2f%%" $group $model_slack $netlist_slack $difference \
    [expr {100.0 * $difference / $period}]]
}
lassign $largest over_ns over_at over_pct
lassign $smallest under_ns under_at under_pct
puts [format "LARGEST model over netlist %.4f ns (%.2f%%) at %s, under %.4f ns (%.2f%%) at %s" $over_ns $over_pct \
  $over_at $under_ns $under_pct $under_at]
puts "OVER [llength $flagged] port checks read more slack in the model than in the netlist by more than\
  $limit_pct% of their period: $flagged"
puts "UNTIMED [llength $untimed] port checks have no path in the netlist and no arc in the model: $untimed"
puts "EXCEPTIONS [llength $exceptions] port checks bounded with -ignore_clock_latency are not compared: $exceptions"

# CLOCK PIN LATENCY
# The model's clock-tree paths against the latencies measured on the netlist, without derate, and the
# project's clock-tree check, which reports the late arrival with the SDC's derate.
set stream [open $views/${top}_$corner.lib]
set library [read $stream]
close $stream
foreach clock [lsort [dict keys $measured]] {
  set tree {}
  set pin [string first "pin(\"$clock\")" $library]
  foreach kind {min max} {
    set arc [string first "timing_type : ${kind}_clock_tree_path;" $library $pin]
    set next [string first "pin(" $library [expr {$pin + 1}]]
    if {$pin < 0 || $arc < 0 || ($next >= 0 && $arc > $next)
        || ![regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $library -> value]} {
      puts "MISS the model has no ${kind}_clock_tree_path on $clock"
      incr failures
      set value nan
    }
    lappend tree $value
  }
  lassign [dict get $measured $clock] latest earliest mean nominal_earliest nominal_latest
  puts [format "LATENCY %s model %s to %s ns, netlist %.4f to %.4f ns without derate, mean %.4f ns,\
    late with derate %.4f to %.4f ns" $clock {*}$tree $nominal_earliest $nominal_latest $mean $earliest $latest]
  if {[info exists ::env(VIEWS_CLOCK_TREE)]} {
    set stream [open $::env(VIEWS_CLOCK_TREE)/${corner}_func.log]
    while {[gets $stream line] >= 0} {
      if {[regexp "^CLOCK $clock $corner func sinks \\d+ latest (\\S+) at \\S+ earliest (\\S+)" $line -> late early]} {
        puts "LATENCY $clock clock-tree check: late with derate $early to $late ns"
      }
    }
    close $stream
  }
}

set over [llength $flagged]
puts [expr {$failures + $over ? "READBACK FAIL model $corner: $over port checks over $limit_pct% of their period,\
  $failures misses" : "READBACK PASS model $corner"}]
