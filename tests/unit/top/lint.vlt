`verilator_config

// behavioural stand-ins for kit cells
lint_off -file "*tests/unit/top/cell_models.sv"
