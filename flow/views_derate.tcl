# CHECK ARCS WITH DERATE
# write_timing_model sets the SDC's set_timing_derate aside while it times the block, so its setup and hold arcs
# are nominal. Clock-to-output arcs are left so, because they are cell delays and take the derate of the chip's
# own timing, which does not derate check arcs.
set model_file $views/redwing_nufft_$corner.lib
set tolerance 0.001
set stream [open $model_file]
set model [split [read $stream] \n]
close $stream

# ARCS AS WRITTEN
set written [dict create]
set pin ""
set related ""
set check ""
set constraint ""
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    continue
  }
  if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    switch $type {
      setup_rising {set check max}
      hold_rising {set check min}
      rising_edge - min_clock_tree_path - max_clock_tree_path {set check ""}
      default {error "the model has a $type arc on $pin, which the derate step does not handle"}
    }
    continue
  }
  if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    if {$template ne "scalar"} {
      error "the $type arc of $pin has a $template table, not a scalar"
    }
    set constraint $edge
    continue
  }
  if {$constraint ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
    dict set written [list $pin $related $check $constraint] $value
    set constraint ""
  }
}

# TIMING OF EACH ARC
# Each arc is timed again as the model writer times it, with the derate and without: the worst over all
# endpoints of data delay from the input, capture clock delay and library check. The input keeps the SDC's own
# input delay, and the data delay is counted from its arrival.
set inputs [lsort -unique [lmap key [dict keys $written] {lindex $key 0}]]
proc check_arcs {inputs} {
  set found [dict create]
  foreach name $inputs {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max -group_path_count 1000000 \
          -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
          continue
        }
        set path [$end path]
        set data [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e9}]
        set clock [expr {[$end target_clk_delay] * 1e9}]
        set library [expr {[$end margin] * 1e9}]
        set check [$end min_max]
        set value [expr {$check eq "max" ? $data - $clock + $library : $clock - $data + $library}]
        set key [list $name [get_name [$end target_clk]] $check $edge]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

set start [clock seconds]
set derated [check_arcs $inputs]
unset_timing_derate
set nominal [check_arcs $inputs]

# CORRECTED ARCS
# The derate's share is added to the written arc, whose nominal figure must agree with the one timed here.
set keys [lsort [dict keys $written]]
if {$keys ne [lsort [dict keys $nominal]] || $keys ne [lsort [dict keys $derated]]} {
  error "the check arcs found by timing differ from the written ones:\
    written [llength $keys], nominal [dict size $nominal], derated [dict size $derated]"
}
set corrected [dict create]
set largest 0.0
foreach key $keys {
  set value [dict get $written $key]
  set disagreement [expr {abs([dict get $nominal $key] - $value)}]
  set largest [expr {max($largest, $disagreement)}]
  if {$disagreement > $tolerance} {
    error "the nominal timing of the [lindex $key 2] arc $key is [dict get $nominal $key] ns, the model has $value ns"
  }
  dict set corrected $key [format %.5f [expr {$value + [dict get $derated $key] - [dict get $nominal $key]}]]
}

set pin ""
set related ""
set check ""
set constraint ""
set output {}
foreach line $model {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set check [expr {$type eq "setup_rising" ? "max" : $type eq "hold_rising" ? "min" : ""}]
  }
  regexp {^\s*(rise|fall)_constraint\(} $line -> constraint
  if {$constraint ne "" && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
    set line $head[dict get $corrected [list $pin $related $check $constraint]]$tail
    set constraint ""
  }
  lappend output $line
}
set stream [open $model_file w]
puts -nonewline $stream [join $output \n]
close $stream

foreach check {max min} role {setup hold} {
  set shifts [lmap key $keys {
    if {[lindex $key 2] ne $check} continue
    expr {[dict get $corrected $key] - [dict get $written $key]}
  }]
  puts [format "DERATE %s arcs moved by %.4f to %.4f ns" $role [tcl::mathfunc::min {*}$shifts] \
    [tcl::mathfunc::max {*}$shifts]]
}
puts [format "DERATE %d check arcs corrected in %d s, nominal timing within %.5f ns of the written arcs" \
  [llength $keys] [expr {[clock seconds] - $start}] $largest]
