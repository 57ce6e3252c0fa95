# PORT BUDGETS FROM THE BUILT TREE
# The SDC is read again now that the tree exists, so that every port budget counts from the mean clock arrival.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
