source [file join [file dirname [info script]] read_design.tcl]
write_verilog $::env(CHECK_OUTPUT)
