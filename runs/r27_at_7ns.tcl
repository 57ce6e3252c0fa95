set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(R27_CORNER)
set out $::env(R27_OUT)
set slack_limit [expr {[info exists ::env(R27_SLACK_LIMIT)] ? $::env(R27_SLACK_LIMIT) : 1.0}]
file mkdir $out

# DESIGN AT ONE CORNER
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cells sram
define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty -corner $corner $libraries/sg13g2_sram/lib/$sram.lib
read_db $::env(R27_DB)

# The routed layout is read as sign-off reads it, with the SPEF ahead of the SDC so that the port budgets count
# from the register nearest the mean clock arrival. The placed one keeps ideal clocks and takes the flow's wire
# estimate.
if {$::env(R27_SPEF) eq "estimate"} {
  read_sdc $project/constraints/func.sdc
  source $project/flow/layer_rc.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(R27_SPEF)
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary [format "PERIOD %s %s" [get_property [get_clocks clk] period] $::env(REDWING_CLK_SETUP_UNCERTAINTY)]
puts $summary [format "SLACK %s setup %.4f hold %.4f" $corner [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary [format "TNS %s setup %.4f failing %d" $corner [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [sta::endpoint_violation_count max]]
puts $summary "LIMIT $slack_limit"
close $summary

# CLOCK ARRIVAL AT THE SRAMS AND THE REGISTER LEAVES
# Late and early arrival of the rising edge; the clock gates and the macros are no leaves.
proc rise_arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
set leaves [open $out/clock_pins.tsv w]
foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
  puts $leaves [join [list sram [get_full_name $pin] {*}[rise_arrival $pin] [get_property $pin slew_max]] \t]
}
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match RM_* $cell] || [string match sg13g2_slgcp* $cell]} continue
  puts $leaves [join [list register [get_full_name $pin] {*}[rise_arrival $pin] [get_property $pin slew_max]] \t]
}
close $leaves

# BIN_READY
set fields {slew cap input_pin net}
report_checks -path_delay max -from [get_ports bin_ready] -format json -fields $fields > $out/bin_ready.json
report_checks -path_delay max -from [get_ports bin_ready] -to [get_pins -hierarchical */GATE] -format json \
  -fields $fields > $out/bin_ready_gate.json

# ENDPOINTS WITHIN THE SLACK LIMIT
# The worst path of each endpoint, with its clock paths, as JSON. Hold keeps its twenty worst endpoints.
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit \
    -format json -fields $fields > $out/setup.json
} else {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format json -fields $fields \
    > $out/hold.json
}

# EVERY SRAM READ AND INPUT PATH
set macros [get_cells -hierarchical *u_macro]
report_checks -path_delay max -from $macros -group_path_count 1000000 -endpoint_path_count 1 -format json \
  -fields $fields > $out/sram_read.json
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
  -group_path_count 1000000 -endpoint_path_count 1 -format json -fields $fields > $out/sram_input.json
puts "DONE $out"
