# SHARED TIE CELLS
# repair_tie_fanout gave every tied pin a tie cell of its own, most of them on the RESET_B of flops without
# reset. Nearby loads of one kind now share a tie, which stands at their centroid until detailed placement
# legalizes it. Tied SRAM pins share a tie only with pins of the same SRAM within sram_tie_distance, and their
# tie stays where global placement put it, beside the pins: global_route.tcl leaves tie nets out of the SRAM
# antenna diodes on the grounds that the tie joins beside the pin. A tie net that reaches a port stays as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8                 ;# default_max_fanout of the kit's Liberty at every corner

# Every load lies within tie_distance of the place given to its tie (Manhattan, between instance centres).
# At 25 um a tie can take the seven tied flops nearest a typical one, and a shared net is about as long as an
# average signal net.
set tie_distance 25.0            ;# um
set sram_tie_distance 10.0       ;# um, between pin centres

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# TIE NETS
# Only nets of one load are merged, which is every net that repair_tie_fanout made. Loads are keyed by name,
# because odb handles name memory addresses and every later choice depends on the order.
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set before [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
set loads [dict create sg13g2_tiehi {} sg13g2_tielo {}]
set macro_pins 0
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {![dict exists $tie_pins $kind]} {
    continue
  }
  dict incr before $kind
  set output [$inst findITerm [dict get $tie_pins $kind]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set others [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $others] != 1} {
    continue
  }
  set load [lindex $others 0]
  set load_inst [$load getInst]
  if {![$load isInputSignal] || ![$load_inst isPlaced]} {
    continue
  }
  set name "[$load_inst getName]/[[$load getMTerm] getName]"
  if {[[$load_inst getMaster] isBlock]} {
    set pin [$load getBBox]
    set centre [list [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]
    dict lappend loads "$kind [$load_inst getName]" [list $name {*}$centre $load $inst]
    incr macro_pins
  } else {
    dict lappend loads $kind [list $name {*}[instance_centre $load_inst] $load $inst]
  }
}

# CLUSTERS
# Loads are taken up in order of how few loads lie within reach of them, so that outlying pins gather their
# neighbours before the dense areas are shared out. A cluster grows from its seed by the free load nearest its
# centroid that leaves every member within reach of the new centroid.
set clusters {}
dict for {group entries} $loads {
  set kind [lindex $group 0]
  set at_macro [expr {[llength $group] > 1}]
  set reach [expr {($at_macro ? $sram_tie_distance : $tie_distance) * $dbu}]
  array unset point
  array unset member
  array unset bucket
  foreach entry [lsort -index 0 $entries] {
    lassign $entry name x y
    set point($name) [list $x $y]
    set member($name) $entry
    lappend bucket([expr {int($x / $reach)}],[expr {int($y / $reach)}]) $name
  }

  # Loads up to twice the reach apart can share a centroid.
  set seeds {}
  array unset neighbours
  foreach name [lsort [array names point]] {
    lassign $point($name) x y
    set near {}
    for {set i [expr {int($x / $reach) - 2}]} {$i <= int($x / $reach) + 2} {incr i} {
      for {set j [expr {int($y / $reach) - 2}]} {$j <= int($y / $reach) + 2} {incr j} {
        if {[info exists bucket($i,$j)]} {
          foreach other $bucket($i,$j) {
            if {$other ne $name && [manhattan $point($name) $point($other)] <= 2 * $reach} {
              lappend near $other
            }
          }
        }
      }
    }
    set neighbours($name) [lsort $near]
    lappend seeds [list [llength $near] $name]
  }

  set free [dict create]
  foreach name [array names point] {
    dict set free $name 1
  }
  foreach seed [lsort -integer -index 0 [lsort -index 1 $seeds]] {
    set name [lindex $seed 1]
    if {![dict exists $free $name]} {
      continue
    }
    dict unset free $name
    set members [list $name]
    lassign $point($name) cx cy
    while {[llength $members] < $tie_fanout} {
      set candidates {}
      foreach other $neighbours($name) {
        if {[dict exists $free $other]} {
          lappend candidates [list [manhattan [list $cx $cy] $point($other)] $other]
        }
      }
      set added 0
      foreach candidate [lsort -real -index 0 $candidates] {
        set trial [linsert $members end [lindex $candidate 1]]
        set tx [expr {[::tcl::mathop::+ {*}[lmap other $trial {lindex $point($other) 0}]] / [llength $trial]}]
        set ty [expr {[::tcl::mathop::+ {*}[lmap other $trial {lindex $point($other) 1}]] / [llength $trial]}]
        if {[tcl::mathfunc::max {*}[lmap other $trial {manhattan [list $tx $ty] $point($other)}]] <= $reach} {
          set members $trial
          set cx $tx
          set cy $ty
          dict unset free [lindex $candidate 1]
          set added 1
          break
        }
      }
      if {!$added} {
        break
      }
    }
    lappend clusters [list $kind $cx $cy [lmap other [lsort $members] {set member($other)}] $at_macro]
  }
}

# SHARING
# The tie nearest the centroid stays and moves there. A load alone keeps its tie where it is.
set after $before
set largest_fanout 0
set largest_distance 0.0
set largest_sram_distance 0.0
foreach cluster $clusters {
  lassign $cluster kind cx cy members at_macro
  set ranked [lsort -real -index 0 [lmap entry $members \
    {list [manhattan [list $cx $cy] [instance_centre [lindex $entry 4]]] $entry}]]
  set keeper [lindex $ranked 0 1 4]
  set net [[$keeper findITerm [dict get $tie_pins $kind]] getNet]
  if {[llength $members] > 1 && !$at_macro} {
    set master [$keeper getMaster]
    $keeper setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    $keeper setPlacementStatus PLACED
  }
  foreach entry $members {
    lassign $entry name x y load tie
    if {!$at_macro} {
      set largest_distance [expr {max($largest_distance, [manhattan [instance_centre $keeper] [list $x $y]] / $dbu)}]
    } else {
      set largest_sram_distance [expr {max($largest_sram_distance, [manhattan [instance_centre $keeper] [list $x $y]] / $dbu)}]
    }
    if {$tie eq $keeper} {
      continue
    }
    set old_net [$load getNet]
    $load disconnect
    $load connect $net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
    dict incr after $kind -1
  }
  set largest_fanout [expr {max($largest_fanout, [llength $members])}]
}
puts [format "shared ties: sg13g2_tiehi %d to %d, sg13g2_tielo %d to %d, %d clusters, largest fanout %d,\
  loads within %.1f um of their tie, %d SRAM pins within %.1f um of theirs" \
  [dict get $before sg13g2_tiehi] [dict get $after sg13g2_tiehi] [dict get $before sg13g2_tielo] \
  [dict get $after sg13g2_tielo] [llength $clusters] $largest_fanout $largest_distance $macro_pins \
  $largest_sram_distance]
