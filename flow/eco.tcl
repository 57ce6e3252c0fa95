# ECO ON THE ROUTED DATABASE
# Repairs the last slew, capacitance, setup and hold misses of the routed layout against the parasitics that
# sign-off extracts (slow corner: max RC, fast corner: min RC), then routes only the nets that the repair touched.
# Inputs come from the environment: ECO_INPUT (routed database), ECO_MODE (func or shift), ECO_SDC (that mode's
# SDC), ECO_SPEF_DIR (sign-off's parasitics folder), ECO_OUTPUT (database to write) and ECO_REPORTS (folder for
# reports). The number of nets that the session changed goes to ECO_TOUCHED, so that the stage can stop once a
# round finds nothing to repair in the extracted layout.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(REDWING_BANK_MACRO)
set reports $::env(ECO_REPORTS)
file mkdir $reports
# The thread count is pinned, so that the repair and the router give the same result on every machine.
set_thread_count 8

# DESIGN AT THREE CORNERS
# The typical corner is loaded for the clock-pin slew limit, which holds there.
define_corners slow fast typ
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] {
  read_liberty -corner slow $library
}
foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $library
}
foreach library [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] {
  read_liberty -corner typ $library
}
read_db $::env(ECO_INPUT)
# The routed database carries the antenna rules at 95% of the kit's from global routing; this only reports them.
source $project/flow/antenna_margin.tcl
antenna_margin 0.95
# Nets that the repair adds or changes have no extracted parasitics until sign-off extracts again, and are
# timed from wire load (EST-0027): a placement estimate on top of the SPEF leaves the buffer insertion below in
# an inconsistent state (EST-0104). They get a wire load from their spread below, and the next round times them
# from the extraction.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
read_spef -corner typ $::env(ECO_SPEF_DIR)/typ_1p20V_25C.spef

# The SDC comes after the SPEF, because its port budgets count from the register whose clock arrives nearest the
# mean, which it picks when it is read. Read before the SPEF, it picked that register from unloaded wires, and in
# r26 the ECO read +0.024 ns of hold on a scan_in path that sign-off read at -0.017 ns.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $project/flow/layer_rc.tcl
source $project/flow/fill.tcl
# The platform's own exclusions: clock gates and the latch stay as instantiated.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Worst slack and total negative slack in ns, and the electrical misses, into a report of the stage.
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
# OpenSTA counts antenna diodes into a pin's fanout, and sign-off doesn't, so a pin in the fanout report is a
# miss only when it drives more than eight pins other than diodes. (OpenSTA's own fanout count also crashes
# unless a fanout report has run first in the session.)
proc fanout_misses {report} {
  set in [open $report]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+.*\(VIOLATED\)} $line -> name limit fanout]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      incr count
      continue
    }
    set loads 0
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  close $in
  return $count
}

proc eco_report {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
  set file $::reports/$stage.rpt
  set out [open $file w]
  puts $out "setup WNS (slow) [ns [sta::worst_slack_cmd max]] ns, TNS [ns [sta::total_negative_slack_cmd max]] ns"
  puts $out "hold WNS (fast) [ns [sta::worst_slack_cmd min]] ns, TNS [ns [sta::total_negative_slack_cmd min]] ns"
  puts $out "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count], fanout misses [fanout_misses $::reports/${stage}_electrical.rpt]"
  close $out
  set in [open $file]
  puts "eco $stage: [string map {\n { / }} [string trim [read $in]]]"
  close $in
}
eco_report before

