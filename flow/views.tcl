set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)

# DESIGN AT ONE CORNER
# Each session loads one corner only. With both loaded, the fast model takes the slow clock-to-output.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# PARASITICS
# Sign-off's extraction at this corner. The SDC measures the clock arrival at every register, so the wires
# must be read before it.
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The port budgets are written as the SDC resolved them at the slow corner, against one register clock pin.
# Recovery, removal and clock-gating checks are on, as in sign-off's timing, so the model holds them too.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/redwing_nufft_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# TIMING MODEL
# A driving cell on the clock port would count into every arc of the model, so the inputs are driven
# ideally. The SPEF is read again after that, because the timer keeps the wires it reduced for the SDC's
# own timing run, and with them the clock-to-output arcs come out about 0.09 ns late at slow.
set_drive 0 [all_inputs]
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name redwing_nufft_$corner -cell_name redwing_nufft $views/redwing_nufft_$corner.lib

# CHECK ARCS WITH DERATE
# The tool writes every check arc without the SDC's derate. VIEWS_CHECK_DERATE is 0 only for the read-back's
# bad model, which keeps the arcs as the tool wrote them.
if {$::env(VIEWS_CHECK_DERATE)} {
  source [file join [file dirname [info script]] views_derate.tcl]
}
if {$corner ne "slow"} {
  exit
}

# ABSTRACT
# The chip owns TopMetal2, and every layer below it is blocked over the whole outline. The tool's own
# obstructions are replaced, because they cover the bounding box of the pins, 0.3 um past the outline.
write_abstract_lef -bloat_occupied_layers $views/redwing_nufft.lef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set outline [$block getDieArea]
set chip_layer TopMetal2
set obstruction "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq $chip_layer} {
    continue
  }
  append obstruction "    LAYER [$layer getName] ;\n"
  append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double([$outline xMin]) / $units}] \
    [expr {double([$outline yMin]) / $units}] [expr {double([$outline xMax]) / $units}] \
    [expr {double([$outline yMax]) / $units}]]
}
append obstruction "  END\n"

set stream [open $views/redwing_nufft.lef]
set abstract [read $stream]
close $stream
set macro_end "END [$block getName]\n"
regsub {\n  OBS\n.*?\n  END\n} $abstract "\n" abstract
set at [string last $macro_end $abstract]
if {$at < 0} {
  error "no '$macro_end' in the abstract"
}
set abstract [string range $abstract 0 [expr {$at - 1}]]$obstruction[string range $abstract $at end]
if {[regexp "LAYER $chip_layer\\M" $abstract]} {
  error "a pin of the abstract is on $chip_layer"
}
set stream [open $views/redwing_nufft.lef w]
puts -nonewline $stream $abstract
close $stream

# NETLISTS
# Fill and decap cells have no signal pin, so they stay out of the logical netlist. Antenna diodes stay,
# because the SPEF names their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/redwing_nufft.v
write_verilog -include_pwr_gnd $views/redwing_nufft_physical.v
