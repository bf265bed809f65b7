package fce_pkg;

  // sizing
  localparam int TABLE_DEPTH = 32;
  localparam int LANES = 4;
  localparam int SLOTS = TABLE_DEPTH / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LINE_SLOTS = 64;
  localparam int LINE_SLOT_BITS = $clog2(LINE_SLOTS);
  localparam int SECTORS_PER_SLOT = 2 ** $clog2(256 / SLOTS + 1) / 2;
  localparam int SECTOR_BITS = $clog2(SECTORS_PER_SLOT);

  // surface formats
  localparam logic [1:0] FORMAT_RGBA8 = 2'd0;
  localparam logic [1:0] FORMAT_RGBA16F = 2'd1;
  localparam logic [1:0] FORMAT_R32 = 2'd2;

  // metadata codes
  localparam logic [3:0] CODE_EXPANDED = 4'h0;
  localparam logic [3:0] CODE_CLEARED = 4'h1;
  localparam logic [3:0] CODE_COMPRESSED = 4'h8;

  // completion status
  localparam logic [1:0] DONE_OK = 2'd0;
  localparam logic [1:0] DONE_READ_ERROR = 2'd1;
  localparam logic [1:0] DONE_WRITE_ERROR = 2'd2;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;

endpackage
