module fce_top_registers #(
  parameter int PROGRESS_BITS = 25
) (
  input  logic pclk,
  input  logic rst,
  input  logic scan_en,

  input  logic [11:2] apb_word,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  output logic req,
  output logic seen,
  input  logic ack,
  input  logic active,
  input  logic result,

  output logic [63:8] surface_base,
  output logic [63:6] meta_base,
  output logic [31:8] pitch,
  output logic [15:0] width,
  output logic [15:0] height,
  output logic [1:0] format,
  output logic [63:0] clear,

  input  logic [4:0] error_flags,
  input  logic [63:0] error_address,
  output logic flags_taken,
  input  logic [PROGRESS_BITS-1:0] progress_gray
);

  localparam logic [31:0] ID_VALUE = 32'h4643_4501;

  // word offsets
  localparam logic [11:2] WORD_ID = 10'h000;
  localparam logic [11:2] WORD_CTRL = 10'h001;
  localparam logic [11:2] WORD_STATUS = 10'h002;
  localparam logic [11:2] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [11:2] WORD_SURFACE_BASE_LO = 10'h004;
  localparam logic [11:2] WORD_SURFACE_BASE_HI = 10'h005;
  localparam logic [11:2] WORD_META_BASE_LO = 10'h006;
  localparam logic [11:2] WORD_META_BASE_HI = 10'h007;
  localparam logic [11:2] WORD_SURFACE_PITCH = 10'h008;
  localparam logic [11:2] WORD_SURFACE_SIZE = 10'h009;
  localparam logic [11:2] WORD_FORMAT = 10'h00A;
  localparam logic [11:2] WORD_CLEAR_LO = 10'h00C;
  localparam logic [11:2] WORD_CLEAR_HI = 10'h00D;
  localparam logic [11:2] WORD_ERROR_ADDR_LO = 10'h010;
  localparam logic [11:2] WORD_ERROR_ADDR_HI = 10'h011;
  localparam logic [11:2] WORD_PROGRESS = 10'h012;

  logic busy;
  logic done;
  logic aborted;
  logic [4:0] errors;
  logic [4:0] errors_shown;
  logic hidden;
  logic [7:1] irq_enable;
  logic [63:0] error_address_held;
  logic [31:8] surface_low;
  logic [63:32] surface_high;
  logic [31:6] meta_low;
  logic [63:32] meta_high;
  logic [31:0] clear_low;
  logic [63:32] clear_high;
  logic [PROGRESS_BITS-1:0] progress;

  assign surface_base = {surface_high, surface_low};
  assign meta_base = {meta_high, meta_low};
  assign clear = {clear_high, clear_low};

  // synchronizers from the clk domain
  logic ack_sync;
  logic active_sync;
  logic [4:0] flags_sync;
  logic [4:0] flags_previous;
  logic [PROGRESS_BITS-1:0] gray_sync;

  fce_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  fce_sync u_active_sync (
    .clk(pclk),
    .d(active),
    .q(active_sync)
  );

  fce_sync #(.WIDTH(5)) u_flags_sync (
    .clk(pclk),
    .d(error_flags),
    .q(flags_sync)
  );

  fce_sync #(.WIDTH(PROGRESS_BITS)) u_progress_sync (
    .clk(pclk),
    .d(progress_gray),
    .q(gray_sync)
  );

  // address decode and read mux
  logic known;
  logic read_only;
  logic configuration;
  logic [31:0] read_data;

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    configuration = 1'b0;
    read_data = '0;
    case (apb_word)
      WORD_ID: begin
        read_only = 1'b1;
        read_data = ID_VALUE;
      end
      WORD_CTRL: ;
      WORD_STATUS: read_data[7:0] = {errors_shown, aborted, done, busy};
      WORD_IRQ_ENABLE: read_data[7:1] = irq_enable;
      WORD_SURFACE_BASE_LO: begin
        configuration = 1'b1;
        read_data[31:8] = surface_low;
      end
      WORD_SURFACE_BASE_HI: begin
        configuration = 1'b1;
        read_data = surface_high;
      end
      WORD_META_BASE_LO: begin
        configuration = 1'b1;
        read_data[31:6] = meta_low;
      end
      WORD_META_BASE_HI: begin
        configuration = 1'b1;
        read_data = meta_high;
      end
      WORD_SURFACE_PITCH: begin
        configuration = 1'b1;
        read_data[31:8] = pitch;
      end
      WORD_SURFACE_SIZE: begin
        configuration = 1'b1;
        read_data = {height, width};
      end
      WORD_FORMAT: begin
        configuration = 1'b1;
        read_data[1:0] = format;
      end
      WORD_CLEAR_LO: begin
        configuration = 1'b1;
        read_data = clear_low;
      end
      WORD_CLEAR_HI: begin
        configuration = 1'b1;
        read_data = clear_high;
      end
      WORD_ERROR_ADDR_LO: begin
        read_only = 1'b1;
        if (!hidden) begin
          read_data = error_address_held[31:0];
        end
      end
      WORD_ERROR_ADDR_HI: begin
        read_only = 1'b1;
        if (!hidden) begin
          read_data = error_address_held[63:32];
        end
      end
      WORD_PROGRESS: begin
        read_only = 1'b1;
        read_data[PROGRESS_BITS-1:0] = progress;
      end
      default: known = 1'b0;
    endcase
  end

  // decode in the setup phase, registered for the access phase
  // the port budget leaves no time for a path from paddr to prdata, so both outputs are registers
  logic setup;
  logic access;
  logic start_write;
  logic refused;
  logic write;
  logic start;

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable & apb_pready;
  assign start_write = (apb_word == WORD_CTRL) & apb_pstrb[0] & apb_pwdata[0];
  assign refused = ~known | apb_pwrite & (read_only | configuration & busy | start_write & (busy | (format == 2'd3)));
  assign write = access & apb_pwrite & ~apb_pslverr;
  assign start = write & start_write;

  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_pslverr <= setup & refused;
    end
  end

  logic read_clk;

  fce_clock_gate u_read_gate (
    .clk(pclk),
    .enable(setup),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= read_data;
  end

  // byte merge of the written word into the current contents
  logic [31:0] write_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_data[8*byte_index +: 8] = apb_pstrb[byte_index] ? apb_pwdata[8*byte_index +: 8] : read_data[8*byte_index +: 8];
    end
  end

  // one clock gate a writable word, opened by its write and by reset
  localparam int WRITABLE = 10;
  localparam logic [11:2] WRITABLE_WORD [WRITABLE] = '{
    WORD_IRQ_ENABLE,
    WORD_SURFACE_BASE_LO,
    WORD_SURFACE_BASE_HI,
    WORD_META_BASE_LO,
    WORD_META_BASE_HI,
    WORD_SURFACE_PITCH,
    WORD_SURFACE_SIZE,
    WORD_FORMAT,
    WORD_CLEAR_LO,
    WORD_CLEAR_HI
  };

  logic [WRITABLE-1:0] word_clk;

  for (genvar index = 0; index < WRITABLE; index++) begin : word_gate
    fce_clock_gate u_gate (
      .clk(pclk),
      .enable(rst | write & (apb_word == WRITABLE_WORD[index])),
      .scan_en(scan_en),
      .gated_clk(word_clk[index])
    );
  end

  // configuration and enable registers
  always_ff @(posedge word_clk[0]) begin
    if (rst) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= write_data[7:1];
    end
  end

  always_ff @(posedge word_clk[1]) begin
    if (rst) begin
      surface_low <= '0;
    end else begin
      surface_low <= write_data[31:8];
    end
  end

  always_ff @(posedge word_clk[2]) begin
    if (rst) begin
      surface_high <= '0;
    end else begin
      surface_high <= write_data;
    end
  end

  always_ff @(posedge word_clk[3]) begin
    if (rst) begin
      meta_low <= '0;
    end else begin
      meta_low <= write_data[31:6];
    end
  end

  always_ff @(posedge word_clk[4]) begin
    if (rst) begin
      meta_high <= '0;
    end else begin
      meta_high <= write_data;
    end
  end

  always_ff @(posedge word_clk[5]) begin
    if (rst) begin
      pitch <= '0;
    end else begin
      pitch <= write_data[31:8];
    end
  end

  always_ff @(posedge word_clk[6]) begin
    if (rst) begin
      {height, width} <= '0;
    end else begin
      {height, width} <= write_data;
    end
  end

  always_ff @(posedge word_clk[7]) begin
    if (rst) begin
      format <= '0;
    end else begin
      format <= write_data[1:0];
    end
  end

  always_ff @(posedge word_clk[8]) begin
    if (rst) begin
      clear_low <= '0;
    end else begin
      clear_low <= write_data;
    end
  end

  always_ff @(posedge word_clk[9]) begin
    if (rst) begin
      clear_high <= '0;
    end else begin
      clear_high <= write_data;
    end
  end

  // start handshake
  logic finish;
  logic own;

  assign finish = ack_sync & ~seen;
  assign own = finish & req;

  always_ff @(posedge pclk) begin
    if (rst) begin
      busy <= 1'b0;
      req <= 1'b0;
      seen <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (own) begin
        busy <= 1'b0;
      end

      // a start taken after a reset of this domain waits for the old walk's report
      if (own) begin
        req <= 1'b0;
      end else if ((start | busy) & ~seen & ~ack_sync & ~active_sync) begin
        req <= 1'b1;
      end

      if (finish) begin
        seen <= 1'b1;
      end else if (~ack_sync) begin
        seen <= 1'b0;
      end
    end
  end

  // sticky status bits, set wins over clear
  logic [7:1] clear_mask;
  logic take;
  logic [4:0] errors_kept;

  assign clear_mask = (write & (apb_word == WORD_STATUS) & apb_pstrb[0]) ? apb_pwdata[7:1] : '0;
  assign errors_kept = hidden ? errors : errors & ~clear_mask[7:3];
  assign errors_shown = hidden ? 5'd0 : errors;

  // a report is taken whole one cycle after its first flag is seen, because the flags of one
  // report can leave their synchronizers a cycle apart
  assign take = ~flags_taken & (flags_previous != '0) & (flags_sync != '0);

  always_ff @(posedge pclk) begin
    if (rst) begin
      done <= 1'b0;
      aborted <= 1'b0;
      errors <= '0;
      flags_previous <= '0;
      flags_taken <= 1'b0;
      hidden <= 1'b0;
      irq <= 1'b0;
    end else begin
      done <= done & ~clear_mask[1] | finish & ~result;
      aborted <= aborted & ~clear_mask[2] | finish & result;
      errors <= errors_kept | (take ? flags_sync : 5'd0);
      flags_previous <= flags_sync;
      flags_taken <= take | flags_taken & (flags_sync != '0);
      irq <= |({errors_shown, aborted, done} & irq_enable);

      // errors taken while req is low belong to a walk orphaned by a reset of this domain,
      // and show with its DONE or ABORTED, or once active falls if rst_n cuts that walk,
      // which then sends no ack
      hidden <= ~finish & active_sync & (hidden | take & ~req);
    end
  end

  // first error address, loaded while bits 7 to 3 are clear
  logic address_clk;

  fce_clock_gate u_address_gate (
    .clk(pclk),
    .enable(rst | take & (errors_kept == '0)),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      error_address_held <= '0;
    end else begin
      error_address_held <= error_address;
    end
  end

  // progress, cleared by a taken start. It follows the clk side's walk only while that walk
  // is the current one: this domain's own (req high), or one orphaned by a reset of this
  // domain before any new start (busy low). A start that waits behind an orphaned walk
  // therefore never shows that walk's count.
  logic [PROGRESS_BITS-1:0] gray_binary;

  always_comb begin
    gray_binary[PROGRESS_BITS-1] = gray_sync[PROGRESS_BITS-1];
    for (int bit_index = PROGRESS_BITS - 2; bit_index >= 0; bit_index--) begin
      gray_binary[bit_index] = gray_binary[bit_index + 1] ^ gray_sync[bit_index];
    end
  end

  logic progress_clk;

  fce_clock_gate u_progress_gate (
    .clk(pclk),
    .enable(rst | start | active_sync & (req | ~busy)),
    .scan_en(scan_en),
    .gated_clk(progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (rst | start) begin
      progress <= '0;
    end else begin
      progress <= gray_binary;
    end
  end

endmodule
