# After the tree: port budgets move to the mean clock arrival, so the SDC is read
# again before timing repair, which the stock CTS step was told to skip

set ::clock_tree_built 1
read_sdc $::env(LINK_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
