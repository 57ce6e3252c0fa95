# HALOS
# The keep-outs are made after the macro placement step, which stops with MPL-0065 on placement blockages even
# when every macro is fixed. The pin edge keeps a wider strip free for the routes into the macro pins. In the
# first placement no overflow lay along a pin edge at these widths, and the capture registers sat beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_halo 10.0
set edge_halo 4.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $edge_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $edge_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - ([$inst getOrient] eq "R0" ? $pin_halo : $edge_halo)}]
  set y1 [expr {[$box yMax] / double($dbu) + ([$inst getOrient] eq "MX" ? $pin_halo : $edge_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
