# CAPTURE REGISTERS
source [file join $::env(FLOW_DIR) capture_place.tcl]

# CHAINS, SPARES AND TIES
# Chains are stitched first, so that the spare flops stay out of them, and ties are shared next, so that the
# spares' inputs share ties too.
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) spare_cells.tcl]
source [file join $::env(FLOW_DIR) share_ties.tcl]

# SPARES UNTOUCHED
# dont_touch comes last, since odb refuses to reconnect a pin of a dont_touch cell (ODB-0370) and the tie sharing
# rewires the spares' inputs. The spare flops stay free, because the tree builder stops on a dont_touch flop
# (ODB-0370 as well); they have no clock and no timing path, so no later step acts on them.
set_dont_touch [lmap cell [get_cells spare_*] {expr {[string match *_flop_* [get_name $cell]] ? [continue] : $cell}}]
