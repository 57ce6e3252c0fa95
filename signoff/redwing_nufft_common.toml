# The parts of the sign-off configuration that the 8.0 ns block and the 7.0 ns derivative share: the power
# window, the inserted scan ports, the crossings, the allowed unread inputs, the corner-case testbench and the
# outline. Each configuration includes its own limits and this file.

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts at any time and is released through reset synchronizers on clk and hclk"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "in a test, test_mode hands every flop's reset to rst_n, which the tester holds high through the shift and the capture (Specification, Test protocol)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every transfer is a word, so the byte lanes of the address are unused, and only htrans[1] tells an active transfer from IDLE or BUSY"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held at 0 in operation; they move only in the shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bus_request", "u_reg_file.bus_acknowledge"]
reason = "four-phase request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bus_address", "u_ahb_slave.bus_write", "u_ahb_slave.bus_write_data", "u_reg_file.bus_read_data", "u_reg_file.bus_error"]
reason = "held stable while the request or acknowledge is high and taken once its synchronized copy rises"

# CORNER-CASE TESTBENCH
[[extra_bench]]
top = "redwing_nufft_corner_tb"
files = ["tb/redwing_nufft_corner_tb.sv"]
plusargs = ["+test=free_before_last", "+test=commit_at_start", "+test=ack_at_reset"]
timescale = "1ns/1ps"

# OUTLINE
# Fixed at RTL freeze: die 2,466.00 x 1,644.00 um, 1.5:1, at 54.0% starting utilization (Specification, Outline).
# The limits bound the die area; the width and height bounds are the project's own.
[[goal]]
figure = "die_width_um"
max = 2466.0

[[goal]]
figure = "die_height_um"
max = 1644.0
