set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_macro $::env(REDWING_BANK_MACRO)
set corner_files [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${bank_macro}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${bank_macro}_fast_1p32V_m55C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C ${bank_macro}_typ_1p20V_25C]]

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
# Register and SRAM clock pins, as the typical-corner limit reads them. The SRAM models have clock-to-output
# arcs, so all_registers returns their clock pins too.
set worst 0.0
set worst_pin ""
set macro_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] eq $bank_macro} {
    incr macro_pins
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$macro_pins == 0} {
  puts "no SRAM clock pin among the register clock pins"
  exit 1
}
puts [format "PINSLEW %s %s %.4f at %s" $corner $mode $worst $worst_pin]
