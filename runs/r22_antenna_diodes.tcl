# Experiment on r22's routed base database (runs/r22_clean_run.rst): a diode beside each gate over 95% of its
# cumulative antenna limit, then the router again. Not part of the flow. Run from a checkout of f535117 after
# 'make gds', as: ANTENNA_ODB=build/flow/results/ihp-sg13g2/redwing_nufft/base/5_2_route.odb ANTENNA_REPORT=build/antennas.rpt
# openroad -exit -no_splash -no_init -threads 8 runs/r22_antenna_diodes.tcl
read_db $::env(ANTENNA_ODB)
set_thread_count 8
proc antenna_margin_pins {report margin} {
  check_antennas -verbose -report_file $report
  set in [open $report]
  set pins [dict create]
  set pin ""
  set ratio ""
  while {[gets $in line] >= 0} {
    set text [string trim $line]
    if {[regexp {^Pin:\s+(\S+)} $text -> pin]} {
    } elseif {[regexp {^Cumulative area ratio:\s+(\S+)} $text -> ratio]} {
    } elseif {[regexp {^Required ratio:\s+(\S+) \(Cumulative area\)} $text -> required]} {
      if {$required > 0 && $ratio ne "" && $ratio > $margin * $required} {
        dict set pins $pin $ratio/$required
      }
      set ratio ""
    }
  }
  close $in
  return $pins
}

set block [ord::get_db_block]
set pins [antenna_margin_pins $::env(ANTENNA_REPORT) 0.95]
puts "antenna diodes: [dict size $pins] gates over 95% of a cumulative limit: $pins"
set master [[ord::get_db] findMaster sg13g2_antennanp]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental
set index 0
dict for {name ratio} $pins {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "antenna diodes: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set diode [odb::dbInst_create $block $master "antenna_margin_$index"]
  set box [$inst getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr index
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -verbose 1
check_antennas -net {u_sequencer.g_set\[1\].address\[6\]} -verbose
check_antennas
