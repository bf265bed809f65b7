yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/order_rtl
set liberty [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set sram_lib $lib_dir/fakeram7_64x256.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

foreach lib $liberty {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

read_slang --ignore-assertions --top fce_order \
  rtl/fce_pkg.sv rtl/fce_reset_sync.sv rtl/fce_order_first.sv rtl/fce_order_fifo.sv \
  rtl/fce_order_pick.sv rtl/fce_order_slots.sv rtl/fce_sram_64x256.sv rtl/fce_order.sv

hierarchy -check -top fce_order
synth -flatten -top fce_order

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args

# the same mapping script, driver and load as the ORFS synthesis step
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr

set abc_libs {}
foreach lib $liberty {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 943 -constr $out/abc.constr {*}$abc_libs {*}$dont_use_args

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

set stat_libs {}
foreach lib [concat $liberty $sram_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr $out/fce_order.v
