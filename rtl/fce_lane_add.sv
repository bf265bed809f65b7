module fce_lane_add (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  input  logic [3:1] cut,
  output logic [31:0] sum
);

  // parallel-prefix carries; cut[k] stops the carry into bit 8k
  logic [31:0] propagate;
  logic [5:0][31:0] group_generate;
  logic [4:0][31:0] group_propagate;

  assign propagate = augend ^ addend;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    if (i % 8 == 7 && i < 31) begin : g_lane_top
      assign group_generate[0][i] = augend[i] & addend[i] & ~cut[i/8 + 1];
      assign group_propagate[0][i] = propagate[i] & ~cut[i/8 + 1];
    end else begin : g_inner
      assign group_generate[0][i] = augend[i] & addend[i];
      assign group_propagate[0][i] = propagate[i];
    end
  end

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_combine
        localparam int J = ((i >> level) << level) - 1;

        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);
        if (level < 4) begin : g_more
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
        end
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        if (level < 4) begin : g_more
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign sum = propagate ^ {group_generate[5][30:0], 1'b0};

endmodule
