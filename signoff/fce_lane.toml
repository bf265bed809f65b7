include = "signoff/fce_lane.limits.toml"
design = "designs/fce_lane.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fce_lane/base/1_2_yosys.v"
# the routed database after its ECO round (make lane-eco)
odb = "build/flow/results/asap7/fce_lane/eco/6_final.odb"
gds = "build/flow/results/asap7/fce_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_lane.sdc"]
vars = { CLK_PERIOD = "980.4" }

[[mode]]
name = "shift"
sdc = ["constraints/fce_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# the axi ports keep 40% of the period between pin and register, the ports
# that cross the channel 25%
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = "done_*"
modes = ["func"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "scan_*"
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

# tiles start on 256-byte boundaries, a compressed tile has at most 8 sectors,
# and a tile write is 8 or 16 beats, so these burst fields never change
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
  "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "tile addresses are 256-byte aligned, reads are 1 to 8 beats, and writes are 8 or 16 beats"

# rst_n is asynchronous and enters only the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "fce_reset_sync asserts asynchronously and releases through two stages"
