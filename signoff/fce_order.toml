include = "signoff/fce_order.limits.toml"
design = "designs/fce_order.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fce_order/base/1_2_yosys.v"
# the routed database after its ECO round (make order-eco)
odb = "build/flow/results/asap7/fce_order/eco/6_final.odb"
gds = "build/flow/results/asap7/fce_order/eco/6_final.gds"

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
# the metadata axi ports keep 45% of the period between pin and register, the
# ports to the lanes and the top's logic 25%
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = "lreq_*"
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "disp_*"
modes = ["func"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "done*"
modes = ["func"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = "order_idle"
modes = ["func"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "line_passed"
modes = ["func"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "oerr_*"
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

# the metadata port reads and writes whole 64-byte lines as two-beat bursts of
# one ID, so the line offset, the ID and the length are constants
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "oerr_addr[0]", "oerr_addr[1]", "oerr_addr[2]", "oerr_addr[3]", "oerr_addr[4]", "oerr_addr[5]",
  "axi_arid[0]", "axi_arid[1]", "axi_arid[2]", "axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "metadata lines are 64-byte aligned and move as two-beat bursts of ID 0"

[[allow]]
what = "unread_input"
names = ["axi_rid[0]", "axi_rid[1]", "axi_rid[2]", "axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_rlast"]
reason = "every transfer carries ID 0 and returns in order, and the read beats are counted, so the IDs and the last flag add nothing"

# rst_n is asynchronous and enters only the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "fce_reset_sync asserts asynchronously and releases through two stages"