# CAPACITANCE MARGIN
# OpenSTA's capacitance violation count and violator report pass a pin that is over its limit by less than a
# rounding tolerance: r10's ECO read its layout as clean while one pin stood 0.85 fF over 300 fF, and sign-off
# failed it. The ECO takes the worst capacitance slack itself, and mends the worst pin's driver until every pin
# has at least cap_margin pF of slack, which also covers a small difference between the ECO's and sign-off's
# reading of the same extraction.
set cap_margin 0.009
proc capacitance_margin_met {} {
  return [expr {[sta::max_capacitance_check_slack] >= $::cap_margin}]
}
# NOTHING TO REPAIR
# A round whose extracted layout has no miss in this mode writes its input unchanged, and the stage then stops.
proc write_touched {count} {
  set out [open $::env(ECO_TOUCHED) w]
  puts $out $count
  close $out
}
proc clock_slew_misses {} {
  if {$::env(ECO_MODE) ne "func"} {
    return 0
  }
  set clock_pins [sta::all_registers -clock_pins]
  foreach macro [get_cells -hierarchical *u_macro] {
    foreach name {A_CLK B_CLK} {
      lappend clock_pins [get_pins [get_full_name $macro]/$name]
    }
  }
  set count 0
  foreach pin $clock_pins {
    if {[typical_slew $pin] > 0.130} {
      incr count
    }
  }
  return $count
}
proc typical_slew {pin} {
  array set keys {-scenes typ}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 6])}]
    }
  }
  return $worst
}
# OPEN NETS
# ECO_OPEN_NETS names a file of the nets that sign-off's parasitics run found open or partly routed in this
# round's input, one a line (empty in the shift session, which takes the func session's result). Their wires are
# removed below and routed again, whatever else the round does.
set open_nets {}
if {[info exists ::env(ECO_OPEN_NETS)] && $::env(ECO_OPEN_NETS) ne ""} {
  set in [open $::env(ECO_OPEN_NETS)]
  foreach name [split [string trim [read $in]] "\n"] {
    if {$name eq ""} {
      continue
    }
    # Sign-off prints names without the database's escapes before brackets.
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
      if {[[ord::get_db_block] findNet $candidate] ne "NULL"} {
        lappend open_nets $candidate
        break
      }
    }
    if {[llength $open_nets] == 0 || [lindex $open_nets end] ni [list $name [string map {[ \\[ ] \\]} $name]]} {
      utl::error FLW 941 "open net $name from $::env(ECO_OPEN_NETS) is not in the database"
    }
  }
  close $in
  puts "eco: [llength $open_nets] open nets to route again: $open_nets"
}

set setup_miss [expr {$::env(ECO_MODE) eq "func" && [sta::worst_slack_cmd max] < 0.0}]
if {!$setup_miss && [llength $open_nets] == 0 && [sta::worst_slack_cmd min] >= 0.0 && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 && [capacitance_margin_met]
    && [fanout_misses $reports/before_electrical.rpt] == 0
    && [clock_slew_misses] == 0} {
  puts "eco: no miss in the $::env(ECO_MODE) mode, layout written unchanged"
  write_touched 0
  write_db $::env(ECO_OUTPUT)
  exit
}

# SNAPSHOT
# Each net's pins with their cell, cell type and place, so that every net the repair touches is found afterwards.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/$master/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set ::placed [dict create]
foreach inst [$block getInsts] {
  dict set ::placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
  dict set before_pins [$net getName] [net_pins $net]
}

# WIRE LOAD OF CHANGED NETS
# A signal net that the repair made or whose pins it changed gets, for setup only, the wire capacitance of its
# pins' bounding box at sign-off's slow-corner Metal3 value with a quarter more for detours and branches. Hold
# keeps no wire load, which errs on its safe side.
proc load_changed_nets {} {
  set micron [expr {double([$::block getDbUnitsPerMicron])}]
  set loaded 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::before_pins $name] && [dict get $::before_pins $name] eq [net_pins $net]} {
      continue
    }
    # A clock net's load would also delay the capture clock of hold checks, which take late clock arrivals.
    set clock 0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$pin ne "" && $pin ne "NULL" && [sta::is_clock $pin]} {
        set clock 1
        break
      }
    }
    if {$clock} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set_load -max [expr {$length * 0.160e-3 * 1.12 * 1.25}] [sta::find_net [string map {\\ {}} $name]]
    incr loaded
  }
  puts "eco: wire load set on $loaded changed nets"
  return $loaded
}

