`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDPARAM -file "*rtl/fce_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fce_lane.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fce_lane_extract.sv" -match "*header_bits*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fce_lane_extract.sv" -match "*spaced*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fce_lane_extract.sv" -match "*next_beat*"
