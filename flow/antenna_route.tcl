# ANTENNA MARGIN AFTER DETAILED ROUTING
# Routed wires run longer than their global route, so the margin of antenna_margin.tcl is applied again to the
# routed nets, and the router runs again after each repair that inserted diodes, up to three times. The stage's
# detailed_route arguments are the script's global all_args.
set rounds 0
while {$rounds < 3 && [repair_antennas -ratio_margin 10]} {
  detailed_route {*}$::all_args
  incr rounds
}
puts "antenna margin: $rounds repair rounds after detailed routing"
