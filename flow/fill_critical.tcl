# NETS OF CRITICAL PATHS
# Lists the nets on func setup paths with less than FILL_CRITICAL_SLACK ns of slack at the slow corner, timed on
# sign-off's extraction of the routed database before fill (FILL_CRITICAL_SPEF). The fill keeps further from
# them (fill.tcl).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)
set_thread_count 8

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_db $::env(FILL_INPUT)
read_spef -corner slow $::env(FILL_CRITICAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FILL_CRITICAL_SDC)
set_propagated_clock [all_clocks]

set limit $::env(FILL_CRITICAL_SLACK)
set nets [dict create]
set paths 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit] {
  incr paths
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # get_nets gives NULL for a pin without a net object.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set nets [get_full_name $net] 1
    }
  }
}

set out [open $::env(FILL_CRITICAL_NETS) w]
foreach name [lsort [dict keys $nets]] {
  puts $out $name
}
close $out
puts [format "fill: %d paths under %.2f ns of slack, %d nets kept clear" $paths $limit [dict size $nets]]
