module bp_engine
  import bp_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk_en,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        row_valid,
  output logic        row_ready,
  input  logic [63:0] row_data,
  input  logic        row_last,

  output logic        vox_valid,
  input  logic        vox_ready,
  output logic [63:0] vox_data,
  output logic        vox_last,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  logic             core_rst_n;
  logic             core_rst_n_delay;
  logic             late_rst_n;
  logic             axi_clk;
  logic             axi_reset_n;

  logic             ctrl_enable;
  logic [3:0]       ctrl_shift;
  logic             discard_clear;
  logic             discard;
  logic             discarded;
  logic             publish;
  logic             slice_sent;
  logic [31:0]      views;
  logic [31:0]      discards;
  logic [31:0]      slices;
  logic [31:0]      bank_waits;
  logic             row_waited;
  logic [31:0]      row_waits;

  logic             row_out_valid;
  logic             row_out_ready;
  logic [63:0]      row_out_data;
  logic             row_out_last;
  logic [SLOTS-1:0] slot_busy;
  logic             last_held;
  logic             view_held;
  logic [3:0]       views_waiting;
  logic [3:0]       partition_busy;
  logic [3:0]       bank_write;
  logic [8:0]       bank_addr;
  logic [31:0]      bank_din;

  logic [3:0]       rs_req;
  logic [3:0][1:0]  rs_bank;
  logic [3:0][8:0]  rs_addr;
  logic [3:0]       rs_gnt;
  logic [3:0][31:0] rs_data;
  logic [3:0]       view_valid;
  logic [3:0]       view_fetched;
  logic [3:0]       drain_valid;
  logic [3:0][63:0] drain_data;
  logic [3:0]       drain_last;
  logic [3:0]       drain_credit;
  logic [3:0][1:0]  slice_status;
  logic [3:0][1:0]  status;
  logic [3:0][3:0]  cfg_shift;

  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_bank;
  logic [3:0][8:0]  head_addr;
  logic [3:0][3:0]  bank_grant;
  logic [3:0]       head_pop;
  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_read_addr;
  logic [3:0][3:0]  bank_owner;
  logic [3:0]       bank_waited;
  logic [3:0][31:0] bank_dout;

  logic             merge_valid;
  logic             merge_ready;
  logic [63:0]      merge_data;
  logic             merge_last;

  // the top's own chains on scan_in[19:16] and scan_out[19:16] are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]       scan_top_in;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_top_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // resets
  bp_reset_reg u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_reg (core_rst_n)
  );

  // the logic that trades pulses with the partitions leaves reset after them
  bp_reset_reg u_core_reset_delay_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_reg (core_rst_n_delay)
  );

  bp_reset_reg u_core_reset_delay_1 (
    .clk       (clk),
    .rst_n     (core_rst_n_delay),
    .test_mode (test_mode),
    .rst_n_reg (late_rst_n)
  );

  bp_clock_gate u_axi_clock_gate (
    .clk       (clk),
    .enable    (axi_clk_en),
    .test_mode (test_mode),
    .gclk      (axi_clk)
  );

  bp_reset_reg u_axi_reset (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_reg (axi_reset_n)
  );

  // row store write
  bp_row_skid u_row_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .enable    (ctrl_enable),
    .row_valid (row_valid),
    .row_ready (row_ready),
    .row_data  (row_data),
    .row_last  (row_last),
    .row_wait  (row_waited),
    .out_valid (row_out_valid),
    .out_ready (row_out_ready),
    .out_data  (row_out_data),
    .out_last  (row_out_last),
    .last_held (last_held)
  );

  bp_row_writer u_row_writer (
    .clk           (clk),
    .rst_n         (late_rst_n),
    .test_mode     (test_mode),
    .in_valid      (row_out_valid),
    .in_ready      (row_out_ready),
    .in_data       (row_out_data),
    .in_last       (row_out_last),
    .slot_busy     (slot_busy),
    .publish       (publish),
    .view_held     (view_held),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .bank_din      (bank_din),
    .discarded     (discarded),
    .discard_clear (discard_clear),
    .discard       (discard)
  );

  bp_slot_ctrl u_slot_ctrl (
    .clk           (clk),
    .rst_n         (late_rst_n),
    .publish       (publish),
    .slot_busy     (slot_busy),
    .views_waiting (views_waiting),
    .view_valid    (view_valid),
    .view_fetched  (view_fetched)
  );

  // row store read
  bp_req_queue u_req_queue_0 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .test_mode  (test_mode),
    .rs_req     (rs_req[0]),
    .rs_bank    (rs_bank[0]),
    .rs_addr    (rs_addr[0]),
    .head_valid (head_valid[0]),
    .head_bank  (head_bank[0]),
    .head_addr  (head_addr[0]),
    .pop        (head_pop[0])
  );

  bp_req_queue u_req_queue_1 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .test_mode  (test_mode),
    .rs_req     (rs_req[1]),
    .rs_bank    (rs_bank[1]),
    .rs_addr    (rs_addr[1]),
    .head_valid (head_valid[1]),
    .head_bank  (head_bank[1]),
    .head_addr  (head_addr[1]),
    .pop        (head_pop[1])
  );

  bp_req_queue u_req_queue_2 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .test_mode  (test_mode),
    .rs_req     (rs_req[2]),
    .rs_bank    (rs_bank[2]),
    .rs_addr    (rs_addr[2]),
    .head_valid (head_valid[2]),
    .head_bank  (head_bank[2]),
    .head_addr  (head_addr[2]),
    .pop        (head_pop[2])
  );

  bp_req_queue u_req_queue_3 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .test_mode  (test_mode),
    .rs_req     (rs_req[3]),
    .rs_bank    (rs_bank[3]),
    .rs_addr    (rs_addr[3]),
    .head_valid (head_valid[3]),
    .head_bank  (head_bank[3]),
    .head_addr  (head_addr[3]),
    .pop        (head_pop[3])
  );

  bp_bank_arb #(.BANK(2'd0)) u_bank_arb_0 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_addr  (head_addr),
    .grant      (bank_grant[0]),
    .read       (bank_read[0]),
    .read_addr  (bank_read_addr[0]),
    .read_owner (bank_owner[0]),
    .waited     (bank_waited[0])
  );

  bp_bank_arb #(.BANK(2'd1)) u_bank_arb_1 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_addr  (head_addr),
    .grant      (bank_grant[1]),
    .read       (bank_read[1]),
    .read_addr  (bank_read_addr[1]),
    .read_owner (bank_owner[1]),
    .waited     (bank_waited[1])
  );

  bp_bank_arb #(.BANK(2'd2)) u_bank_arb_2 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_addr  (head_addr),
    .grant      (bank_grant[2]),
    .read       (bank_read[2]),
    .read_addr  (bank_read_addr[2]),
    .read_owner (bank_owner[2]),
    .waited     (bank_waited[2])
  );

  bp_bank_arb #(.BANK(2'd3)) u_bank_arb_3 (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_addr  (head_addr),
    .grant      (bank_grant[3]),
    .read       (bank_read[3]),
    .read_addr  (bank_read_addr[3]),
    .read_owner (bank_owner[3]),
    .waited     (bank_waited[3])
  );

  assign head_pop = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

  bp_xbar u_xbar (
    .clk        (clk),
    .rst_n      (late_rst_n),
    .bank_owner (bank_owner),
    .bank_dout  (bank_dout),
    .rs_gnt     (rs_gnt),
    .rs_data    (rs_data)
  );

  // partitions
  bp_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .rs_req       (rs_req[0]),
    .rs_bank      (rs_bank[0]),
    .rs_addr      (rs_addr[0]),
    .rs_gnt       (rs_gnt[0]),
    .rs_data      (rs_data[0]),
    .view_valid   (view_valid[0]),
    .view_fetched (view_fetched[0]),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0]),
    .drain_last   (drain_last[0]),
    .drain_credit (drain_credit[0]),
    .cfg_slice    (2'd0),
    .cfg_shift    (cfg_shift[0]),
    .status       (slice_status[0])
  );

  bp_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .rs_req       (rs_req[1]),
    .rs_bank      (rs_bank[1]),
    .rs_addr      (rs_addr[1]),
    .rs_gnt       (rs_gnt[1]),
    .rs_data      (rs_data[1]),
    .view_valid   (view_valid[1]),
    .view_fetched (view_fetched[1]),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[1]),
    .drain_last   (drain_last[1]),
    .drain_credit (drain_credit[1]),
    .cfg_slice    (2'd1),
    .cfg_shift    (cfg_shift[1]),
    .status       (slice_status[1])
  );

  bp_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .rs_req       (rs_req[2]),
    .rs_bank      (rs_bank[2]),
    .rs_addr      (rs_addr[2]),
    .rs_gnt       (rs_gnt[2]),
    .rs_data      (rs_data[2]),
    .view_valid   (view_valid[2]),
    .view_fetched (view_fetched[2]),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[2]),
    .drain_last   (drain_last[2]),
    .drain_credit (drain_credit[2]),
    .cfg_slice    (2'd2),
    .cfg_shift    (cfg_shift[2]),
    .status       (slice_status[2])
  );

  bp_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .rs_req       (rs_req[3]),
    .rs_bank      (rs_bank[3]),
    .rs_addr      (rs_addr[3]),
    .rs_gnt       (rs_gnt[3]),
    .rs_data      (rs_data[3]),
    .view_valid   (view_valid[3]),
    .view_fetched (view_fetched[3]),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[3]),
    .drain_last   (drain_last[3]),
    .drain_credit (drain_credit[3]),
    .cfg_slice    (2'd3),
    .cfg_shift    (cfg_shift[3]),
    .status       (slice_status[3])
  );

  // row store banks, port a writes and port b reads
  /* verilator lint_off PINCONNECTEMPTY */
  bp_sram_2p u_bank_sram_0 (
    .clk    (clk),
    .rst_n  (late_rst_n),
    .a_men  (bank_write[0]),
    .a_wen  (bank_write[0]),
    .a_ren  (1'b0),
    .a_addr (bank_addr),
    .a_din  (bank_din),
    .a_dout (),
    .b_men  (bank_read[0]),
    .b_wen  (1'b0),
    .b_ren  (bank_read[0]),
    .b_addr (bank_read_addr[0]),
    .b_din  (32'd0),
    .b_dout (bank_dout[0])
  );

  bp_sram_2p u_bank_sram_1 (
    .clk    (clk),
    .rst_n  (late_rst_n),
    .a_men  (bank_write[1]),
    .a_wen  (bank_write[1]),
    .a_ren  (1'b0),
    .a_addr (bank_addr),
    .a_din  (bank_din),
    .a_dout (),
    .b_men  (bank_read[1]),
    .b_wen  (1'b0),
    .b_ren  (bank_read[1]),
    .b_addr (bank_read_addr[1]),
    .b_din  (32'd0),
    .b_dout (bank_dout[1])
  );

  bp_sram_2p u_bank_sram_2 (
    .clk    (clk),
    .rst_n  (late_rst_n),
    .a_men  (bank_write[2]),
    .a_wen  (bank_write[2]),
    .a_ren  (1'b0),
    .a_addr (bank_addr),
    .a_din  (bank_din),
    .a_dout (),
    .b_men  (bank_read[2]),
    .b_wen  (1'b0),
    .b_ren  (bank_read[2]),
    .b_addr (bank_read_addr[2]),
    .b_din  (32'd0),
    .b_dout (bank_dout[2])
  );

  bp_sram_2p u_bank_sram_3 (
    .clk    (clk),
    .rst_n  (late_rst_n),
    .a_men  (bank_write[3]),
    .a_wen  (bank_write[3]),
    .a_ren  (1'b0),
    .a_addr (bank_addr),
    .a_din  (bank_din),
    .a_dout (),
    .b_men  (bank_read[3]),
    .b_wen  (1'b0),
    .b_ren  (bank_read[3]),
    .b_addr (bank_read_addr[3]),
    .b_din  (32'd0),
    .b_dout (bank_dout[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // voxel stream
  bp_merge u_merge (
    .clk          (clk),
    .rst_n        (late_rst_n),
    .test_mode    (test_mode),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_credit (drain_credit),
    .out_valid    (merge_valid),
    .out_ready    (merge_ready),
    .out_data     (merge_data),
    .out_last     (merge_last)
  );

  bp_vox_skid u_vox_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .in_valid   (merge_valid),
    .in_ready   (merge_ready),
    .in_data    (merge_data),
    .in_last    (merge_last),
    .vox_valid  (vox_valid),
    .vox_ready  (vox_ready),
    .vox_data   (vox_data),
    .vox_last   (vox_last),
    .slice_sent (slice_sent)
  );

  // partition status and shift, registered at the top's side of the pins
  always_ff @(posedge clk) begin
    if (!late_rst_n) begin
      status <= '0;
    end else begin
      status <= slice_status;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      cfg_shift[p] <= ctrl_shift;
    end
  end

  // a partition counts as busy from the cycle after a view's last beat is taken at the pins until it has begun
  // that view, so that software sees every view in flight before it changes CTRL.SHIFT
  for (genvar p = 0; p < 4; p++) begin : g_busy
    assign partition_busy[p] = status[p][1] || views_waiting[p] || view_held || last_held;
  end

  // setup registers
  bp_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .pin_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .ctrl_enable    (ctrl_enable),
    .ctrl_shift     (ctrl_shift),
    .discard_clear  (discard_clear),
    .discard        (discard),
    .partition_busy (partition_busy),
    .tile_open      ({status[3][0], status[2][0], status[1][0], status[0][0]}),
    .views          (views),
    .discards       (discards),
    .slices         (slices),
    .bank_waits     (bank_waits),
    .row_waits      (row_waits)
  );

  bp_engine_counter u_views_counter (
    .clk   (clk),
    .rst_n (late_rst_n),
    .count (publish),
    .value (views)
  );

  bp_engine_counter u_discards_counter (
    .clk   (clk),
    .rst_n (late_rst_n),
    .count (discarded),
    .value (discards)
  );

  bp_engine_counter u_slices_counter (
    .clk   (clk),
    .rst_n (late_rst_n),
    .count (slice_sent),
    .value (slices)
  );

  bp_engine_counter u_bank_waits_counter (
    .clk   (clk),
    .rst_n (late_rst_n),
    .count (bank_waited != '0),
    .value (bank_waits)
  );

  // reset with the row port registers that it watches
  bp_engine_counter u_row_waits_counter (
    .clk   (clk),
    .rst_n (core_rst_n),
    .count (row_waited),
    .value (row_waits)
  );

endmodule
