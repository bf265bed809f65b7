# setup and hold of the top's own logic under the project's constraints, partitions as shells
set vt [expr {[info exists ::env(FCE_VT)] ? $::env(FCE_VT) : "LVT"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out build/top_rtl/estimate/$vt

foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
# the RVT synchronizer and clock-gate cells, and the port driver of the constraints
if {$vt ne "RVT"} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
read_liberty $out/partitions.lib
read_verilog $out/fce_top.v
link_design fce_top
set ::env(SIGNOFF_MODE) func
read_sdc constraints/fce_top.sdc

set flops [get_cells -filter "ref_name =~ DFF*"]
set partition_outputs [get_pins -of_objects [get_cells {u_order u_lane*}] -filter "direction == output"]

puts "== worst endpoints among the top's flops"
report_checks -to $flops -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

puts "== worst path among the top's flops"
report_checks -to $flops -path_delay max -digits 1

puts "== cb compare into the waiting bits and cb_stall"
report_checks -from [get_cells {*cb_address_q* *probe_address*}] -to [get_cells {*waiting* *cb_stall*}] -path_delay max -digits 1 -format end

puts "== dispatch capture into the entries"
report_checks -from [get_cells *held_*] -to $flops -path_delay max -digits 1 -format end

puts "== partition outputs into the top's flops"
report_checks -from $partition_outputs -to $flops -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

puts "== hold among the top's flops, before hold repair"
report_checks -to $flops -path_delay min -group_path_count 5 -format end
