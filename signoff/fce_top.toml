include = "signoff/fce_top.limits.toml"
design = "design.json"
patience = 8

[[mode]]
name = "func"
sdc = ["constraints/fce_top.sdc"]
vars = { CLK_PERIOD = "980.4" }

[[mode]]
name = "shift"
sdc = ["constraints/fce_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by the flow after placement"

[[macro]]
name = "fce_lane"

[[macro]]
name = "fce_order"

[[coverage.exclude]]
module = "fce_top_handshake"
text = ["default: state_next = CHECK"]
reason = "state_t names seven of the eight codes of state; rst loads CHECK and every case item moves to a named state, so no input sequence reaches code 7"
