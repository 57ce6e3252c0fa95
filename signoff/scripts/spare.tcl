# A spare has every signal input tied and drives no load, so a spare that an ECO has wired in counts as logic.
proc is_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![tied_net $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

# A supply net, which is also what a Verilog constant reads as, or the output of a cell without inputs.
proc tied_net {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    return 0
  }
  foreach iterm [[lindex $drivers 0] getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
