# placed timing estimate: the synthesized netlist on a trial outline with the
# sector SRAMs on the side edges, global placement, then the usual repair of
# fanout and setup with wire parasitics from placement; no clock tree
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
source tests/unit/lane/sta_setup.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

set die_width 110.16
set die_height 110.16
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
place_macro -macro_name u_sector_lo.u_macro -location {1.08 2.16} -orientation R0
place_macro -macro_name u_sector_hi.u_macro -location [list [expr {$die_width - 1.08 - 16.72}] 2.16] -orientation MY
global_placement -density 0.65
source $platform/setRC.tcl
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 3
estimate_parasitics -placement
report_design_area
source tests/unit/lane/sta_report.tcl
