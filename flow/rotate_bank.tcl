read_db $::env(PLACED_ODB)

# Turn one set-1 bank to R0, which puts its pins on the wrong edge
set bank [[ord::get_db_block] findInst u_bank_s1_b2.u_macro]
if {$bank eq "NULL"} {
  puts "no instance u_bank_s1_b2.u_macro"
  exit 1
}
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
write_db $::env(ROTATED_ODB)
