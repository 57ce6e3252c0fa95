# CAPTURE REGISTERS AT THE BANK PINS
# In the derivative a bank's read data comes from two halves facing one band. Global placement pulled the capture
# registers of its first placement up to 330 um away from the band, toward the logic that they feed, which put
# that wire into the read path ahead of them. Each bit's capture register and the half-select cell before it are
# therefore put at the x of that bit's A_DOUT pins, in the middle of the band, for detailed placement to
# legalize. The block's single macros leave this step nothing to do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach lower [$block getInsts] {
  if {![regexp {^(u_bank_s[01]_b[0-3])\.u_macro_lower$} [$lower getName] -> bank]} {
    continue
  }
  set upper [$block findInst $bank.u_macro_upper]
  set band_y [expr {([[$upper getBBox] yMax] + [[$lower getBBox] yMin]) / 2}]
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$lower findITerm "A_DOUT\[$bit\]"]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set flop [$block findInst "$bank.read_data\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      utl::error FLW 940 "no capture register for $bank bit $bit"
    }
    $flop setLocation $x [expr {$band_y - $row_height}]
    $flop setPlacementStatus PLACED
    incr moved
    set data [[$flop findITerm D] getNet]
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation $x [expr {$band_y + $row_height}]
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
  }
}
puts "capture registers: $moved put at their bank pins"
