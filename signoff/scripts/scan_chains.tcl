source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] spare.tcl]

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_follower {inst} {
  set library_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}
}

# The scan inputs and scan_out ports that a net reaches through buffers and inverters, with the
# inversion on the way to each.
proc scan_targets {net} {
  set targets {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] current inverted
    set pending [lrange $pending 0 end-1]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend targets [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend targets [list flop $inst $inverted]
      } elseif {[is_follower $inst]} {
        set inverts [get_property [get_lib_cells */[[$inst getMaster] getName]] is_inverter]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $inverts}]]
          }
        }
      }
    }
  }
  return $targets
}

# CHAINS
set chained 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inverted 0
  set end ""
  set problem ""
  while {$net ne "NULL" && $problem eq "" && $end eq ""} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set problem "net [$net getName] reaches [llength $targets] scan inputs or outputs"
      break
    }
    lassign [lindex $targets 0] kind target target_inverted
    set inverted [expr {$inverted ^ $target_inverted}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr length
    if {$length > 100000} {
      set problem "chain does not end"
      break
    }
    set output [$target findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$target findITerm Q_N]
      set inverted [expr {!$inverted}]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set problem "[$target getName] drives no net"
      break
    }
    set net [$output getNet]
  }
  if {$net eq "NULL" && $problem eq ""} {
    set problem "chain broken after $length flops"
  }
  if {$problem ne ""} {
    puts "CHAIN $index broken: $problem"
    continue
  }
  puts "CHAIN $index length $length inverted $inverted out $end"
  incr chained $length
}

# Spare flops belong to no chain.
set flops 0
set spares 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property [get_property [get_lib_cells -of_objects $cell] library] filename] ne $liberty} {
    continue
  }
  if {[is_spare [sta::sta_to_db_inst $cell]]} {
    incr spares
  } else {
    incr flops
  }
}
puts "FLOPS $flops chained $chained spares $spares"
