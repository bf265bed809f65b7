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
if {$mode eq "shift"} {
  set clk_period 10000.0
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sector SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test mode
if {$mode eq "func"} {
  # scan is off in function
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # shift holds the enable and takes every reset from rst_n
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# every port is registered next to its pin; the axi ports face the top's port
# buffers a few um away and keep 40% of the period inside, and the ports that
# cross the channel keep 25%
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $clk_period}]
set axi_budget [expr {0.60 * $clk_period}]
if {$mode eq "shift"} {
  set axi_budget $budget
}

# configuration
set inputs [get_ports {cfg_format[*] cfg_clear[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# dispatch
set inputs [get_ports {disp_valid disp_slot[*] disp_tile_addr[*] disp_code[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# completion
set outputs [get_ports {done_valid done_slot[*] done_status[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# axi manager
set inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast
  axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set_input_delay {*}$outside -max $axi_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_rready
  axi_awvalid axi_awaddr[*] axi_awid[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set_output_delay {*}$outside -max $axi_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# reset
# the delay counts from the clock's edge, not from a register at the mean, so
# that the release bound below, which ignores clock latency, sees no tree
set_input_delay -clock clk -max $budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# rst_n is asynchronous and fce_reset_sync retimes its release; the release
# must reach the synchronizer within one period of the die pin, so that every
# level leaves reset on the same edge
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
  -to [get_pins {u_reset_sync.u_stage1/SETN u_reset_sync.u_stage2/RESETN}]
# through the test-mode bypass rst_n resets every flop directly, and it changes
# only between patterns at the 10 ns shift clock
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan
set scan_budget $budget
if {$mode eq "shift"} {
  set scan_budget [expr {0.5 * $clk_period}]
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  # scan_en and scan_mode change only between 10 ns shift cycles, so the flow
  # gives their paths ten clk cycles for setup and keeps hold at the launch edge
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
}
