set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN AT ONE CORNER
# Each session loads one corner only. With both loaded, the fast model takes the slow clock-to-output.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The platform's extraction rules hold one corner, so both SPEF files come from the same rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$mode eq "func"} {
  write_spef $views/redwing_nufft_$corner.spef
}

# CONSTRAINTS
# The port budgets are written as the SDC resolved them, against the register clock pins.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/redwing_nufft_$mode.sdc
}

# TIMING MODEL
# A driving cell on the clock port would count into every arc of the model, so the ports are driven ideally.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  write_timing_model -library_name redwing_nufft_$corner -cell_name redwing_nufft $views/redwing_nufft_$corner.lib
}

# ABSTRACT AND NETLIST
# Fill and decap cells have no signal pin and stay out of the netlist.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/redwing_nufft.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/redwing_nufft.v
}
