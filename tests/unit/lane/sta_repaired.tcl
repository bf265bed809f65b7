# rough timing after fanout repair: OpenROAD buffers the synthesized netlist
# the way placement repair would, without wires, then reports as sta_groups.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
source tests/unit/lane/sta_setup.tcl
set_max_fanout 16 [current_design]
repair_design
source tests/unit/lane/sta_report.tcl
