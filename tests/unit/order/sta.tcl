set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/order_rtl
# register paths keep this margin for wires and the clock tree
set margin 100.0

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
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $out/sta_inputs.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $out/sta_outputs.txt

set register_paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
if {[llength $register_paths] == 0} {
  puts "FAIL: no register paths found"
  exit 1
}
set register_slack [get_property [lindex $register_paths 0] slack]
set worst [worst_slack -max]

puts [format "register paths: worst slack %.1f ps" $register_slack]
puts [format "all paths: worst slack %.1f ps" $worst]
report_tns -digits 1

if {$register_slack < $margin || $worst < 0} {
  puts [format "FAIL: register slack below %.0f ps or a violated path" $margin]
  exit 1
}
puts "PASS"
