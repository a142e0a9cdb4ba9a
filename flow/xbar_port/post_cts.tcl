# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
repair_timing_helper
detailed_placement
