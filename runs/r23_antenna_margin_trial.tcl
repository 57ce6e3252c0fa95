# Trial of the antenna margin (flow/antenna_margin.tcl) on r22's final ECO database, outside the flow, before r23.
# Usage: TRIAL_INPUT=<r22 eco 6_final.odb> openroad -exit -no_init runs/r23_antenna_margin_trial.tcl
# Writes kit0.rpt and kit1.rpt (check_antennas -verbose at the kit's rules, before and after), m<N>.rpt (at 95%)
# and margin.odb in the current folder. runs/antenna_near.py counts the pins near their limit in kit0/kit1.rpt.
set_thread_count 4
read_db $::env(TRIAL_INPUT)
proc scale_rules {factor} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set r [$layer getDefaultAntennaRule]
    if {[$r getCAR] > 0} { $r setCAR [expr {[$r getCAR] * $factor}] }
    if {[$r getPAR] > 0} { $r setPAR [expr {[$r getPAR] * $factor}] }
    puts "[$layer getName] PAR=[$r getPAR] CAR=[$r getCAR]"
  }
}
puts "at the kit's rule: [check_antennas -verbose -report_file kit0.rpt]"
scale_rules 0.95
puts "at 95%: [check_antennas -report_file m0.rpt]"
remove_fillers
set t0 [clock seconds]
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas
  detailed_route -output_drc route_drc.rpt -verbose 1
  incr rounds
  puts "round $rounds: [check_antennas -report_file m$rounds.rpt] nets at 95%, [expr {[clock seconds]-$t0}] s"
}
scale_rules [expr {1/0.95}]
puts "after, at the kit's rule: [check_antennas -verbose -report_file kit1.rpt]"
write_db margin.odb
