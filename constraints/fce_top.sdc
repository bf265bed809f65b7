# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# mode
# sign-off names its mode (func, shift); the implementation flow names none
# and leaves scan_en and scan_mode free, so that shift paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period 943.0
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
set pclk_period 10000.0
if {$mode eq "shift"} {
  set clk_period 10000.0
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock domain crossings
# every crossing between pclk and clk ends in a synchronizer or is qualified
# by a synchronized flag; the bound keeps a multi-bit crossing (Gray count,
# configuration copy, error address) within one clk period of skew
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode
if {$mode eq "func"} {
  # scan is off in function
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # shift holds the enable and takes every reset from the reset pins
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets outside the die, against each clock's mean arrival
set outside [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
proc fce_budget {share} {
  # shift times every port at half of its 10 ns period
  upvar 1 mode mode clk_period clk_period
  if {$mode eq "shift"} {
    return [expr {0.5 * $clk_period}]
  }
  return [expr {$share * $clk_period}]
}

# lane axi managers
set budget [fce_budget 0.53]
set inputs [get_ports -filter {direction == input} {lane*_axi_*}]
set outputs [get_ports -filter {direction == output} {lane*_axi_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# metadata axi manager
set budget [fce_budget 0.4452]
set inputs [get_ports -filter {direction == input} {meta_axi_*}]
set outputs [get_ports -filter {direction == output} {meta_axi_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# color-backend write-address monitor
set budget [fce_budget 0.4028]
set inputs [get_ports {cb_aw_valid cb_aw_ready cb_aw_addr[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [get_ports cb_stall]
set_output_delay {*}$outside -min 0 [get_ports cb_stall]

# apb register port and interrupt, 5 ns of pclk
set inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_side -max 5000 $inputs
set_input_delay {*}$apb_side -min 0 $inputs
set_output_delay {*}$apb_side -max 5000 $outputs
set_output_delay {*}$apb_side -min 0 $outputs

# resets
set budget [fce_budget 0.5]
# the delays count from the clocks' edges, not from registers at the mean, so
# that the release bounds below, which ignore clock latency, see no tree
set_input_delay -clock clk -max $budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 5000 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# both resets are asynchronous and each synchronizer retimes the release,
# which must reach every synchronizer within one period of its clock, so that
# every level leaves reset on the same edge. The partitions' views model rst_n
# by the path to their own synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
  -to [get_pins {u_reset_sync.u_stage1/SETN u_reset_sync.u_stage2/RESETN u_lane*/rst_n u_order/rst_n}]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] \
  -to [get_pins {u_preset_sync.u_stage1/SETN u_preset_sync.u_stage2/RESETN}]
# through the test-mode bypass the resets reach every flop directly, and they
# change only between patterns at the 10 ns shift clock
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan, chains 0 to 10 on clk and chain 11 on pclk
set budget [expr {0.5 * $clk_period}]
set inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$apb_side -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_side -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[11]}]
if {$mode eq "flow"} {
  # scan_en and scan_mode change only between 10 ns shift cycles, so the flow
  # gives their paths ten clk cycles for setup and keeps hold at the launch edge
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
  # the clk to pclk bound would take precedence over the multicycle on the
  # enables' paths into the register port, so they get a bound of their own
  set_max_delay -ignore_clock_latency [expr {10 * $clk_period}] \
    -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
}
