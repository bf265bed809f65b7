# rough timing of the synthesized lane: SS, ideal clock, the partition's port budgets
source tests/unit/lane/sta_setup.tcl

report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_worst_slack -max
report_tns
