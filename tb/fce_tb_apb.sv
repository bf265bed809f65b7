`timescale 1ns/1ps

module fce_tb_apb (
  input  logic pclk,
  input  logic presetn,
  output logic [11:0] paddr,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [31:0] pwdata,
  output logic [3:0] pstrb,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);

  // cycles of pready low tolerated in an access phase, raised only around a reset of the pclk domain
  int wait_limit = 0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int waited = 0;
    paddr <= address;
    pwrite <= write;
    pwdata <= write ? data : 32'd0;
    pstrb <= write ? strobe : 4'd0;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waited++;
      if (waited == wait_limit + 1)
        fce_tb.fail($sformatf("pready low in the access phase of %s to %h", write ? "a write" : "a read", address));
      if (waited > wait_limit + 200)
        break;
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pstrb <= 4'd0;
  endtask

  // back-to-back accesses: each setup phase follows the previous access phase with psel held high
  task automatic chain(input bit writes [$], input logic [11:0] addresses [$], input logic [31:0] values [$],
                       output logic [31:0] read_data [$], output bit errors [$]);
    read_data.delete();
    errors.delete();
    @(posedge pclk);
    foreach (addresses[i]) begin
      int waited = 0;
      paddr <= addresses[i];
      pwrite <= writes[i];
      pwdata <= writes[i] ? values[i] : 32'd0;
      pstrb <= writes[i] ? 4'hf : 4'd0;
      psel <= 1'b1;
      penable <= 1'b0;
      @(posedge pclk);
      penable <= 1'b1;
      do begin
        @(posedge pclk);
        waited++;
      end while (!pready && waited < 200);
      if (!pready)
        fce_tb.fail($sformatf("pready low in a back-to-back access to %h", addresses[i]));
      read_data.push_back(prdata);
      errors.push_back(pslverr);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pstrb <= 4'd0;
  endtask

  // no access completes while the pclk domain is in reset
  int reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      reset_edges++;
      if (reset_edges >= 2 && pready)
        fce_tb.fail("apb_pready high while presetn is low");
    end else begin
      reset_edges = 0;
    end
  end

  // judged in the middle of the cycle, where the bus and the completer's registers are settled
  always @(negedge pclk) begin
    if (pslverr && !(psel && penable))
      fce_tb.fail($sformatf("apb_pslverr high outside an access phase (psel %0d, penable %0d, paddr %h)", psel, penable,
                            paddr));
  end

  // requests from the test sequence are served one at a time
  event request;
  event complete;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  bit request_at_once = 1'b0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;

  initial begin
    forever begin
      @(request);
      if (!request_at_once)
        @(posedge pclk);
      access(request_write, request_address, request_data, request_strobe, result_data, result_error);
      ->complete;
    end
  end

endmodule
