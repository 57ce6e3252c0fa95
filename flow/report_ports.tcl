define_corners slow fast
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)_slow_1p08V_125C.lib
read_liberty -corner fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)_fast_1p32V_m55C.lib
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# WORST SLACK BY INTERFACE
set interfaces {
  sample_in {smp_data* smp_valid smp_start smp_dir}
  bin_ready_in {bin_ready}
  bin_out {bin_data* bin_valid bin_last}
  ahb_in {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
  ahb_out {hrdata* hreadyout hresp}
}
foreach {name ports} $interfaces {
  set pins [get_ports $ports]
  foreach {kind corner} {max slow min fast} {
    if {[string match *_out $name]} {
      set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner]
    } else {
      set paths [find_timing_paths -from $pins -path_delay $kind -corner $corner]
    }
    set slack [format %.3f [get_property [lindex $paths 0] slack]]
    puts "port $name [expr {$kind eq {max} ? {setup} : {hold}}] $corner $slack"
  }
}

# WORST SLACK

report_worst_slack -max
report_worst_slack -min
