set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set work $::env(READBACK_DIR)
set signoff $::env(VIEWS_SIGNOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)
set top redwing_nufft
set failures 0

# NETLIST, SPEF AND SDC AT ONE CORNER
# Recovery, removal and clock-gating checks are on, as in sign-off's timing.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_$mode.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set instances [llength [get_cells *]]
puts "INSTANCES $instances"
if {[info exists ::env(VIEWS_INSTANCES)] && $instances != $::env(VIEWS_INSTANCES)} {
  puts "MISS the netlist links $instances instances, the layout has $::env(VIEWS_INSTANCES) with a signal pin"
  incr failures
}

# PARASITICS
# Drivers without a load (unread inputs, dummy clock loads, SRAM read ports that are never read) have no wire
# and so no parasitics. Every other driver must be annotated.
report_parasitic_annotation -report_unannotated > $work/annotation_${corner}_$mode.txt
set stream [open $work/annotation_${corner}_$mode.txt]
set unloaded 0
set loaded {}
while {[gets $stream line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  set loads [expr {$net eq "" ? {} : [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
close $stream
puts "SPEF [llength $loaded] loaded drivers without parasitics, $unloaded drivers without a load"
if {[llength $loaded]} {
  puts "MISS drivers without parasitics: [lrange $loaded 0 9]"
  incr failures
}

# SIGN-OFF'S FIGURES
# Worst slacks, port slacks and reference latencies from sign-off's timing run of this mode and corner. An
# input's slack is known to sign-off only where the input starts the worst path of some endpoint.
set signoff_ports [dict create]
set signoff_worst [dict create]
set stream [open $signoff/timing/$mode/$signoff_corner/sta.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  lassign $fields kind side role on_port slack end start
  if {$kind eq "worst"} {
    dict set signoff_worst $side $role
  } elseif {$kind eq "reference"} {
    set signoff_reference($side) [list $role $on_port]
  } elseif {$kind eq "slack"} {
    foreach pin [list $end $start] {
      if {![regexp {[/]} $pin]} {
        set key [list $pin $side]
        if {![dict exists $signoff_ports $key] || $slack < [dict get $signoff_ports $key]} {
          dict set signoff_ports $key $slack
        }
      }
    }
  }
}
close $stream

# REFERENCE PINS
# The SDC was resolved at the slow corner, so at another corner its reference pin is not the one nearest the
# mean, and every port budget moves by the difference. Comparisons with sign-off allow for it.
set stream [open $views/${top}_$mode.sdc]
set constraints [read $stream]
close $stream
set tolerance 0.001
set pattern {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]}
foreach {match clock pin} [regexp -all -inline $pattern $constraints] {
  if {[info exists reference($clock)]} {
    continue
  }
  set reference($clock) $pin
  set signoff_pin [get_pins [lindex $signoff_reference($clock) 0]]
  set moved 0.0
  foreach side {max min} {
    set shift [expr {[get_property [get_pins $pin] arrival_${side}_rise] \
      - [get_property $signoff_pin arrival_${side}_rise]}]
    set moved [expr {max($moved, abs($shift))}]
  }
  set tolerance [expr {max($tolerance, $moved + 0.001)}]
  puts [format "REFERENCE %s SDC pin %s, sign-off's %s at %.4f ns; budgets move by up to %.4f ns" $clock $pin \
    {*}$signoff_reference($clock) $moved]
  set arrivals($clock) [list [get_property [get_pins $pin] arrival_max_rise] \
    [get_property [get_pins $pin] arrival_min_rise]]
}

# PORT SLACKS
# The slack of a port is the worst of every path through it. An input that nothing reads has none.
set worst_max [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_min [expr {[sta::worst_slack_cmd min] * 1e9}]
set facts [open $work/timing_${corner}_$mode.tsv w]
puts $facts "worst\tmax\t$worst_max\t[dict get $signoff_worst max]"
puts $facts "worst\tmin\t$worst_min\t[dict get $signoff_worst min]"
foreach clock [array names arrivals] {
  puts $facts [join [list reference $clock $reference($clock) {*}$arrivals($clock)] \t]
}
foreach {side signoff_side} {max max min min} {
  set difference [expr {abs([set worst_$side] - [dict get $signoff_worst $signoff_side])}]
  puts [format "WORST %s %.4f ns, sign-off %.4f ns" $side [set worst_$side] [dict get $signoff_worst $signoff_side]]
  if {$difference > $tolerance} {
    puts "MISS the worst $side slack differs from sign-off's by [format %.4f $difference] ns"
    incr failures
  }
}

set largest 0.0
set inputs_matched 0
set inputs_known 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set row [list port $name $direction]
  set net [get_nets -quiet $name]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
  set read [expr {$direction ne "input" || [llength $loads] > 0}]
  foreach side {max min} {
    set slack [expr {$read ? [get_property $port slack_$side] : "-"}]
    set key [list $name $side]
    set reported [expr {[dict exists $signoff_ports $key] ? [dict get $signoff_ports $key] : ""}]
    lappend row $slack $reported
    if {$reported eq "" || ![string is double -strict $slack]} {
      continue
    }
    if {$direction eq "output"} {
      set largest [expr {max($largest, abs($slack - $reported))}]
    } else {
      incr inputs_known
      if {abs($slack - $reported) <= $tolerance} {
        incr inputs_matched
      }
    }
  }
  puts $facts [join $row \t]
}
puts [format "PORTS outputs differ from sign-off's slack by %.4f ns at most; %d of %d input slacks that sign-off\
  reports agree within %.4f ns" $largest $inputs_matched $inputs_known $tolerance]
if {$largest > $tolerance} {
  puts "MISS an output slack differs from sign-off's by more than [format %.4f $tolerance] ns"
  incr failures
}

# CLOCK ARRIVAL AT THE REGISTERS
# As the project's clock-tree check measures it (late arrival with the SDC's derate, SRAM clock pins
# included), as sign-off means it (midway between early and late, registers only), and without derate.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    lappend found [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_property $cell is_memory]]
  }
  return $found
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set late {}
  set middle {}
  foreach arrival [arrivals $clock] {
    lassign $arrival maximum minimum memory
    lappend late $maximum
    if {!$memory} {
      lappend middle [expr {($maximum + $minimum) / 2}]
    }
  }
  dict set derated $clock [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] \
    [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock $clocks {
  set early {}
  set late {}
  foreach arrival [arrivals $clock] {
    lassign $arrival maximum minimum memory
    lappend late $maximum
    lappend early $minimum
  }
  set row [concat [list clock $clock] [dict get $derated $clock] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late]]
  puts $facts [join $row \t]
  puts [format "CLOCK %s latest %.4f earliest %.4f mean %.4f (derated), nominal %.4f to %.4f" {*}[lrange $row 1 end]]
}
close $facts

puts [expr {$failures ? "READBACK FAIL timing $corner $mode: $failures misses" : "READBACK PASS timing $corner $mode"}]
