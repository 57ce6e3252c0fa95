read_db $::env(PLACED_ODB)

# Centre clk on the west edge, half outside the outline
set bterm [[ord::get_db_block] findBTerm clk]
set box [[lindex [$bterm getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $y] -pin_size {0.60 0.30}
write_db $::env(BAD_ODB)
