module fce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2;

  // the kit's QN-only flops: SETN clears QN, RESETN presets it
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(stage2)
  );

  // in test mode the reset comes from the pin
  assign rst = scan_mode ? ~rst_n : stage2;

endmodule
