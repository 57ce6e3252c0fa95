# ANTENNA MARGIN AT GLOBAL ROUTE
# The router's antenna repair stops at the kit's ratio as the cell views count it. On r22's layout it left one
# sequencer net at 199.98 of 200 on Metal4, and the drawn gates, a little smaller than the views' gate areas, read
# 200.7 in the kit's deck counted layer by layer (the project's antenna_strict check). After the stock repair,
# each net within 10% of a limit gets diodes too. (On r22's placement no net was within it at global route; the net
# came near its limit only once routed, see antenna_route.tcl.)
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
