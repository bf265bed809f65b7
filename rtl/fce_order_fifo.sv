module fce_order_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH)-1:0] head_index,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0] tail_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
    end else begin
      head_index <= head_index + INDEX_BITS'(pop);
      tail_index <= tail_index + INDEX_BITS'(push);
      count <= count + $bits(count)'(push) - $bits(count)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail_index] <= push_data;
    end
  end

  assign head = entries[head_index];

endmodule
