module fce_top_handshake (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic req,
  input  logic seen,
  output logic ack,
  output logic active,
  output logic result,

  input  logic [1:0] format,
  input  logic [63:0] clear,
  output logic [1:0] cfg_format,
  output logic [63:0] cfg_clear,

  output logic start,
  output logic load,
  input  logic walk_end,
  input  logic reported
);

  typedef enum logic [2:0] {
    CHECK,
    IDLE,
    LOAD,
    WALK,
    FINISH,
    ACK,
    RELEASE
  } state_t;

  // kept in its binary code: ack and active are registers of their own that
  // cross into pclk, and a one-hot recoding by synthesis leaves the netlist's
  // state registers without a partner in this code for the equivalence proof
  (* fsm_encoding = "none" *)
  state_t state;
  state_t state_next;

  logic req_sync;
  logic seen_sync;

  fce_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  fce_sync u_seen_sync (
    .clk(clk),
    .d(seen),
    .q(seen_sync)
  );

  // the req synchronizer has no reset, so it is valid out of reset; CHECK watches it for
  // three cycles so that a request raised late in a short reset pulse is also aborted
  logic [1:0] check_count;
  logic check_over;

  assign check_over = (check_count == 2'd2);

  always_comb begin
    state_next = state;
    case (state)
      CHECK: begin
        if (req_sync) begin
          state_next = FINISH;
        end else if (check_over) begin
          state_next = IDLE;
        end
      end
      IDLE: if (req_sync) state_next = LOAD;
      LOAD: state_next = WALK;
      WALK: if (walk_end & reported) state_next = FINISH;
      FINISH: state_next = ACK;
      ACK: if (seen_sync) state_next = RELEASE;
      RELEASE: if (~seen_sync) state_next = IDLE;
      default: state_next = CHECK;
    endcase
  end

  assign start = (state == IDLE) & req_sync;
  assign load = (state == LOAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CHECK;
      check_count <= '0;
      ack <= 1'b0;
      active <= 1'b0;
    end else begin
      state <= state_next;
      check_count <= check_count + {1'b0, ~check_over};
      ack <= (state_next == ACK);
      // high from one edge after the configuration copy until RELEASE; an abort out of CHECK
      // copied nothing and keeps it low
      active <= (state_next == WALK) | active & ((state_next == FINISH) | (state_next == ACK));
    end
  end

  // result is settled one cycle before ack rises
  always_ff @(posedge clk) begin
    if (state_next == FINISH) begin
      result <= (state == CHECK);
    end
  end

  // configuration copy, stable while req is high
  logic copy_clk;

  fce_clock_gate u_copy_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cfg_clear <= clear;
  end

  // the format reaches the partitions out of reset, so it has a known value before the first walk
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_format <= '0;
    end else if (start) begin
      cfg_format <= format;
    end
  end

endmodule
