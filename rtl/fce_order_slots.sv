module fce_order_slots
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // pick
  input  logic [LANES-1:0] allocate,
  input  logic [LINE_SLOT_BITS-1:0] line,
  input  logic line_done,
  input  logic [LINE_SLOT_BITS-1:0] done_line,
  output logic [LANES-1:0] lane_free,
  output logic [LANES-1:0][SLOT_BITS-1:0] lane_slot,

  // dispatch bus
  input  logic [LANES-1:0] disp_valid,
  input  logic [SLOT_BITS-1:0] disp_slot,
  input  logic [6:0] disp_index,
  input  logic [3:0] disp_code,

  // completions from the pin registers
  input  logic [LANES-1:0] done_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] done_slot,
  input  logic [LANES-1:0][1:0] done_status,

  // code restore of a failed tile
  output logic restore_read,
  output logic restore_write,
  output logic restore_half,
  output logic [LINE_SLOT_BITS-1:0] restore_line,
  output logic [5:0] restore_index,
  output logic [3:0] restore_code,
  input  logic restore_read_grant,
  input  logic restore_write_grant,

  // a line whose dispatched tiles are all released
  output logic clear_valid,
  output logic [LINE_SLOT_BITS-1:0] clear_line,

  output logic all_free
);

  localparam int ENTRIES = LANES * SLOTS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // slot table, entry lane * SLOTS + slot
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] restore_pending;
  logic [LINE_SLOT_BITS-1:0] line_of [ENTRIES];
  logic [6:0] index_of [ENTRIES];
  logic [2:0] class_of [ENTRIES];

  // completions
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] failed;
  logic [ENTRIES-1:0] disp_entry;
  logic [LINE_SLOTS-1:0] released_lines;

  always_comb begin
    released = '0;
    failed = '0;
    disp_entry = '0;
    released_lines = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (done_valid[lane]) begin
        if (done_status[lane] == DONE_OK) begin
          released[lane*SLOTS+int'(done_slot[lane])] = 1'b1;
          released_lines[line_of[lane*SLOTS+int'(done_slot[lane])]] = 1'b1;
        end else begin
          failed[lane*SLOTS+int'(done_slot[lane])] = 1'b1;
        end
      end
      if (disp_valid[lane]) begin
        disp_entry[lane*SLOTS+int'(disp_slot)] = 1'b1;
      end
    end
  end

  // lowest free slot of each lane
  // a slot released by the completion in the pin register is offered in the same cycle, which takes a
  // cycle off every reuse of a slot
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] lowest;
  logic [ENTRIES-1:0] taken;

  assign available = free | released;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fce_order_first #(
      .WIDTH(SLOTS)
    ) u_lowest (
      .request(available[lane*SLOTS+:SLOTS]),
      .grant(lowest[lane*SLOTS+:SLOTS]),
      .index(lane_slot[lane]),
      .any()
    );

    // lane_free stays off the find-first to keep the pick loop short
    assign lane_free[lane] = (|free[lane*SLOTS+:SLOTS]) || (done_valid[lane] && done_status[lane] == DONE_OK);
    assign taken[lane*SLOTS+:SLOTS] = lowest[lane*SLOTS+:SLOTS] & {SLOTS{allocate[lane]}};
  end

  // restore engine: read the half line, put the old code back, write it
  typedef enum logic [1:0] {
    RESTORE_IDLE,
    RESTORE_FETCH,
    RESTORE_READ,
    RESTORE_WRITE
  } restore_state_t;

  restore_state_t restore_state;
  logic [ENTRY_BITS-1:0] restore_entry;
  logic [ENTRY_BITS-1:0] restore_next;
  logic restore_any;
  logic restore_done;
  logic [ENTRIES-1:0] restore_clear;

  fce_order_first #(
    .WIDTH(ENTRIES)
  ) u_restore_first (
    .request(restore_pending),
    .grant(),
    .index(restore_next),
    .any(restore_any)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_state <= RESTORE_IDLE;
    end else begin
      case (restore_state)
        RESTORE_IDLE: begin
          if (restore_any) begin
            restore_state <= RESTORE_FETCH;
          end
        end
        RESTORE_FETCH: begin
          restore_state <= RESTORE_READ;
        end
        RESTORE_READ: begin
          if (restore_read_grant) begin
            restore_state <= RESTORE_WRITE;
          end
        end
        default: begin
          restore_state <= restore_write_grant ? RESTORE_IDLE : RESTORE_READ;
        end
      endcase
    end
  end

  logic [2:0] restore_class;

  always_ff @(posedge clk) begin
    if (restore_state == RESTORE_IDLE) begin
      restore_entry <= restore_next;
    end
    if (restore_state == RESTORE_FETCH) begin
      restore_line <= line_of[restore_entry];
      {restore_half, restore_index} <= index_of[restore_entry];
      restore_class <= class_of[restore_entry];
    end
  end

  assign restore_read = restore_state == RESTORE_READ;
  assign restore_write = restore_state == RESTORE_WRITE;
  assign restore_done = restore_write && restore_write_grant;
  assign restore_code = restore_class == 3'd1 ? CODE_CLEARED : {1'b1, restore_class - 3'd2};
  assign restore_clear = restore_done ? ENTRIES'(1) << restore_entry : '0;

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      restore_pending <= '0;
    end else begin
      free <= (available & ~taken) | restore_clear;
      restore_pending <= (restore_pending | failed) & ~restore_clear;
    end
  end

  // the line is written at allocation so that the release check never sees a stale entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (taken[entry]) begin
        line_of[entry] <= line;
      end
      if (disp_entry[entry]) begin
        index_of[entry] <= disp_index;
        class_of[entry] <= disp_code == CODE_CLEARED ? 3'd1 : disp_code[2:0] + 3'd2;
      end
    end
  end

  assign all_free = &free;

  // a waiting line is checked after one of its tiles is released
  logic [LINE_SLOTS-1:0] waiting;
  logic [LINE_SLOTS-1:0] dirty;
  logic [LINE_SLOTS-1:0] candidates;
  logic [LINE_SLOT_BITS-1:0] check_next;
  logic check_any;
  logic check_valid;
  logic [LINE_SLOT_BITS-1:0] check_line;
  logic [ENTRIES-1:0] check_match;
  logic check_compared;
  logic check_busy;
  logic [LINE_SLOT_BITS-1:0] compared_line;
  logic check_pass;
  logic [LINE_SLOTS-1:0] dirty_set;

  assign candidates = dirty & waiting;

  fce_order_first #(
    .WIDTH(LINE_SLOTS)
  ) u_check_first (
    .request(candidates),
    .grant(),
    .index(check_next),
    .any(check_any)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign check_match[entry] = !free[entry] && line_of[entry] == check_line;
  end

  // a slot freed between compare and pass only delays the line, since its release marks the line again
  assign check_pass = check_compared && waiting[compared_line] && !check_busy;
  assign clear_valid = check_pass;
  assign clear_line = compared_line;
  assign dirty_set = released_lines | (restore_done ? LINE_SLOTS'(1) << restore_line : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      dirty <= '0;
      check_valid <= 1'b0;
      check_compared <= 1'b0;
    end else begin
      waiting <= (waiting | (line_done ? LINE_SLOTS'(1) << done_line : '0))
                 & ~(check_pass ? LINE_SLOTS'(1) << compared_line : '0);
      // the chosen line is cleared a cycle later, and a release in between sets it again
      dirty <= (dirty & ~(check_valid ? LINE_SLOTS'(1) << check_line : '0)) | dirty_set;
      check_valid <= check_any;
      check_compared <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_line <= check_next;
    compared_line <= check_line;
    check_busy <= |check_match;
  end

  // allocation and release rules
  assert property (@(posedge clk) disable iff (rst) $onehot0(allocate));
  assert property (@(posedge clk) disable iff (rst) (taken & ~available) == '0);
  assert property (@(posedge clk) disable iff (rst) (released & (free | restore_pending)) == '0);

endmodule
