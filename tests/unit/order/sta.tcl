set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/order_rtl

foreach lib [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/fakeram7_64x256.lib] {
  read_liberty $lib
}

read_verilog $out/fce_order.v
link_design fce_order
read_sdc constraints/fce_order.sdc

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/sta_paths.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3000 -endpoint_path_count 1 -format end -digits 1 > $out/sta_reg2reg.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/sta_reg2reg_paths.txt
