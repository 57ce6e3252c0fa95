read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# Each fill shape becomes a stripe of VSS, which the extraction counts as capacitance to ground. Floating fill
# couples less than grounded fill, so this bounds its effect from above.
set ground [$block findNet VSS]
set swire [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  odb::dbFill_destroy $fill
  incr count
}
puts "FILL $count shapes moved to VSS"
write_db $::env(CHECK_OUTPUT)
