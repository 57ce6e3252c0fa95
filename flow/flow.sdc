# FLOW CONSTRAINTS
# The flow repairs both modes in one pass: it takes the func mode's constraints and leaves scan_en free, so that
# the shift paths from each flop to the scan input of the next get their hold repair, which the func mode's
# case analysis would switch off. scan_en gets the shift mode's budget (40 ns less its 10 ns input delay), so
# that its buffer tree is sized for slew and fanout without being timed at the core period.
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_max_delay -ignore_clock_latency 30.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
