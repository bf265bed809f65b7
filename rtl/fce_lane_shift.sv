module fce_lane_shift #(
  parameter int IN_WIDTH = 256,
  parameter int OUT_WIDTH = 32,
  parameter int AMOUNT_BITS = 8
) (
  input  logic [IN_WIDTH-1:0] data,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [OUT_WIDTH-1:0] result
);

  // the largest step comes first, so that every later stage is only as wide
  // as the output still needs once unused bits are trimmed
  logic [IN_WIDTH-1:0] stage [AMOUNT_BITS+1];

  assign stage[AMOUNT_BITS] = data;

  for (genvar k = 0; k < AMOUNT_BITS; k++) begin : g_step
    assign stage[k] = amount[k] ? stage[k+1] >> (2 ** k) : stage[k+1];
  end

  assign result = stage[0][OUT_WIDTH-1:0];

endmodule
