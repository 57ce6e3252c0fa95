set output $::env(PROBE_DIR)
file mkdir $output
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

# LIBRARY
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# NETLIST
# The module takes the design's top name and ports, because sign-off reads the mode constraints on it. Each clock
# reaches one flop, so that the constraints find a register on it, and every output is driven and routed, so that
# its load is annotated.
set through {smp_data[0] bin_data[0] hwdata[0] hrdata[0]}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend through scan_in\[$chain\] scan_out\[$chain\]
}
set netlist [open $output/probe.v w]
puts $netlist {module redwing_nufft (clk, hclk, rst_n, test_mode, scan_en, scan_in, scan_out, smp_data, smp_valid, smp_start,
    smp_dir, bin_data, bin_valid, bin_last, bin_ready, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata,
    hreadyout, hresp);
  input clk, hclk, rst_n, test_mode, scan_en, smp_valid, smp_start, smp_dir, bin_ready, hresetn, hsel, hwrite, hready;
  input [7:0] scan_in;
  input [0:0] smp_data, haddr, htrans, hsize, hwdata;
  output bin_valid, bin_last, hreadyout, hresp;
  output [7:0] scan_out;
  output [0:0] bin_data, hrdata;
  wire probe_net;
  sg13g2_buf_2 u_driver (.A(smp_valid), .X(probe_net));
  sg13g2_buf_1 u_receiver (.A(probe_net), .X(bin_valid));
  sg13g2_dfrbpq_1 u_core_flop (.CLK(clk), .D(bin_ready), .RESET_B(rst_n), .Q(bin_last));
  sg13g2_dfrbpq_1 u_bus_flop (.CLK(hclk), .D(hsel), .RESET_B(rst_n), .Q(hreadyout));
  sg13g2_buf_1 u_response (.A(hwrite), .X(hresp));}
set index 0
foreach {from to} $through {
  puts $netlist "  sg13g2_buf_1 u_through_$index (.A($from), .X($to));"
  incr index
}
puts $netlist endmodule
close $netlist
read_verilog $output/probe.v
link_design redwing_nufft
set block [ord::get_db_block]

# FLOORPLAN
initialize_floorplan -die_area {0 0 60 60} -core_area {4.8 3.78 55.2 56.7} -site CoreSite
source $platform/make_tracks.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PLACEMENT
# The probe net runs 49 um straight up one column, so its long run is a single Metal2 segment. The flops and
# the other buffers sit 19 um and more to the east, away from it and from the fill.
proc place_cell {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
place_cell u_driver 14.4 3.78 R0
place_cell u_receiver 14.4 52.92 MX
place_cell u_core_flop 33.6 26.46 R0
place_cell u_bus_flop 33.6 34.02 R0
place_cell u_response 48.0 3.78 R0
for {set row 1} {$row <= [llength $through] / 2} {incr row} {
  place_cell u_through_[expr {$row - 1}] 48.0 [expr {3.78 * ($row + 1)}] [expr {$row % 2 ? "MX" : "R0"}]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# ROUTING
# Only Metal2 and Metal3 carry signals, so every vertical run of the probe net is on Metal2.
set_routing_layers -signal Metal2-Metal3
global_route
detailed_route -droute_end_iter 10 -verbose 0
check_placement

proc write_variant {name} {
  set folder $::output/$name
  file mkdir $folder
  write_verilog $folder/1_2_yosys.v
  write_db $folder/6_final.odb
}
write_variant clean

# CHOSEN SEGMENT
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set probe [$block findNet probe_net]
set longest 0
foreach shape [wire_shapes $probe] {
  lassign $shape layer_name left lower right upper
  if {$layer_name eq "Metal2" && $upper - $lower > $longest} {
    set longest [expr {$upper - $lower}]
    set segment [lrange $shape 1 end]
  }
}
if {$longest < [ord::microns_to_dbu 30]} {
  utl::error FLW 960 "probe_net has no Metal2 run of 30 um, only [ord::dbu_to_microns $longest] um"
}
lassign $segment x1 y1 x2 y2
puts "probe segment: Metal2 $segment dbu, [ord::dbu_to_microns $longest] um long"

set bottom [expr {($y1 + $y2) / 2 - [ord::microns_to_dbu 15]}]
set top [expr {$bottom + [ord::microns_to_dbu 30]}]
set margin [ord::microns_to_dbu 4]
set fill_area [list [expr {$x1 - $margin}] $bottom [expr {$x2 + $margin}] $top]

# Fill must touch no other net, or the comparison would measure that net too.
lassign $fill_area area_left area_lower area_right area_upper
foreach net [$block getNets] {
  if {$net eq $probe} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer_name left lower right upper
    if {$left < $area_right + $margin && $right > $area_left - $margin && $lower < $area_upper + $margin && $upper > $area_lower - $margin} {
      utl::error FLW 962 "[$net getName] has a $layer_name wire at $left $lower $right $upper beside the fill area $fill_area"
    }
  }
}

proc report_fill {name} {
  set fills [[ord::get_db_block] getFills]
  set layers {}
  foreach fill $fills {
    dict incr layers [[$fill getTechLayer] getName]
  }
  puts "$name: [llength $fills] fill shapes, by layer: $layers"
  if {[llength $fills] == 0} {
    utl::error FLW 961 "$name: no fill shape in the block"
  }
}

# KIT FILL
density_fill -rules $platform/fill.json -area [lmap coordinate $fill_area {ord::dbu_to_microns $coordinate}]
report_fill density
write_variant density
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# DRAWN FILL
# Metal2 bars 1 um wide run beside the segment over its middle 30 um, 0.5 um from its west edge and 1.0 um from
# its east edge. Metal3 bars 1 um wide cross over it every 2 um.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal3 [[ord::get_db_tech] findLayer Metal3]
set near [ord::microns_to_dbu 0.5]
set far [ord::microns_to_dbu 1.0]
set bar [ord::microns_to_dbu 1.0]
odb::dbFill_create $block 0 0 $metal2 [expr {$x1 - $near - $bar}] $bottom [expr {$x1 - $near}] $top
odb::dbFill_create $block 0 0 $metal2 [expr {$x2 + $far}] $bottom [expr {$x2 + $far + $bar}] $top
for {set y [expr {$bottom + $bar}]} {$y + $bar <= $top} {incr y [expr {2 * $bar}]} {
  odb::dbFill_create $block 0 0 $metal3 [expr {$x1 - 3 * $bar}] $y [expr {$x2 + 3 * $bar}] [expr {$y + $bar}]
}
report_fill fill
write_variant fill

# FILL AS SPECIAL WIRES
# The same bars as special wires, first of a signal net of their own and then of VSS. The VSS copy is the
# control, because it shows that the extraction sees metal at these places at all.
set bars {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  lappend bars [list [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbFill_destroy $fill
}

proc draw_bars {net bars} {
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bar $bars {
    odb::dbSBox_create $wire {*}$bar STRIPE
  }
}

set fill_net [odb::dbNet_create $block fill_net]
draw_bars $fill_net $bars
write_variant fill_net
odb::dbNet_destroy $fill_net

draw_bars [$block findNet VSS] $bars
write_variant ground
