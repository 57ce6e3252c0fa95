set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C}]

# DESIGN AT ONE CORNER AND MODE
lassign [dict get $corner_files $corner] cells sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $libraries/sg13g2_sram/lib/$sram.lib
read_db $::env(CHECK_DESIGN)

# As sign-off reads them: the SPEF ahead of the SDC, whose port budgets count from the clock arrival that the
# parasitics give.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# SLACK AND ELECTRICAL
# OpenSTA's worst slack is in seconds.
puts [format "SLACK %s %s setup %.4f hold %.4f" $corner $mode [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts [format "ELECTRICAL %s %s capacitance_slack_pf %.5f slew_slack_ns %.4f" $corner $mode \
  [sta::max_capacitance_check_slack] [sta::max_slew_check_slack]]

# CLOCK-PIN SLEW
# Register and SRAM clock pins, as the typical-corner limit reads them.
set worst 0.0
set worst_pin ""
set pins [all_registers -clock_pins]
foreach macro [get_cells -hierarchical *u_macro] {
  foreach name {A_CLK B_CLK} {
    lappend pins [get_pins [get_full_name $macro]/$name]
  }
}
foreach pin $pins {
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "PINSLEW %s %s %.4f at %s" $corner $mode $worst $worst_pin]
