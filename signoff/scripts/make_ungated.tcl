source [file join [file dirname [info script]] read_design.tcl]

# Every clock gate is bypassed: its loads move to the net of its clock input.
set bypassed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  incr bypassed
}
puts "bypassed $bypassed clock gates"
write_verilog $::env(CHECK_OUTPUT)
