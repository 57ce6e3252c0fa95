set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_liberty $libraries/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)_typ_1p20V_25C.lib

read_liberty $liberty
read_liberty $sram_liberty
if {[string match *.odb $::env(CHECK_DESIGN)]} {
  read_db $::env(CHECK_DESIGN)
} else {
  read_lef $libraries/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $libraries/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $libraries/sg13g2_sram/lef/$::env(REDWING_BANK_MACRO).lef
  read_verilog $::env(CHECK_DESIGN)
  link_design $::env(CHECK_TOP)
}
