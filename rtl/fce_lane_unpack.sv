module fce_lane_unpack (
  input  logic wide,
  input  logic single,
  input  logic [127:0] words,
  input  logic [1:0][4:0] word_split,
  input  logic [1:0][3:0] half_split,
  input  logic [3:0][5:0] width,
  output logic [127:0] fields
);

  // lane masks: rgba8 bytes, rgba16f halves (channels 0-1 in even words,
  // 2-3 in odd words), r32 whole words
  logic [1:0][31:0] keep;
  logic [1:0][31:0] top;

  for (genvar parity = 0; parity < 2; parity++) begin : g_pattern
    for (genvar i = 0; i < 32; i++) begin : g_bit
      logic [5:0] width8;
      logic [5:0] width16;

      assign width8 = width[i/8];
      assign width16 = width[2*parity + i/16];
      assign keep[parity][i] = wide ? width16 > 6'(i % 16) : single ? width[0] > 6'(i) : width8 > 6'(i % 8);
      assign top[parity][i] = wide ? width16 == 6'(i % 16 + 1) : single ? width[0] == 6'(i + 1) : width8 == 6'(i % 8 + 1);
    end
  end

  // each word splits into halves, each half into bytes; a split of 16 or 8
  // leaves the word as it is
  for (genvar q = 0; q < 4; q++) begin : g_word
    logic [31:0] word;
    logic [15:0] upper;
    logic [31:0] spread;

    assign word = words[32*q +: 32];

    fce_lane_shift #(
      .IN_WIDTH(32),
      .OUT_WIDTH(16),
      .AMOUNT_BITS(5)
    ) u_half (
      .data(word),
      .amount(word_split[q%2]),
      .result(upper)
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [15:0] half;
      logic [7:0] byte_upper;

      assign half = h == 0 ? word[15:0] : upper;

      fce_lane_shift #(
        .IN_WIDTH(16),
        .OUT_WIDTH(8),
        .AMOUNT_BITS(4)
      ) u_byte (
        .data(half),
        .amount(half_split[h]),
        .result(byte_upper)
      );

      assign spread[16*h +: 16] = {byte_upper, half[7:0]};
    end

    // the field's top bit is flipped here and taken back off the base in the add
    assign fields[32*q +: 32] = keep[q%2] & (spread ^ top[q%2]);
  end

endmodule
