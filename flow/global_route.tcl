# GLOBAL ROUTING LAYERS
# Placement reads the flat adjustment of fastroute.tcl. For routing, Metal2 and Metal3 are kept freer for pin
# access, which more than halves detailed routing on this kit. Clock nets take Metal4 and Metal5, whose
# resistance the tree was built for.
# The derivative's bands are a third as tall as the block's, and its first global route overflowed
# horizontally (161 edges, on Metal5 and Metal3) where the band routes leave the macro columns, so it keeps
# less of Metal3 back (GRT_METAL3_ADJUSTMENT: 0.4 left 37 edges, and 71 once the capture registers stood in
# their bands, in r29).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(GRT_METAL3_ADJUSTMENT)] ? $::env(GRT_METAL3_ADJUSTMENT) : 0.5}]
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ANTENNA RULES
# The repair after global and after detailed routing, and the ECO's, work to 95% of the kit's ratios
# (antenna_margin.tcl).
source [file join [file dirname [info script]] antenna_margin.tcl]
antenna_margin 0.95

# SRAM INPUT DIODES
# The kit's antenna deck counts a gate as protected on every layer once any diffusion is on its net, and the
# router's check takes its areas from the SRAM view, which gives ratios 12 to 24 times lower than the macro's layout.
# Counted layer by layer, SRAM inputs whose driver joins only on Metal4 or Metal5 reached ratios of 204 to 250
# against the kit's 200, on Metal2 to Metal4. A diode beside each driven SRAM input joins the net on
# Metal2. Nets from tie cells are left out, since the tie joins beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set pin_keepout [expr {int(10.5 * $dbu)}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $diode_width) / 2}]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $pin_keepout}]
    } else {
      set y [expr {[$box yMin] - $pin_keepout - $diode_height}]
    }
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "sram diodes: $diodes sg13g2_antennanp beside the SRAM inputs"
