read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# NETS TO FILL
# The clock nets, or the nets named in CHECK_FILL_NETS.
set nets {}
if {[info exists ::env(CHECK_FILL_NETS)]} {
  foreach name $::env(CHECK_FILL_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "no net $name"
      exit 1
    }
    lappend nets $net
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
}
if {[llength $nets] == 0} {
  puts "no net to fill"
  exit 1
}

# Fill hugging every wire of those nets: a 0.5 um bar on each side at 0.21 um, and a plate on the layers above and
# below. CHECK_FILL_BARS=1 keeps the bar above or to the right only, and 0 leaves both out.
set bars [expr {[info exists ::env(CHECK_FILL_BARS)] ? $::env(CHECK_FILL_BARS) : 2}]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.21 * $dbu)}]
set bar [expr {round(0.5 * $dbu)}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set name [[$shape getTechLayer] getName]
      set index [lsearch $layers $name]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$x1 - $x0 >= $y1 - $y0} {
        set sides [list [list $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $bar}]] \
          [list $x0 [expr {$y0 - $gap - $bar}] $x1 [expr {$y0 - $gap}]]]
      } else {
        set sides [list [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $bar}] $y1] \
          [list [expr {$x0 - $gap - $bar}] $y0 [expr {$x0 - $gap}] $y1]]
      }
      foreach side [lrange $sides 0 [expr {$bars - 1}]] {
        odb::dbFill_create $block 0 0 [$shape getTechLayer] {*}$side
        incr count
      }
      foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$other >= 0 && $other < [llength $layers]} {
          odb::dbFill_create $block 0 0 [$tech findLayer [lindex $layers $other]] $x0 $y0 $x1 $y1
          incr count
        }
      }
    }
  }
}
puts "FILL $count shapes added along [llength $nets] nets"
write_db $::env(CHECK_OUTPUT)
