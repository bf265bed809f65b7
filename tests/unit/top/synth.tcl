yosys -import

# the top's own logic, with the partitions as black boxes, mapped to one threshold voltage (FCE_VT)
set vt [expr {[info exists ::env(FCE_VT)] ? $::env(FCE_VT) : "LVT"}]
set tag [string index $vt 0]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/top_rtl/estimate/$vt
file mkdir $out
set liberty [list \
  $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

foreach lib $liberty {
  read_liberty -lib $lib
}
# the RTL instantiates the RVT synchronizer and clock-gate cells
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# only the partitions' port lists are read, into empty modules that stay black boxes
foreach partition {fce_lane fce_order} {
  set source [open rtl/$partition.sv]
  set text [read $source]
  close $source
  set end [string first "\n);" $text]
  set shell [open $out/$partition.sv w]
  puts $shell "[string range $text 0 [expr {$end + 3}]]\nendmodule"
  close $shell
}

read_slang -D SYNTHESIS --top fce_top --empty-blackboxes \
  rtl/fce_pkg.sv rtl/fce_sync.sv rtl/fce_reset_sync.sv rtl/fce_top_clock_gate.sv \
  rtl/fce_top_registers.sv rtl/fce_top_handshake.sv rtl/fce_top_sequencer.sv \
  rtl/fce_top_table.sv rtl/fce_top_status.sv rtl/fce_top.sv $out/fce_order.sv $out/fce_lane.sv

hierarchy -check -top fce_top
write_json $out/blackboxes.json
exec python3 tests/unit/top/partition_shells.py $out/blackboxes.json $out/partitions.lib
synth -flatten -top fce_top -run :fine
synth -flatten -top fce_top -run fine:
chformal -remove
yosys rename -wire
opt -purge

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# the same mapping script, driver and load as the ORFS synthesis step, with no adder map
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constr "set_load 3.898"
close $constr

set abc_libs {}
foreach lib $liberty {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 943 -constr $out/abc.constr {*}$abc_libs {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

set stat_libs {}
foreach lib $liberty {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
write_verilog -noattr -noexpr $out/fce_top.v
