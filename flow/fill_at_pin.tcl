source [file join [file dirname [file normalize [info script]]] fill.tcl]
read_db $::env(PLACED_ODB)
metal_fill

# One Metal3 fill square 1 um south of clk's pin
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer Metal3] [expr {[$box xMin] + 2 * $dbu}] \
  [expr {[$box yMin] - 3 * $dbu}] [expr {[$box xMin] + 4 * $dbu}] [expr {[$box yMin] - 1 * $dbu}]
write_db $::env(BAD_ODB)
