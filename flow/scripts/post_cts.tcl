# port budgets from the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival
# takes its reference register, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
