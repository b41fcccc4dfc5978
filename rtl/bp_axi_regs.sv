module bp_axi_regs
  import bp_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        test_mode,

  // address bits 1:0 and the bytes that hold no register field are ignored
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        ctrl_enable,
  output logic [3:0]  ctrl_shift,
  output logic        discard_clear,

  input  logic        discard,
  input  logic [3:0]  partition_busy,
  input  logic [3:0]  tile_open,
  input  logic [31:0] views,
  input  logic [31:0] discards,
  input  logic [31:0] slices,
  input  logic [31:0] bank_waits,
  input  logic [31:0] row_waits
);

  localparam logic [31:0] ID = {8'h42, 8'h50, 8'(TILE), 8'(WINDOW)};

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_VIEWS = 10'd3;
  localparam logic [9:0] REG_DISCARDS = 10'd4;
  localparam logic [9:0] REG_SLICES = 10'd5;
  localparam logic [9:0] REG_BANK_WAITS = 10'd6;
  localparam logic [9:0] REG_ROW_WAITS = 10'd7;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_ready;
  logic        write_done;
  logic        read_ready;
  logic        read_done;
  logic        write_take;
  logic [9:0]  write_reg;
  logic        write_hit;
  logic        read_take;
  logic        read_pending;
  logic        read_hit;
  logic [31:0] read_word;
  logic        read_clk;

  // handshake outputs
  // the registers behind them take the reset one edge after the pin, so the pin holds them low from its first cycle
  assign s_axi_awready = write_ready && pin_rst_n;
  assign s_axi_wready = write_ready && pin_rst_n;
  assign s_axi_bvalid = write_done && pin_rst_n;
  assign s_axi_arready = read_ready && pin_rst_n;
  assign s_axi_rvalid = read_done && pin_rst_n;

  // write, taken with address and data together
  // both readies rise only once both valids are up, so neither channel is taken alone
  assign write_take = s_axi_awvalid && s_axi_wvalid && s_axi_awready;
  assign write_reg = s_axi_awaddr[11:2];
  assign write_hit = write_reg <= REG_ROW_WAITS;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_done <= 1'b0;
      s_axi_bresp <= OKAY;
      ctrl_enable <= 1'b0;
      ctrl_shift <= 4'd8;
      discard_clear <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_done;
      if (write_take) begin
        write_done <= 1'b1;
        s_axi_bresp <= write_hit ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        write_done <= 1'b0;
      end
      if (write_take && write_reg == REG_CTRL && s_axi_wstrb[0]) begin
        ctrl_enable <= s_axi_wdata[0];
      end
      if (write_take && write_reg == REG_CTRL && s_axi_wstrb[1]) begin
        ctrl_shift <= s_axi_wdata[11:8];
      end
      discard_clear <= write_take && write_reg == REG_STATUS && s_axi_wstrb[0] && s_axi_wdata[0];
    end
  end

  // read, the core values of the clock cycle that ends on the taking edge
  always_comb begin
    read_hit = 1'b1;
    read_word = '0;
    case (s_axi_araddr[11:2])
      REG_ID: read_word = ID;
      REG_CTRL: read_word = {20'd0, ctrl_shift, 7'd0, ctrl_enable};
      REG_STATUS: read_word = {16'd0, tile_open, partition_busy, 7'd0, discard};
      REG_VIEWS: read_word = views;
      REG_DISCARDS: read_word = discards;
      REG_SLICES: read_word = slices;
      REG_BANK_WAITS: read_word = bank_waits;
      REG_ROW_WAITS: read_word = row_waits;
      default: read_hit = 1'b0;
    endcase
  end

  assign read_take = s_axi_arvalid && s_axi_arready;
  assign read_pending = read_take || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_ready <= !read_pending;
      read_done <= read_pending;
    end
  end

  bp_clock_gate u_read_gate (
    .clk       (axi_clk),
    .enable    (read_take || !rst_n),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_rdata <= read_word;
      s_axi_rresp <= read_hit ? OKAY : SLVERR;
    end
  end

endmodule
