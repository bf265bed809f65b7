module fce_lane_slice (
  input  logic [255:0] window,
  input  logic [3:0][6:0] span,
  output logic [3:0][63:0] picked
);

  // word q lies in the 64 bits from 32 * j for the one span j set in span[q]
  for (genvar q = 0; q < 4; q++) begin : g_word
    always_comb begin
      picked[q] = '0;
      for (int j = 0; j < 7; j++)
        picked[q] = picked[q] | ({64{span[q][j]}} & window[32*j +: 64]);
    end
  end

endmodule
