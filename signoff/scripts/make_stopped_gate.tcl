source [file join [file dirname [info script]] read_design.tcl]

# One clock gate with scan flops behind it loses its test enable and its enable, so it stops in shift.
set block [ord::get_db_block]
set database [ord::get_db]
set stopped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set stopped $inst
      break
    }
  }
  if {$stopped ne ""} {
    break
  }
}
if {$stopped eq ""} {
  puts "no clock gate drives a scan flop"
  exit 1
}

set tie [odb::dbInst_create $block [$database findMaster sg13g2_tielo] stopped_gate_tie]
set low [odb::dbNet_create $block stopped_gate_low]
[$tie findITerm L_LO] connect $low
foreach pin {GATE SCE} {
  set iterm [$stopped findITerm $pin]
  $iterm disconnect
  $iterm connect $low
}
puts "stopped clock gate [$stopped getName]"
write_verilog $::env(CHECK_OUTPUT)
