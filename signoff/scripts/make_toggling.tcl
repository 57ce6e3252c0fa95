source [file join [file dirname [info script]] read_design.tcl]

# Free-running toggle flops on the clock port, which burn the same power whatever the load.
set block [ord::get_db_block]
set database [ord::get_db]
set clock [[$block findBTerm clk] getNet]
set flop_master [$database findMaster sg13g2_dfrbpq_1]
set inverter_master [$database findMaster sg13g2_inv_1]
set tie [odb::dbInst_create $block [$database findMaster sg13g2_tiehi] toggle_tie]
set high [odb::dbNet_create $block toggle_high]
[$tie findITerm L_HI] connect $high

for {set i 0} {$i < $::env(CHECK_FLOPS)} {incr i} {
  set flop [odb::dbInst_create $block $flop_master toggle_flop_$i]
  set inverter [odb::dbInst_create $block $inverter_master toggle_inverter_$i]
  set state [odb::dbNet_create $block toggle_state_$i]
  set next [odb::dbNet_create $block toggle_next_$i]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm Q] connect $state
  [$flop findITerm D] connect $next
  [$inverter findITerm A] connect $state
  [$inverter findITerm Y] connect $next
}
puts "added $::env(CHECK_FLOPS) toggle flops"
write_verilog $::env(CHECK_OUTPUT)
