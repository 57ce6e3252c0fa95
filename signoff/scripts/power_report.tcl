source [file join [file dirname [info script]] read_design.tcl]
read_sdc $::env(CHECK_SDC)

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} elseif {[string match *.odb $::env(CHECK_DESIGN)]} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY AND POWER
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation > $::env(CHECK_OUTPUT).annotation
report_power -digits 6 -format json > $::env(CHECK_OUTPUT).json
report_power -digits 4
