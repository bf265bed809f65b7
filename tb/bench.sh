#!/bin/bash
# usage: tb/bench.sh [faults | PLUSARGS...]
set -u
cd "$(dirname "$0")/.."
out=${BENCH_DIR:-build/bench}
mkdir -p "$out"

runs=(
  "+test=basic"
  "+test=formats"
  "+test=cleared"
  "+test=errors"
  "+test=hazard"
  "+test=clk_reset"
  "+test=pclk_reset"
  "+test=regs"
  "+test=workload"
  "+test=rate"
  "+test=rate_pick"
  "+test=basic +seed=2 +ready_percent=30 +read_latency=80 +write_latency=60"
  "+test=basic +seed=3 +case=rgba16f"
  "+test=basic +seed=4 +case=errors"
  "+test=hazard +case=hazard_rgba16f"
  "+test=clear_walk"
  "+test=preset_walk"
  "+test=preset_clk_walk"
  "+test=progress_start"
)
period=0.9804

# With the kit's cell models (UDP tables) Verilator releases the reset synchronizer at the
# first edge after rst_n rises, so local builds use these behavioral models instead.
cat > "$out/cells.v" <<'CELLS'
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS

build() {
  local dir=$1
  shift
  verilator --binary --timing -Wno-fatal --top-module fce_tb -Irtl -Mdir "$dir" -j 4 \
    --output-split 4000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -o fce_tb \
    rtl/fce_pkg.sv $(ls rtl/*.sv | grep -v fce_pkg.sv) models/*.v "$@" "$out/cells.v" \
    > "$dir.log" 2>&1 || { grep %Error "$dir.log" | head -20; echo "build failed, see $dir.log"; exit 1; }
}

# one run: the verdict is the last line before Verilator's closing report
run() {
  local binary=$1 log=$2
  shift 2
  local start=$(date +%s%N)
  timeout 120 "$binary" "$@" +period_ns=$period > "$log" 2>&1
  local milliseconds=$((($(date +%s%N) - start) / 1000000))
  local verdict=$(grep -v '^- ' "$log" | tail -1)
  printf '%-72s %4d ms  %s\n' "$*" "$milliseconds" "$verdict"
  [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
}

if [ "${1:-}" != faults ]; then
  # runs named on the command line replace the list
  [ $# -gt 0 ] && runs=("$@")
  build "$out/obj" tb/*.sv
  passed=0
  failed=0
  for index in "${!runs[@]}"; do
    if run "$out/obj/fce_tb" "$out/run$((index + 1)).log" ${runs[$index]}; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# fault set: a wrapper named fce_top puts the fault chosen by +fault=N on the outputs of
# the real top, renamed fce_top_core
fault_dir=$out/faults
mkdir -p "$fault_dir"
sed 's/^module fce_top\b/module fce_top_core/' rtl/fce_top.sv > "$fault_dir/fce_top_core.sv"
axi_ports() {
  for port in meta lane0 lane1 lane2 lane3; do
    p=${port}_axi
    cat <<PORTS
  output logic ${p}_arvalid, input logic ${p}_arready, output logic [63:0] ${p}_araddr,
  output logic [3:0] ${p}_arid, output logic [7:0] ${p}_arlen,
  input logic ${p}_rvalid, output logic ${p}_rready, input logic [255:0] ${p}_rdata,
  input logic [3:0] ${p}_rid, input logic [1:0] ${p}_rresp, input logic ${p}_rlast,
  output logic ${p}_awvalid, input logic ${p}_awready, output logic [63:0] ${p}_awaddr,
  output logic [3:0] ${p}_awid, output logic [7:0] ${p}_awlen,
  output logic ${p}_wvalid, input logic ${p}_wready, output logic [255:0] ${p}_wdata, output logic ${p}_wlast,
  input logic ${p}_bvalid, output logic ${p}_bready, input logic [3:0] ${p}_bid, input logic [1:0] ${p}_bresp,
PORTS
  done
}
{
  cat <<'HEAD'
module fce_top (
  input logic clk, input logic rst_n, input logic pclk, input logic presetn,
  input logic [11:0] apb_paddr, input logic apb_psel, input logic apb_penable, input logic apb_pwrite,
  input logic [31:0] apb_pwdata, input logic [3:0] apb_pstrb, output logic [31:0] apb_prdata,
  output logic apb_pready, output logic apb_pslverr, output logic irq,
HEAD
  axi_ports
  cat <<'BODY'
  input logic cb_aw_valid, input logic cb_aw_ready, input logic [63:0] cb_aw_addr, output logic cb_stall,
  input logic scan_en, input logic scan_mode, input logic [11:0] scan_in, output logic [11:0] scan_out
);
  int fault = 0;
  initial void'($value$plusargs("fault=%d", fault));

  logic [31:0] core_prdata;
  logic core_pslverr;
  logic core_irq;
  logic core_stall;
  logic core_meta_rready;
  logic [63:0] core_meta_araddr;
  logic [63:0] core_meta_awaddr;
  logic [3:0] core_lane0_arid;
  logic [7:0] core_lane0_awlen;
  logic core_lane1_arvalid;
  logic core_lane1_awvalid;
  logic core_lane1_awready;
  logic [63:0] core_lane1_awaddr;
  logic [3:0] core_lane1_awid;
  logic [7:0] core_lane1_awlen;
  logic [75:0] held [$];
  longint held_at [$];
  logic held_valid = 1'b0;
  logic held_space = 1'b1;
  logic [75:0] held_head = '0;
  logic [255:0] core_lane2_wdata;
  logic [63:0] core_lane3_awaddr;

  logic stall_delayed = 1'b0;
  logic pslverr_last = 1'b0;
  int stall_run = 0;
  int beat = 0;
  int since_reset = 0;
  longint edges = 0;

  always @(posedge pclk)
    pslverr_last <= core_pslverr;

  always @(posedge clk) begin
    edges <= edges + 1;
    since_reset <= rst_n ? since_reset + 1 : 0;
    stall_delayed <= core_stall;
    stall_run <= core_stall ? stall_run + 1 : 0;
    if (lane2_axi_wvalid && lane2_axi_wready)
      beat <= lane2_axi_wlast ? 0 : beat + 1;
    if (fault == 16 && rst_n) begin
      if (lane1_axi_awvalid && lane1_axi_awready) begin
        void'(held.pop_front());
        void'(held_at.pop_front());
      end
      if (core_lane1_awvalid && core_lane1_awready) begin
        held.push_back({core_lane1_awaddr, core_lane1_awid, core_lane1_awlen});
        held_at.push_back(edges);
      end
    end
    held_valid <= held.size() > 0 && edges + 1 >= held_at[0] + 40;
    held_space <= held.size() < 15;
    held_head <= held.size() > 0 ? held[0] : 76'd0;
  end

  fce_top_core core (
    .apb_prdata(core_prdata),
    .apb_pslverr(core_pslverr),
    .irq(core_irq),
    .cb_stall(core_stall),
    .meta_axi_rready(core_meta_rready),
    .meta_axi_araddr(core_meta_araddr),
    .meta_axi_awaddr(core_meta_awaddr),
    .lane0_axi_arid(core_lane0_arid),
    .lane0_axi_awlen(core_lane0_awlen),
    .lane1_axi_arvalid(core_lane1_arvalid),
    .lane1_axi_awvalid(core_lane1_awvalid),
    .lane1_axi_awready(core_lane1_awready),
    .lane1_axi_awaddr(core_lane1_awaddr),
    .lane1_axi_awid(core_lane1_awid),
    .lane1_axi_awlen(core_lane1_awlen),
    .lane2_axi_wdata(core_lane2_wdata),
    .lane3_axi_awaddr(core_lane3_awaddr),
    .*
  );

  always_comb begin
    apb_prdata = core_prdata;
    apb_pslverr = core_pslverr;
    irq = core_irq;
    cb_stall = core_stall;
    meta_axi_rready = core_meta_rready;
    meta_axi_araddr = core_meta_araddr;
    meta_axi_awaddr = core_meta_awaddr;
    lane0_axi_arid = core_lane0_arid;
    lane0_axi_awlen = core_lane0_awlen;
    lane1_axi_arvalid = core_lane1_arvalid;
    lane1_axi_awvalid = core_lane1_awvalid;
    core_lane1_awready = lane1_axi_awready;
    lane1_axi_awaddr = core_lane1_awaddr;
    lane1_axi_awid = core_lane1_awid;
    lane1_axi_awlen = core_lane1_awlen;
    lane2_axi_wdata = core_lane2_wdata;
    lane3_axi_awaddr = core_lane3_awaddr;
    case (fault)
      1: cb_stall = core_stall & (since_reset < 40);
      2: cb_stall = 1'b1;
      3: cb_stall = core_stall & !(stall_run == 6 && since_reset > 40);
      4: cb_stall = since_reset > 40 ? stall_delayed : core_stall;
      5: lane0_axi_awlen = core_lane0_awlen + 8'd1;
      6: meta_axi_rready = core_meta_rready & (edges % 5 != 0);
      7: lane2_axi_wdata = core_lane2_wdata ^ (beat == 3 ? 256'd1 : 256'd0);
      8: irq = ~core_irq;
      9: apb_pslverr = 1'b0;
      10: lane1_axi_arvalid = core_lane1_arvalid | ~rst_n;
      11: meta_axi_awaddr = core_meta_awaddr + 64'd64;
      12: lane3_axi_awaddr = core_lane3_awaddr ^ 64'h800;
      13: apb_prdata = core_prdata ^ 32'h2;
      14: lane0_axi_arid = 4'd0;
      15: meta_axi_araddr = core_meta_araddr ^ 64'h40;
      16: begin
        // addresses wait in a queue for forty cycles while the data goes ahead
        core_lane1_awready = held_space;
        lane1_axi_awvalid = held_valid;
        {lane1_axi_awaddr, lane1_axi_awid, lane1_axi_awlen} = held_head;
      end
      17: meta_axi_araddr = core_meta_araddr & ~(64'd1 << 54);
      18: apb_pslverr = core_pslverr | pslverr_last;
      19: cb_stall = core_stall | (scan_mode && rst_n && since_reset < 4);
      default: ;
    endcase
  end
endmodule
BODY
} > "$fault_dir/fce_top_fault.sv"

sources=()
for file in rtl/*.sv; do
  [ "$file" = rtl/fce_top.sv ] || [ "$file" = rtl/fce_pkg.sv ] || sources+=("$file")
done
verilator --binary --timing -Wno-fatal --top-module fce_tb -Irtl -Mdir "$fault_dir/obj" -j 4 \
  --output-split 4000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -o fce_tb \
  rtl/fce_pkg.sv "${sources[@]}" "$fault_dir/fce_top_core.sv" "$fault_dir/fce_top_fault.sv" models/*.v tb/*.sv \
  "$out/cells.v" > "$fault_dir/build.log" 2>&1 || { grep %Error "$fault_dir/build.log" | head; exit 1; }

# fault 17 runs the workload at latencies whose figure passes, so that only the line order can catch it
faults=(
  "1|+test=hazard|cb_stall never high once out of reset"
  "2|+test=hazard|cb_stall always high"
  "3|+test=hazard|cb_stall drops for one cycle in a long stall"
  "4|+test=hazard|cb_stall one cycle late"
  "5|+test=basic|lane0 awlen one too long"
  "6|+test=basic|metadata rready low every fifth cycle"
  "7|+test=basic|one bit of lane2 write data flipped"
  "8|+test=regs|irq inverted"
  "9|+test=regs|pslverr never set"
  "10|+test=clk_reset|lane1 arvalid high in reset"
  "11|+test=basic|metadata rewrite to the next line"
  "12|+test=basic|lane3 write to another tile"
  "13|+test=regs|prdata bit 1 flipped"
  "14|+test=basic|lane0 reads all with ID 0"
  "15|+test=basic|metadata lines read out of order"
  "16|+test=basic|lane1 write address after its data"
  "17|+test=workload +read_latency=4 +write_latency=4|metadata read address bit 54 low"
  "18|+test=regs|pslverr held a cycle past the access"
  "19|+test=clk_reset|cb_stall released late in scan mode"
  "0|+test=basic|no fault"
)
caught=0
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r number test description <<< "$entry"
  log=$fault_dir/fault$number.log
  timeout 120 "$fault_dir/obj/fce_tb" $test +fault=$number +period_ns=$period > "$log" 2>&1
  verdict=$(grep -v '^- ' "$log" | tail -1)
  first=$(grep -m1 '^FAIL' "$log" | cut -c1-150)
  if [ "$number" = 0 ]; then
    [ "$verdict" = "BENCH PASS" ] && caught=$((caught + 1)) || missed=$((missed + 1))
    printf '%2s %-44s %s\n' "$number" "$description" "$verdict"
  elif [ "$verdict" = "BENCH PASS" ]; then
    missed=$((missed + 1))
    printf '%2s %-44s MISSED\n' "$number" "$description"
  else
    caught=$((caught + 1))
    printf '%2s %-44s %s\n' "$number" "$description" "$first"
  fi
done
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
