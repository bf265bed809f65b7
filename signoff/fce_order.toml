include = "signoff/fce_order.limits.toml"
design = "designs/fce_order.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fce_order/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fce_order/base/6_final.odb"
gds = "build/flow/results/asap7/fce_order/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_order.sdc"]
vars = { CLK_PERIOD = "980.4" }

[[mode]]
name = "shift"
sdc = ["constraints/fce_order.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# partition ports keep 25% of the period between pin and register
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by the flow after placement"
