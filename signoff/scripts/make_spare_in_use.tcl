source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] spare.tcl]

# One spare flop is wired in as a copy of the nearest logic flop: it takes that flop's clock and data nets, and its
# reset where both have one. Its scan pins stay tied, as in an ECO that leaves the chains alone.
set block [ord::get_db_block]
set spares {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[is_spare $inst]} {
    lappend spares $inst
  } else {
    lappend flops $inst
  }
}
if {[llength $spares] == 0 || [llength $flops] == 0} {
  puts "no spare flop or no logic flop"
  exit 1
}
set spare [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] 0]
lassign [$spare getLocation] spare_x spare_y
set nearest ""
foreach flop $flops {
  lassign [$flop getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $flop
    set nearest_distance $distance
  }
}

foreach pin {CLK RESET_B D} {
  set iterm [$spare findITerm $pin]
  set source [$nearest findITerm $pin]
  if {$iterm eq "NULL" || $source eq "NULL" || [$source getNet] eq "NULL"} {
    continue
  }
  $iterm disconnect
  $iterm connect [$source getNet]
}
if {[$spare findITerm D] eq "NULL" || [[$spare findITerm D] getNet] ne [[$nearest findITerm D] getNet]} {
  puts "spare [$spare getName] has no D pin to take [$nearest getName]'s data"
  exit 1
}
puts "IN USE [$spare getName] as a copy of [$nearest getName]"
write_db $::env(CHECK_OUTPUT).odb
write_verilog $::env(CHECK_OUTPUT).v
