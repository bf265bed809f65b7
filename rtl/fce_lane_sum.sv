module fce_lane_sum #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  // parallel-prefix carries, so the sum is log2(WIDTH) levels deep
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  assign propagate = augend ^ addend;
  assign group_generate[0] = augend & addend;
  assign group_propagate[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_combine
        localparam int J = ((i >> level) << level) - 1;

        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);
        if (level < LEVELS - 1) begin : g_more
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
        end
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        if (level < LEVELS - 1) begin : g_more
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
