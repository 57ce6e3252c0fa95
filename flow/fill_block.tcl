set_thread_count 8
source [file join [file dirname [file normalize [info script]]] fill.tcl]
read_db $::env(FILL_INPUT)
metal_fill
fill_report $::env(FILL_REPORT)
write_db $::env(FILL_OUTPUT)
