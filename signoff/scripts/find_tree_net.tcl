set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libraries/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)_slow_1p08V_125C.lib
read_db $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# BUFFER TREE OF THE PORT
# A buffer or inverter is taken as a cell of one input and one output.
set block [ord::get_db_block]
set port [$block findBTerm $::env(CHECK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "no net on port $::env(CHECK_PORT)"
  exit 1
}
set drivers [dict create]
set pending [list [$port getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
      lappend pending [lindex $outputs 0]
    }
  }
}

# NET NEAREST ITS CAPACITANCE LIMIT
# OpenSTA lists the pins from the least capacitance slack up.
sta::with_output_to_variable report {report_check_types -max_capacitance -max_count 1000000 -verbose}
foreach line [split $report "\n"] {
  if {[regexp {^Pin (\S+) } $line -> name] && [dict exists $drivers $name]} {
    puts "NET [dict get $drivers $name] driven by $name, tree of [dict size $drivers] drivers"
    exit 0
  }
}
puts "no driver of the tree of $::env(CHECK_PORT) in the capacitance report"
exit 1
