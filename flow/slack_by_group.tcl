# Worst setup slack of each path group at the slow corner, for comparing the flow's parasitics with sign-off's
# on one layout. SLACK_ODB names the routed database, SLACK_SPEF a SPEF file to read (or "estimate" for the
# flow's placement estimate), SLACK_SDC the constraints and SLACK_OUT the report.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)
set_thread_count 4

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layer_rc.tcl
if {$::env(SLACK_SPEF) eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SLACK_SPEF)
}

report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $::env(SLACK_OUT).full
set in [open $::env(SLACK_OUT).full]
set out [open $::env(SLACK_OUT) w]
set group ""
foreach line [split [read $in] "\n"] {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    continue
  }
  if {$group ne "" && [regexp {^(\S+).*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
    puts $out "$group\t$slack\t$endpoint"
    set group ""
  }
}
close $in
puts $out "all\t[format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
close $out
