module fce_order_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic any
);

  localparam int LEVELS = $clog2(WIDTH);

  // inclusive prefix or, log depth
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_merge
        assign prefix[level+1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign grant[0] = request[0];
  assign grant[WIDTH-1:1] = request[WIDTH-1:1] & ~prefix[LEVELS][WIDTH-2:0];
  assign any = prefix[LEVELS][WIDTH-1];

  // binary index of the grant
  for (genvar index_bit = 0; index_bit < LEVELS; index_bit++) begin : g_index
    logic [WIDTH-1:0] mask;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_mask
      assign mask[bit_index] = ((bit_index >> index_bit) & 1) == 1;
    end
    assign index[index_bit] = |(grant & mask);
  end

endmodule
