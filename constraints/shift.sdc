# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# test_mode hands every flop's reset to rst_n. scan_en is timed as an input (below), so that both the shift
# paths and the capture that follows its fall are timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: CHAINS 0 TO 6 AND CORE PORTS
set outside [at_mean_arrival clk]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
  smp_data[*] smp_valid smp_start smp_dir bin_ready}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
  bin_data[*] bin_valid bin_last}]
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# HCLK: CHAIN 7 AND AHB PORTS
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {scan_in[7] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside -max 10.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {scan_out[7] hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside -max 10.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# SCAN ENABLE
# scan_en falls after the last shift edge and rises after the capture edge (Specification, Test). It has the
# mode's 10 ns budget on both clocks, since it selects the scan input of the flops of both domains.
set_input_delay {*}[at_mean_arrival clk] -max 10.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay [get_ports scan_en]

# RESET
# rst_n stays high through a shift and reaches every flop's reset pin through the test_mode bypass. It gets a
# zero input delay on clk so that its paths have a start, and is bounded to one shift period without a hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# While scan_en is high, the scan input of every flop is selected, so no data crosses between the domains in a
# shift. The functional crossings, which the capture takes, keep the bound of the func mode, scaled to one shift
# period, and have no hold check.

# Request and its bundle from hclk into clk
set crossing_into_clk [get_pins {u_reg_file.u_request_sync.first_stage*/D u_reg_file.access_address*/D \
  u_reg_file.access_write*/D u_reg_file.access_data*/D}]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks hclk] -to $crossing_into_clk
set_false_path -hold -from [get_clocks hclk] -to $crossing_into_clk

# Acknowledge, read data and error from clk into hclk
set crossing_into_hclk [get_pins {u_ahb_slave.u_acknowledge_sync.first_stage*/D u_ahb_slave.hrdata*/D \
  u_ahb_slave.hresp*/D u_ahb_slave.hreadyout*/D u_ahb_slave.state*/D}]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to $crossing_into_hclk
set_false_path -hold -from [get_clocks clk] -to $crossing_into_hclk
