# ANTENNA MARGIN
# The project's strict antenna deck counts a few gates above the router's own antenna check: in r22 it read
# 200.2 to 200.7 on four gate polygons of one net that OpenROAD's check_antennas put at 199.98 against the kit's
# cumulative limit of 200, and the stock repair stops at the limit. The router's check and repair therefore
# work to 95% of the kit's ratios. Only the design database's copy of the rules is scaled, once; a property on
# the block marks it, so that a later stage or an ECO round that calls this again leaves the rules as they are.
# The kit's technology LEF is read unchanged. The diffusion-side ratios (ANTENNACUMDIFFAREARATIO) are left as
# they are: they start at 3,200 for a diffusion area of 0.16 um2 and more, and the smallest output diffusion in
# the cell and SRAM views is 0.204 um2.
proc antenna_margin {factor} {
  set block [ord::get_db_block]
  set mark redwing_antenna_margin
  if {[odb::dbDoubleProperty_find $block $mark] ne "NULL"} {
    puts "antenna margin: rules already at [[odb::dbDoubleProperty_find $block $mark] getValue] of the kit's"
    return
  }
  set scaled 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] > 0} {
      $rule setCAR [expr {[$rule getCAR] * $factor}]
      incr scaled
    }
    if {[$rule getPAR] > 0} {
      $rule setPAR [expr {[$rule getPAR] * $factor}]
      incr scaled
    }
    puts "antenna margin: [$layer getName] area ratio [$rule getPAR], cumulative [$rule getCAR]"
  }
  if {$scaled == 0} {
    error "antenna margin: the technology has no antenna ratio to scale"
  }
  odb::dbDoubleProperty_create $block $mark $factor
}
