# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PAIRS IN THE COLUMN GAP
# The rows between the two macro columns are reached only by a TopMetal1 pair that lies inside the gap, so the
# pitch is set from the gap's centre. The straps are the block's supply pins, so they stay where the first
# floorplan put them, with the gap's centre 1,079.17 um from the core edge. The derivative's gap centre lies
# 4.86 um east of that, and its pair stays well inside the 100 um gap.
set strap_pitch 75.6
set strap_width 5.0
set strap_spacing 5.0
set strap_offset [expr {fmod(1079.17 - $strap_width - $strap_spacing / 2.0, $strap_pitch)}]

# CORE GRID
# TopMetal2 belongs to the chip, so the ring and the block pins stay on Metal5 and TopMetal1. The Metal5 straps
# run between two rails, since a rail under a Metal5 strap gets no via stack to TopMetal1 (PDN-0178).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 5.67 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# BANK MACRO GRID
# The macros take VDD, VDDARRAY and VSS on upright Metal4 pins, which only Metal5 straps across them reach.
define_pdn_grid -name bank -macro -cells $::env(REDWING_BANK_MACRO) -voltage_domains CORE -halo {4.0 4.0}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.16 -offset 10.08
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
