package require json

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(READBACK_DIR)
set signoff $::env(VIEWS_SIGNOFF)
set top redwing_nufft
set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set threshold_pct 3.0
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

# PORT BUDGETS
# The SDC gives each budget against the mean clock arrival at the registers, through a register clock pin
# that the model does not have. The budgets are moved to the clock port with sign-off's mean arrival at this
# corner: an input delay grows by it and an output delay shrinks by it. Constraints on inner pins are dropped.
set stream [open $signoff/report.json]
set figures [dict get [json::json2dict [read $stream]] figures]
close $stream
set stream [open $views/${top}_func.sdc]
set constraints [string map [list "\\\n" " "] [read $stream]]
close $stream

set translated [open $work/model_$corner.sdc w]
set dropped 0
set budgets [dict create]
foreach command [split $constraints \n] {
  if {[regexp {^\s*(#|$|current_design)} $command]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
      $command -> verb value middle ports]} {
    regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock
    set arrival [dict get $figures clock_arrival_${clock}_func_${signoff_corner}_ns]
    set value [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set command [format "%s %.4f %s %s" $verb $value $middle $ports]
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $ports] {
      dict set budgets $port $clock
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
puts "CONSTRAINTS $dropped dropped for naming inner pins or cells"

# PORT SLACKS AGAINST THE NETLIST
# The netlist's slacks come from the timing read-back of the same corner.
set flat [dict create]
set stream [open $work/timing_${corner}_func.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "port"} {
    dict set flat [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 5]]
  } elseif {[lindex $fields 0] eq "clock"} {
    dict set measured [lindex $fields 1] [lrange $fields 2 end]
  }
}
close $stream

set table [open $work/model_$corner.tsv w]
puts $table "port\tdirection\tclock\tmodel_setup\tnetlist_setup\tmodel_hold\tnetlist_hold"
set flagged {}
set untimed {}
set worst [dict create]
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
    if {abs($difference) > $threshold_pct / 100.0 * $period} {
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
puts "OVER [llength $flagged] port checks differ by more than $threshold_pct% of their period: $flagged"
puts "UNTIMED [llength $untimed] port checks have no path in the netlist and no arc in the model: $untimed"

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

puts [expr {$failures ? "READBACK FAIL model $corner: $failures misses" : "READBACK PASS model $corner"}]
