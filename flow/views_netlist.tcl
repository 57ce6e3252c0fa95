set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top redwing_nufft
set failures 0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::env(REDWING_BANK_MACRO).lef
read_verilog $views/${top}_physical.v
link_design $top

# CELLS BY MASTER
# The netlist with physical cells must hold every instance of the layout. The logical netlist leaves out the
# masters without a signal pin, and its count is printed for the timing read-back to compare.
proc count_masters {block} {
  set counts [dict create]
  foreach instance [$block getInsts] {
    dict incr counts [[$instance getMaster] getName]
  }
  return $counts
}
set read [count_masters [ord::get_db_block]]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VIEWS_ODB)
set final [[$reference getChip] getBlock]
set layout [count_masters $final]

set logical 0
dict for {master count} $layout {
  set read_count [expr {[dict exists $read $master] ? [dict get $read $master] : 0}]
  if {$read_count != $count} {
    puts "MISS $master: $read_count in the netlist, $count in the layout"
    incr failures
  }
  set signals 0
  foreach mterm [[$reference findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    incr logical $count
  }
}
dict for {master count} $read {
  if {![dict exists $layout $master]} {
    puts "MISS $master: $count in the netlist, none in the layout"
    incr failures
  }
}

# CONNECTIONS
# Each signal net of the layout must join the same instance pins in the netlist. Names are compared without
# the escapes, which the Verilog reader and the database place differently.
proc plain {name} {
  string map {\\ {}} $name
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
  }]
}

set netlist_block [ord::get_db_block]
set read_nets [dict create]
foreach net [$netlist_block getNets] {
  dict set read_nets [plain [$net getName]] $net
}
set differ 0
foreach net [$final getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$net getName]]
  set read_pins [expr {[dict exists $read_nets $name] ? [net_pins [dict get $read_nets $name]] : {}}]
  if {[net_pins $net] ne $read_pins} {
    if {[incr differ] <= 10} {
      puts "MISS net [$net getName] joins other pins in the netlist"
    }
  }
}
incr failures $differ

puts "INSTANCES [llength [$netlist_block getInsts]] in the netlist, [llength [$final getInsts]] in the layout,\
  $logical with a signal pin"
puts "NETS [llength [$final getNets]] in the layout, $differ joined otherwise in the netlist"
puts "LOGICAL_INSTANCES $logical"
puts [expr {$failures ? "READBACK FAIL netlist: $failures misses" : "READBACK PASS netlist"}]
