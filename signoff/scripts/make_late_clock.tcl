read_db $::env(CHECK_DESIGN)

# Eight delay cells ahead of one flop's clock pin, placed on the flop.
set block [ord::get_db_block]
set database [ord::get_db]
set flop ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$inst findITerm Q] ne "NULL" && [$clock getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "no flop with a clock net"
  exit 1
}

set clock [$flop findITerm CLK]
set previous [$clock getNet]
$clock disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set delay [odb::dbInst_create $block [$database findMaster sg13g2_dlygate4sd3_1] late_clock_delay_$i]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $previous
  set previous [odb::dbNet_create $block late_clock_$i]
  [$delay findITerm X] connect $previous
}
$clock connect $previous
puts "delayed the clock of [$flop getName]"
write_db $::env(CHECK_OUTPUT)
