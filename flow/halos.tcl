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

# CHANNEL AND GAP
# Metal2 to Metal4 are blocked over the macros, so a route leaves the channel between the middle rows only through
# the gap or the columns. Logic that the placer put in the channel and in the gap beside the middle rows left
# about a thousand such routes, which overflowed over the macros. Soft blockages keep global placement out of
# both and still let the clock trunk and repair buffers in.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
  }
}
set row_bottoms [lsort -real -unique [lmap box $boxes {lindex $box 1}]]
set row_tops [lsort -real -unique [lmap box $boxes {lindex $box 3}]]
set column_lefts [lsort -real -unique [lmap box $boxes {lindex $box 0}]]
set column_rights [lsort -real -unique [lmap box $boxes {lindex $box 2}]]
set middle [expr {[llength $row_bottoms] / 2}]
set channel [list [lindex $column_lefts 0] [lindex $row_tops [expr {$middle - 1}]] [lindex $column_rights end] \
  [lindex $row_bottoms $middle]]
set gap [list [lindex $column_rights 0] [lindex $row_bottoms [expr {$middle - 1}]] [lindex $column_lefts end] \
  [lindex $row_tops $middle]]
create_blockage -region $channel -soft
create_blockage -region $gap -soft