# ROOM FOR THE REPAIR
# Plain fill cells and metal fill leave, so that new and larger cells find room and the router sees no fill; the
# global routes stay for the incremental router. The metal fill is made again once the round is routed. The
# decaps of the base flow stay, locked in place like every unchanged cell, since decaps placed after routing
# break the kit's Metal1 spacing and remove_fillers would take them out too.
set fill_before [fill_shapes]
remove_metal_fill
set fill_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_cells
  }
}
puts "eco: $fill_cells fill cells removed"
global_route -start_incremental

# ELECTRICAL MISSES LEFT BY REPAIR_DESIGN
# Where routed wires run longer than repair_design's Steiner estimate, it sees no need to buffer, and the miss
# stays. The driver of each pin still over its slew or capacitance limit is then sized up a step of the same
# footprint, or buffered where it has no larger size, for up to three rounds.
proc electrical_violators {} {
  report_check_types -max_slew -max_capacitance -violators > $::reports/violators.rpt
  set in [open $::reports/violators.rpt]
  set pins {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $in
  return [lsort -unique $pins]
}
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${stem}_*] {
    set name [get_name $cell]
    if {[regexp "^${stem}_(\\d+)\$" $name -> other] && $other > $drive
        && $name ni {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
        && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}
proc pins_centre {iterms} {
  set micron [expr {double([$::block getDbUnitsPerMicron])}]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $micron / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $micron / [llength $iterms]}]
  }
  return [list $x $y]
}
proc load_groups {iterms} {
  if {[llength $iterms] <= 7} {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms {list {*}[pins_centre [list $iterm]] $iterm}]
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $axis $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
proc fix_electrical {} {
  set ::buffered_drivers {}
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [electrical_violators] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend drivers $driver
      }
    }
    set sized 0
    set buffered 0
    foreach driver [lsort -unique $drivers] {
      switch [mend_driver $driver] {
        sized {incr sized}
        buffered {incr buffered}
      }
    }
    puts "eco: round $round sized up $sized drivers and buffered $buffered"
    if {$sized + $buffered == 0} {
      break
    }
  }
}

# A driver is sized up a step, or, without a larger size, gets buffers that take over its load, at most seven
# pins each (the kit's fanout limit of eight, less one for an antenna diode that the round's antenna repair may
# add and that OpenSTA counts as a load), each at the centre of its pins. The driver's net keeps its extracted wire
# until the next round, so it still reads as overloaded here and is buffered only once. Returns what was done.
proc mend_driver {driver} {
  set cell [get_cells -of_objects $driver]
  set larger [next_size [get_name [get_lib_cells -of_objects $cell]]]
  if {$larger ne ""} {
    replace_cell $cell $larger
    return sized
  }
  if {[string match RM_* [get_name [get_lib_cells -of_objects $cell]]] || [get_full_name $driver] in $::buffered_drivers} {
    return none
  }
  lappend ::buffered_drivers [get_full_name $driver]
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  foreach group [load_groups [lmap pin $loads {sta::sta_to_db_pin $pin}]] {
    set pins [lmap iterm $group {sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [pins_centre $group] \
      -buffer_name eco_drive -net_name eco_drive_net
  }
  return buffered
}

# The worst pin is mended by fix_capacitance_margin, whose margin is defined with the clean test above.
proc fix_capacitance_margin {} {
  set mended 0
  for {set step 0} {$step < 50 && ![capacitance_margin_met]} {incr step} {
    report_check_types -max_capacitance > $::reports/worst_capacitance.rpt
    set in [open $::reports/worst_capacitance.rpt]
    set text [read $in]
    close $in
    if {![regexp -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+} $text -> name]} {
      utl::error FLW 940 "no pin in the worst capacitance report: $::reports/worst_capacitance.rpt"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction==output"]
    if {[llength $driver] != 1 || [mend_driver $driver] eq "none"} {
      puts "eco: capacitance margin: $name can't be mended here"
      break
    }
    incr mended
  }
  puts "eco: capacitance margin: $mended drivers mended, worst slack [format %.4f [sta::max_capacitance_check_slack]] pF"
}

# FANOUT WITHOUT DIODES
# repair_design counts antenna diodes into a driver's fanout as OpenSTA does, and so buffers nets that sign-off
# passes. A net that is over the fanout limit only with its diodes is kept from repair_design, and fix_electrical
# still mends its slew and capacitance misses.
proc diode_fanout_nets {} {
  report_check_types -max_fanout -violators > $::reports/fanout_before_repair.rpt
  set nets {}
  set in [open $::reports/fanout_before_repair.rpt]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+.*\(VIOLATED\)} $line -> name limit fanout]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads <= $limit} {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  close $in
  return $nets
}
proc repair_design_without_diodes {} {
  set nets [diode_fanout_nets]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
  puts "eco: repair_design left [llength $nets] nets alone that reach the fanout limit only with antenna diodes"
}

