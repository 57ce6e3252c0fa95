# ANTENNA MARGIN AFTER DETAILED ROUTING
# Routed wires run longer than their global route: on r22's layout the one net near its limit was at 199.98 of 200
# only once routed. Each routed net within 10% of a limit gets diodes, and the router runs again after each repair
# that inserted any, up to three times. repair_antennas returns no count of this pass, so the diodes are counted.
# The stage's detailed_route arguments are the script's global all_args.
proc antenna_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
set rounds 0
while {$rounds < 3} {
  set before [antenna_diodes]
  repair_antennas -ratio_margin 10
  set added [expr {[antenna_diodes] - $before}]
  puts "antenna margin: $added diodes after detailed routing"
  if {$added == 0} {
    break
  }
  detailed_route {*}$::all_args
  incr rounds
}
