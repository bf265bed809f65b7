module fce_lane_slice (
  input  logic [1535:0] tile,
  input  logic [11:0] select_low,
  input  logic [11:0] select_high,
  input  logic [3:0][7:0] start,
  output logic [127:0] words
);

  // two 128-bit chunks from one-hot selects, then a 32-bit slice per word start
  logic [127:0] low;
  logic [127:0] high;

  always_comb begin
    low = '0;
    high = '0;
    for (int i = 0; i < 12; i++) begin
      low = low | ({128{select_low[i]}} & tile[128*i +: 128]);
      high = high | ({128{select_high[i]}} & tile[128*i +: 128]);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_word
    fce_lane_shift #(
      .IN_WIDTH(256),
      .OUT_WIDTH(32),
      .AMOUNT_BITS(8)
    ) u_shift (
      .data({high, low}),
      .amount(start[q]),
      .result(words[32*q +: 32])
    );
  end

endmodule