# MODE
# The func mode gets every repair. The shift mode runs as a second session on the func session's result and
# repairs the scan_en tree's slew and capacitance and the hold of the shift paths and of scan_en, which the func
# mode doesn't time. The two modes can't share a session: the port delays of one can't be unset for the other.
if {$::env(ECO_MODE) eq "func"} {
  # CLOCK-PIN SLEW
  # Sign-off holds each register and macro clock pin to 150 ps of slew at the typical corner, and the repair below
  # leaves clock nets alone. Pins over 130 ps at typical, which a long routed leaf can leave, get a buffer of their
  # own at their centre.
  set clock_pins [sta::all_registers -clock_pins]
  foreach macro [get_cells -hierarchical *u_macro] {
    foreach name {A_CLK B_CLK} {
      lappend clock_pins [get_pins [get_full_name $macro]/$name]
    }
  }
  set slow_pins [dict create]
  foreach pin $clock_pins {
    set slew [typical_slew $pin]
    if {$slew > 0.130} {
      puts "eco: clock pin [get_full_name $pin] at [format %.3f $slew] ns typical"
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set clock_buffers 0
  dict for {net pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [expr {$x + [lindex $location 0] / double([$block getDbUnitsPerMicron]) / [llength $pins]}]
      set y [expr {$y + [lindex $location 1] / double([$block getDbUnitsPerMicron]) / [llength $pins]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name clock_slew -net_name clock_slew_net
    incr clock_buffers
  }
  puts "eco: $clock_buffers clock slew buffers"

  # REPAIR
  # Margins are small, since the parasitics are sign-off's own: 10% on slew and capacitance, 50 ps on setup and
  # 30 ps on hold.
  repair_design_without_diodes

  fix_electrical
  fix_capacitance_margin
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  eco_report repaired

  # The changed nets are timed again with their wire load, and repaired once more. Where no net got a load, the
  # pass has nothing new to see: in one such round its repair_design stopped on a resized driver's net with
  # RSZ-0074 (no tree from the incremental global route).
  if {[load_changed_nets] > 0} {
    eco_report loaded
    repair_design_without_diodes
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 0.03 -verbose
    eco_report reloaded
  }
} else {
  # The scan_en tree is constant in the func mode, so its slew and capacitance are judged only here.
  repair_design_without_diodes
  fix_electrical
  fix_capacitance_margin
  repair_timing -hold -hold_margin 0.03 -verbose
  eco_report repaired
}

# LEGALIZATION
# Only new and resized cells move: every other cell is locked while the detailed placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed $name]
      && [dict get $::placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net] && $name ni $open_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
write_touched $touched
global_route -end_incremental -congestion_report_file $reports/congestion.rpt \
  {*}[expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
if {$touched > 0} {
  set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $reports/antennas.log
}

# FILL AND SUPPLIES
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
metal_fill
set fill_after [fill_shapes]
set kept [common_shapes $fill_before $fill_after]
puts "eco: metal fill $kept shapes as before, [expr {[llength $fill_before] - $kept}] removed,\
  [expr {[llength $fill_after] - $kept}] added"
fill_report $reports/fill.tsv
write_db $::env(ECO_OUTPUT)
