set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_macro $::env(REDWING_BANK_MACRO)
set corner_files [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${bank_macro}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${bank_macro}_fast_1p32V_m55C]]

# DESIGN AT ONE CORNER AND MODE
lassign [dict get $corner_files $corner] cells sram
read_liberty $libraries/sg13g2_stdcell/lib/$cells.lib
read_liberty $libraries/sg13g2_sram/lib/$sram.lib
read_db $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# INSERTION DELAY AND SKEW
# Both figures use the late arrival of the active edge at every register and SRAM clock pin, with the SDC's
# late derate, so the skew is a spread within one analysis and not a late against an early arrival.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -rise_clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    puts "SINKS $name 0"
    continue
  }
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  puts [format "CLOCK %s %s %s sinks %d latest %.4f at %s earliest %.4f at %s" $name $corner $mode \
    [llength $sinks] $latest $latest_pin $earliest $earliest_pin]
}

# CLOCK PATH SLEW LIMIT
# The limit is read from the SDC text, since OpenSTA keeps no query for it.
set limit ""
set stream [open $::env(CHECK_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9]*\.?[0-9]+)\s} $line -> limit]} {
      puts "SLEW_LIMIT unreadable: $line"
      exit 1
    }
  }
}
close $stream
if {$limit eq ""} {
  puts "SLEW_LIMIT none"
  exit 0
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Every pin below the clock ports down to the register clock pins, through buffers, gates and muxes. A port
# has the slew of the first load on its net.
set tree_pins {}
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend frontier [get_nets [[$port getNet] getName]]
    } else {
      lappend frontier [get_nets -of_objects $source]
    }
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set load_name [get_full_name $load]
    if {[get_property $load is_port] || [dict exists $visited $load_name]} {
      continue
    }
    dict set visited $load_name 1
    lappend tree_pins $load
    set cell [get_cells -of_objects $load]
    if {[dict exists $registers [get_full_name $cell]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      lappend tree_pins $output
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend frontier $output_net
      }
    }
  }
}

set worst 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "OVER %s %s %s slew %.4f limit %s" [get_full_name $pin] $corner $mode $slew $limit]
    }
  }
}
puts [format "SLEW %s %s pins %d worst %.4f at %s limit %s over %d" $corner $mode [llength $tree_pins] \
  $worst $worst_pin $limit $over]
