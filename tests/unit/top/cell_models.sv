// the kit's UDP model of DFFASRHQNx1 lets fce_reset_sync release one edge early under Verilator,
// so behavioural models stand in for the two cells that the RTL instantiates
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);
  // SETN clears QN (Q = 1), RESETN presets QN (Q = 0)
  logic q;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) q <= 1'b1;
    else if (!RESETN) q <= 1'b0;
    else q <= D;
  end
  assign QN = ~q;
endmodule
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
