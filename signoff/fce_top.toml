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

# the bench must catch PROGRESS showing an earlier walk's count after START
[[fault]]
name = "progress_after_start"
patch = "tests/faults/progress_after_start.patch"
fails = "bench"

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

# the in-flight match compares tile addresses, and registers are whole words
[[allow]]
what = "unread_input"
names = ["cb_aw_addr[0]", "cb_aw_addr[1]", "cb_aw_addr[2]", "cb_aw_addr[3]", "cb_aw_addr[4]", "cb_aw_addr[5]", "cb_aw_addr[6]", "cb_aw_addr[7]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "a tile covers 256 bytes, so the match compares address bits 63 to 8, and every register is a 32-bit word, so the APB byte offset is not decoded"

# clock-domain crossings between clk and pclk, and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2"]
modes = ["func"]
reason = "fce_reset_sync asserts asynchronously and releases through two stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.u_stage1", "u_preset_sync.u_stage2"]
modes = ["func"]
reason = "the APB side's own fce_reset_sync asserts asynchronously and releases through two stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n", "u_order.rst_n"]
modes = ["func"]
reason = "each partition retimes rst_n in its own fce_reset_sync, whose crossing is judged at the partition's level"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.ack", "u_handshake.active", "u_registers.req", "u_registers.seen", "u_status.error_flags",
  "u_status.progress_gray", "u_status.progress_count[24]"]
reason = "request and acknowledge of the start handshake, the sticky error flags and the Gray-coded progress count, each bit through fce_sync; synthesis merges the Gray count's top bit with the binary count's"

# error report acknowledge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.flags_taken"]
reason = "acknowledge of the four-phase error report: the pclk side raises flags_taken when it takes the report on error_flags and drops it once the synchronized flags are all low, and the clk side sees it through fce_sync u_status.u_taken_sync before it clears the flags or offers the next report"

[[crossing]]
scheme = "qualified"
from = ["u_registers.height", "u_registers.pitch", "u_registers.width", "u_registers.meta_high", "u_registers.meta_low",
  "u_registers.surface_high", "u_registers.surface_low", "u_registers.format", "u_registers.clear_high",
  "u_registers.clear_low"]
reason = "the surface registers are held while a walk runs, and the clk side copies them once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status.error_address", "u_handshake.result"]
reason = "the error address and the walk's result are held until the synchronized error flag or acknowledge has been seen on the pclk side"

# outputs tied inside a partition have no clock in its view
[[crossing]]
scheme = "static"
from = ["u_lane*.axi_araddr", "u_lane*.axi_awaddr", "u_lane*.axi_arlen", "u_lane*.axi_awlen", "u_order.axi_araddr",
  "u_order.axi_awaddr", "u_order.axi_arlen", "u_order.axi_awlen", "u_order.axi_arid", "u_order.axi_awid",
  "u_order.oerr_addr"]
reason = "only the bits that the partitions tie (line and tile offsets, burst lengths, IDs) reach here unclocked"

# partitions, with views written one corner a session
[[macro]]
name = "fce_lane"
lef = "$views/fce_lane.lef"
lib.slow = "$views/fce_lane_slow.lib"
lib.typical = "$views/fce_lane_typical.lib"
lib.fast = "$views/fce_lane_fast.lib"
gds = "build/flow/results/asap7/fce_lane/eco/6_final.gds"

[[macro]]
name = "fce_order"
lef = "$views/fce_order.lef"
lib.slow = "$views/fce_order_slow.lib"
lib.typical = "$views/fce_order_typical.lib"
lib.fast = "$views/fce_order_fast.lib"
gds = "build/flow/results/asap7/fce_order/eco/6_final.gds"

[[coverage.exclude]]
module = "fce_top_handshake"
text = ["default: state_next = CHECK"]
reason = "state_t names seven of the eight codes of state; rst loads CHECK and every case item moves to a named state, so no input sequence reaches code 7"
