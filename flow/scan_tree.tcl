# TEST ENABLE TREES
# scan_en reaches the scan enable of every flop and the test enable of every clock gate, and test_mode the reset
# bypass. Each gets a buffer tree here, at global placement, once the chains are stitched: the sinks are split
# along the longer side of their spread until each group holds at most seven, a buffer stands at the centre of
# each group, and the buffers are grouped again in the same way until the port drives at most seven. Seven and
# not the kit's fanout limit of eight: OpenSTA counts an antenna diode as a load, so a net of eight that routing
# later gives a diode reads as nine, and repair_design then buffers it after routing, where the new net may get a
# diode again. Detailed placement legalizes the buffers, and repair_design then sizes them for slew and
# capacitance at both corners.
namespace eval scan_tree {
  variable fanout 7

  proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Groups of at most $fanout pins, split at the median of the longer side.
  proc groups {iterms} {
    variable fanout
    if {[llength $iterms] <= $fanout} {
      return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms {list [lindex [centre $iterm] $axis] [[$iterm getInst] getName] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups [lrange $sorted 0 [expr {$half - 1}]]] [groups [lrange $sorted $half end]]]
  }

  proc build {port} {
    variable fanout
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set level 0
    set buffers 0
    while {[llength $sinks] > $fanout} {
      # Leaves drive up to seven nearby pins; the levels above span more of the core and get a stronger cell.
      set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
      set next {}
      set index 0
      foreach group [groups $sinks] {
        # A net and a cell of one name would clash in the Verilog netlist.
        set buffer [odb::dbInst_create $block $master ${port}_tree_${level}_$index]
        set net [odb::dbNet_create $block ${port}_tree_net_${level}_$index]
        set x 0
        set y 0
        foreach iterm $group {
          lassign [centre $iterm] cx cy
          incr x $cx
          incr y $cy
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        lappend next [$buffer findITerm A]
        incr index
        incr buffers
      }
      set sinks $next
      incr level
    }
    puts "scan tree: $port drives [llength $sinks] pins through $buffers buffers on $level levels"
  }
}
scan_tree::build scan_en
scan_tree::build test_mode
global_connect
