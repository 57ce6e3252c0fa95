read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Fill hugging every clock wire: a 0.5 um bar on each side at 0.21 um, and a plate on the layers above and below.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.21 * $dbu)}]
set bar [expr {round(0.5 * $dbu)}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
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
      foreach side $sides {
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
puts "FILL $count shapes added along clock wires"
write_db $::env(CHECK_OUTPUT)
