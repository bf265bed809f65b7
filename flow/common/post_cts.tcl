# port budgets count from the built tree's mean arrival, so the block's own
# SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# tree and repair buffers join the supply nets
global_connect
