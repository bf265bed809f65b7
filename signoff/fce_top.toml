include = ["signoff/fce_top.limits.toml", "signoff/fce_top.sources.toml"]
design = "design.json"
patience = 8

# the partitions' views: routed for sign-off, placed for the early run in CI
[vars]
views = "build/top_views_final"

[files]
synth = "build/flow/results/asap7/fce_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fce_top/base/6_final.odb"
gds = "build/flow/results/asap7/fce_top/base/6_final.gds"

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

# partitions, with views written one corner a session
[[macro]]
name = "fce_lane"
lef = "$views/fce_lane.lef"
lib.slow = "$views/fce_lane_slow.lib"
lib.typical = "$views/fce_lane_typical.lib"
lib.fast = "$views/fce_lane_fast.lib"
gds = "build/flow/results/asap7/fce_lane/base/6_final.gds"

[[macro]]
name = "fce_order"
lef = "$views/fce_order.lef"
lib.slow = "$views/fce_order_slow.lib"
lib.typical = "$views/fce_order_typical.lib"
lib.fast = "$views/fce_order_fast.lib"
gds = "build/flow/results/asap7/fce_order/base/6_final.gds"

[[coverage.exclude]]
module = "fce_top_handshake"
text = ["default: state_next = CHECK"]
reason = "state_t names seven of the eight codes of state; rst loads CHECK and every case item moves to a named state, so no input sequence reaches code 7"
