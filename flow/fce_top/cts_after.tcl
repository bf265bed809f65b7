# leaves over 60 um of half perimeter are split in two, then delay chains go
# on the branches of the trunk
fce_trunk::split_leaves 60
set_propagated_clock [all_clocks]
fce_trunk::balance_own clk
fce_trunk::balance_own pclk
fce_trunk::balance_partitions
detailed_placement
fce_trunk::report $::env(REPORTS_DIR)/fce_trunk.rpt

# port budgets count from the built tree's mean arrival, so the top's SDC is
# read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
estimate_parasitics -placement

# the worst paths on the tree, before repair
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -corner slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast

# timing repair
# setup gets 10 ps of margin for what routing costs; hold gets the flow's
# margin, which global route repairs to again
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# the partitions' pass-through inputs can each need hold buffers, more than the
# default fifth of the design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -max_buffer_percent 50 -verbose
detailed_placement
estimate_parasitics -placement

# tree and repair buffers join the supply nets
global_connect

set ::fce_stage cts
source $::env(FCE_COMMON)/stage_report.tcl
