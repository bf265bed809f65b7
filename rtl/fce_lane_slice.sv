module fce_lane_slice (
  input  logic [255:0] window,
  input  logic [3:0][6:0] span,
  input  logic [3:0][4:0] fine,
  output logic [127:0] words
);

  // word q starts at 32 * j + fine[q] for the one span j set in span[q]
  for (genvar q = 0; q < 4; q++) begin : g_word
    logic [63:0] picked;

    always_comb begin
      picked = '0;
      for (int j = 0; j < 7; j++)
        picked = picked | ({64{span[q][j]}} & window[32*j +: 64]);
    end

    fce_lane_shift #(
      .IN_WIDTH(64),
      .OUT_WIDTH(32),
      .AMOUNT_BITS(5)
    ) u_shift (
      .data(picked),
      .amount(fine[q]),
      .result(words[32*q +: 32])
    );
  end

endmodule
