# CLOCKS
# The core clock's period and setup uncertainty are the specification's 8.0 and 0.24 ns. The 7.0 ns derivative
# sets both through the environment, REDWING_CLK_PERIOD and REDWING_CLK_SETUP_UNCERTAINTY (7.0 and 0.21, in its
# sign-off configuration and its flow); every bound of one core period below follows the period.
set clk_period 8.0
set clk_setup_uncertainty 0.24
if {[info exists ::env(REDWING_CLK_PERIOD)]} {
  set clk_period $::env(REDWING_CLK_PERIOD)
  set clk_setup_uncertainty $::env(REDWING_CLK_SETUP_UNCERTAINTY)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# test_mode only bypasses the reset synchronizer and is tied low in operation. scan_en is held at 0 in
# operation, and the block has no at-speed capture: a test captures at the 40 ns test clock once scan_en has
# fallen (Specification, Test), which the shift mode times. So neither moves in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: SAMPLE PORT
set outside [at_mean_arrival clk]
set sample_inputs [get_ports {smp_data[*] smp_valid smp_start smp_dir}]
set_input_delay {*}$outside -max 3.2 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# CLK: BIN PORT
set_input_delay {*}$outside -max 4.0 [get_ports bin_ready]
set_input_delay {*}$outside -min 0.0 [get_ports bin_ready]
set bin_outputs [get_ports {bin_data[*] bin_valid bin_last}]
set_output_delay {*}$outside -max 4.0 $bin_outputs
set_output_delay {*}$outside -min 0.0 $bin_outputs

# HCLK: AHB-LITE
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside -max 9.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# ASYNCHRONOUS AND STATIC INPUTS
# rst_n asserts at any time and is released through the reset synchronizers. scan_in is static in operation and
# shifts only in the shift mode. Each gets a zero input delay on clk so that its paths have a start, and is
# bounded to one core period without a hold check.
set static_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay 0.0 -clock clk $static_inputs
set_max_delay -ignore_clock_latency $clk_period -from $static_inputs
set_false_path -hold -from $static_inputs

# scan_out is static in operation and is bounded like the scan inputs. Chain 7 ends on an hclk flop, so its
# output is timed on hclk.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay 0.0 -clock clk $core_scan_outputs
set_output_delay 0.0 -clock hclk [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency $clk_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# hclk and clk are asynchronous. Each path between them is bounded to one core period and has no hold check.

# Register request into the first stage of its synchronizer
set request_sync [get_pins {u_reg_file.u_request_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Address, direction and write data, held by the slave and taken by the core once the synchronized request rises
set request_bundle [get_pins {u_reg_file.access_address*/D u_reg_file.access_write*/D u_reg_file.access_data*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $request_bundle
set_false_path -hold -from [get_clocks hclk] -to $request_bundle

# Acknowledge into the first stage of its synchronizer
set acknowledge_sync [get_pins {u_ahb_slave.u_acknowledge_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data and error, held by the core and taken by the slave once the synchronized acknowledge rises
set response [get_pins {u_ahb_slave.hrdata*/D u_ahb_slave.hresp*/D u_ahb_slave.hreadyout*/D u_ahb_slave.state*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $response
set_false_path -hold -from [get_clocks clk] -to $response
