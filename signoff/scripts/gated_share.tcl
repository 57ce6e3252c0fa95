set limit_pct 90.0

proc fail {reason} {
  puts "CHECK FAIL gated_share: $reason"
  exit 1
}

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] spare.tcl]

# CLOCK GATE CELLS
# OpenSTA does not say which cells are integrated clock gates, so they are taken from Liberty.
set gate_cells {}
set stream [open $liberty]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    set current $cell
  } elseif {[regexp {clock_gating_integrated_cell} $line]} {
    lappend gate_cells $current
  }
}
close $stream
if {[llength $gate_cells] == 0} {
  fail "no clock gate cell in $liberty"
}
puts "clock gate cells: $gate_cells"

# CLOCK SOURCE OF EVERY FLOP
# Spare flops are counted apart.
set flops 0
set gated 0
set spares 0
array set ungated {}
set unknown {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set register [get_cells -of_objects $clock_pin]
  if {[get_property [get_property [get_lib_cells -of_objects $register] library] filename] ne $liberty} {
    continue
  }
  if {[is_spare [sta::sta_to_db_inst $register]]} {
    incr spares
    continue
  }
  incr flops
  set pin $clock_pin
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set source "unconnected"
      break
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {$ports ne ""} {
      set source "port [get_full_name $ports]"
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      set source "net [get_full_name $net] with [llength $driver] drivers"
      break
    }
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -of_objects $cell]
    set master [get_property $library_cell name]
    if {$master in $gate_cells} {
      set source gate
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    } else {
      set source "$master [get_full_name $cell]"
    }
  }
  if {$source eq "gate"} {
    incr gated
  } elseif {[string match "port *" $source]} {
    lappend ungated($source) [get_full_name $clock_pin]
  } else {
    lappend unknown "[get_full_name $clock_pin] from $source"
  }
}

# REPORT
if {$flops == 0} {
  fail "no flip-flop in $::env(CHECK_DESIGN)"
}
puts "flip-flops: $flops, spares aside: $spares"
puts "behind a clock gate: $gated"
foreach source [lsort [array names ungated]] {
  puts "straight from $source: [llength $ungated($source)]"
  foreach name [lrange [lsort $ungated($source)] 0 9] {
    puts "  $name"
  }
}
puts "from other logic: [llength $unknown]"
foreach name [lrange $unknown 0 19] {
  puts "  $name"
}

set share [expr {100.0 * $gated / $flops}]
puts [format "FIGURE gated_flop_pct %.2f" $share]
if {$share < $limit_pct} {
  fail [format "%.2f%% of flip-flops are gated, limit %.0f%%" $share $limit_pct]
}
puts "CHECK PASS gated_share"
