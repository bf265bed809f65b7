`verilator_config

// kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN

// unused outputs of the shared find-first and queue blocks
lint_off -rule PINCONNECTEMPTY -file "*rtl/fce_order*.sv"

// scan chains are stitched by the flow after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/fce_order.sv" -match "*scan_*"

// package constants used by other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/fce_pkg.sv"
