# HOLD CELLS BY MODE
# Each hold cell (hold*) is followed through the buffers and delay cells after it to the pins it finally
# drives. A cell whose pins are all scan inputs (SCD) serves the shift mode, one whose pins are all functional
# serves the func mode, one that reaches an SRAM input is counted apart, and the rest serve both.
read_db $::env(HOLD_DESIGN)
set block [ord::get_db_block]

proc final_pins {inst} {
  set pins {}
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          lappend frontier $load_inst
        } elseif {[$master getName] ne "sg13g2_antennanp"} {
          lappend pins [list [$master isBlock] [[$load getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

set counts [dict create shift 0 func 0 sram 0 both 0 none 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set pins [final_pins $inst]
  set scan [llength [lsearch -all -index 1 -exact $pins SCD]]
  if {[llength [lsearch -all -index 0 -exact $pins 1]] > 0} {
    dict incr counts sram
  } elseif {[llength $pins] == 0} {
    dict incr counts none
  } elseif {$scan == [llength $pins]} {
    dict incr counts shift
  } elseif {$scan == 0} {
    dict incr counts func
  } else {
    dict incr counts both
  }
}
puts "hold cells by mode: [dict get $counts shift] shift, [dict get $counts func] func,\
  [dict get $counts sram] at SRAM inputs, [dict get $counts both] both, [dict get $counts none] driving nothing"
