# constraints for the rough timing of the synthesized lane: SS, ideal clock, port budgets
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/lane_rtl

foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $out/fce_lane.v
link_design fce_lane

set period 943.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macro view is typical only: its read is derated to about 320 ps at SS
set_timing_derate -late -cell_delay 1.47 [get_lib_cells */fakeram_256x128]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [expr {0.75 * $period}]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay -clock clk $outside $inputs
set_output_delay -clock clk $outside [all_outputs]
set_false_path -from [get_ports rst_n]

