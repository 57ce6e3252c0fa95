# WIRE PARASITICS FOR THE FLOW'S ESTIMATES
# Sign-off extracts the routed layout with the kit's OpenRCX rules and 20 ohm on each via, and scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast corner. The flow's estimates take the same, so that
# repair sees at each corner what sign-off will extract.
#
# Capacitance and resistance per um are a least-squares fit of the flow's OpenRCX extraction with the kit's rules
# (sign-off's typical scale) to the routed length of each layer, over the 62,033 routed signal nets of the base
# layout of runs r07 and r08 (flow/calibrate_rc.py). Signal routing starts at Metal2, so Metal1 takes Metal2's
# values. Units are kohm and pF per um.
set layer_fit {
  Metal1 {0.434e-3 0.137e-3}
  Metal2 {0.434e-3 0.137e-3}
  Metal3 {0.441e-3 0.160e-3}
  Metal4 {0.437e-3 0.164e-3}
  Metal5 {0.439e-3 0.187e-3}
}
# The placement estimate has no vias: its signal and clock wires take the fit's mean capacitance of Metal2 and
# Metal3 (signals) and of Metal4 and Metal5 (clocks, global_route.tcl), and a resistance that includes the 0.12
# vias per um of routed wire that the fit found (0.44 ohm of wire and 2.4 ohm of vias per um).
set wire_fit {
  signal {2.85e-3 0.152e-3}
  clock {2.85e-3 0.177e-3}
}
set corner_scale {slow 1.12 fast 0.88}

foreach name [sta::scenes] {
  set scale [expr {[dict exists $corner_scale $name] ? [dict get $corner_scale $name] : 1.0}]
  dict for {layer values} $layer_fit {
    lassign $values resistance capacitance
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $name -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $name -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $name -via TopVia2 -resistance 2.2e-3
  dict for {kind values} $wire_fit {
    lassign $values resistance capacitance
    set_wire_rc -corner $name -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
