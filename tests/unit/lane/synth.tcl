yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/lane_rtl
set liberty {}
foreach vt {RVT LVT} {
  lappend liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_lib $lib_dir/fakeram_256x128.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

foreach lib $liberty {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

read_slang --top fce_lane rtl/fce_pkg.sv rtl/fce_reset_sync.sv {*}[lsort [glob rtl/fce_lane_*.sv]] \
  rtl/fce_sram_256x128.sv rtl/fce_lane.sv

hierarchy -check -top fce_lane
synth -flatten -top fce_lane

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
autoname t:DFF*

set abc_libs {}
foreach lib $liberty {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 943 {*}$abc_libs {*}$dont_use_args

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

set stat_libs {}
foreach lib [concat $liberty $sram_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr $out/fce_lane.v
