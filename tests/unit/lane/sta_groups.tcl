# rough timing straight after synthesis, without fanout repair
source tests/unit/lane/sta_setup.tcl
source tests/unit/lane/sta_report.tcl
