module bp_engine_tb;

  import bp_pkg::*;

  localparam int TILE_BEATS = 4 * LANE_VOXELS;
  localparam int ROW_DEPTH = 1 << 18;
  localparam int VOX_DEPTH = 1 << 19;
  localparam int MAX_CASES = 16;
  localparam int MAX_SHOWN = 200;
  localparam int MISMATCHES_SHOWN = 20;
  localparam int MAX_FAILS = 50_000;
  localparam int MAX_CYCLES = 1_000_000;
  localparam int PROGRESS_LIMIT = 40_000;
  localparam int IDLE_WAIT = 3000;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;

  localparam logic [31:0] ID_VALUE = {8'h42, 8'h50, 8'(TILE), 8'(WINDOW)};
  localparam logic [31:0] CTRL_RESET = 32'h0000_0800;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_VIEWS = 12'h00C;
  localparam logic [11:0] ADDR_DISCARDS = 12'h010;
  localparam logic [11:0] ADDR_SLICES = 12'h014;
  localparam logic [11:0] ADDR_BANK_WAITS = 12'h018;
  localparam logic [11:0] ADDR_ROW_WAITS = 12'h01C;

  typedef struct {
    string name;
    int row_base;
    int rows;
    int vox_base;
    int voxes;
    int shift;
    int views;
    int discards;
    int slices;
    int tile;
    int stream_views;
    bit open_at_end;
  } case_t;

  typedef struct {
    int ticket;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_wait;
    int w_wait;
    int resp_wait;
    int not_before;
  } axi_request_t;

  // ports
  logic clk;
  logic aclk;
  logic axi_clk_en;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic row_valid;
  logic row_ready;
  logic [63:0] row_data;
  logic row_last;
  logic vox_valid;
  logic vox_ready;
  logic [63:0] vox_data;
  logic vox_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  bp_engine dut (
    .clk           (clk),
    .axi_clk_en    (axi_clk_en),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .row_last      (row_last),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_data      (vox_data),
    .vox_last      (vox_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // run settings
  string test_name;
  string case_dir;
  int seed;
  int axi_parity;
  real period_ns;
  int half_ps;

  // results
  int fails;
  int shown;
  bit completed;
  int cycle;

  // case store
  logic [64:0] row_mem [ROW_DEPTH];
  logic [64:0] vox_mem [VOX_DEPTH];
  int row_top;
  int vox_top;
  case_t cases [MAX_CASES];
  int case_count;
  int case_tile_views [MAX_CASES][$];

  // core side controls
  int core_reset_left;
  bit core_in_reset;
  int reset_window;
  int reset_epoch;
  bit row_load;
  int row_load_base;
  int row_load_end;
  int row_ptr;
  int row_end;
  int row_gap_pct;
  int row_taken_total;
  int row_view_pos;
  int row_views_taken;
  int row_last_cycle;
  int vox_base;
  int vox_ptr;
  int vox_end;
  int vox_low_pct;
  int vox_stall_at;
  int vox_stall_len;
  int vox_stall_left;
  int vox_taken;
  int vox_since_last;
  int vox_slices;
  int vox_mismatches;
  int slice_mismatches [4];
  int vox_last_cycle;
  int tile_start_cycles [$];

  // axi master and register model
  int axi_reset_left;
  bit axi_in_reset;
  int next_ticket;
  axi_request_t wr_queue [$];
  axi_request_t rd_queue [$];
  axi_request_t wr_cur;
  axi_request_t rd_cur;
  int wr_phase;
  int rd_phase;
  bit wr_aw_shown;
  bit wr_w_shown;
  bit wr_aw_taken;
  bit wr_w_taken;
  int wr_aw_wait;
  int wr_w_wait;
  int wr_resp_wait;
  bit rd_ar_shown;
  int rd_ar_wait;
  int rd_resp_wait;
  logic [31:0] rd_ctrl_old;
  logic [31:0] rd_ctrl_new;
  int rd_epoch;
  bit axi_done [int];
  bit axi_aborted [int];
  int axi_take_cycle [int];
  logic [1:0] axi_resp [int];
  logic [31:0] axi_data [int];
  logic [31:0] ctrl_model;
  logic [31:0] ctrl_prev;
  bit ctrl_write_open;
  logic [31:0] counter_floor [8];
  int enable_off_edges;
  bit poll_enable;
  bit poll_running;

  // ROW_WAITS by the rule of the interface, from the pins
  logic [31:0] row_wait_count [4];
  bit row_wait_rst_n_before;
  int row_reset_first;
  int row_reset_last;
  bit row_hold_in_reset;
  logic [31:0] rd_row_waits;
  int rd_take_cycle;
  int row_wait_reads;
  logic [31:0] row_wait_last;
  int row_wait_takes [$];
  bit row_poll_enable;
  bit row_poll_running;

  function automatic void fail(string message);
    fails++;
    shown++;
    if (shown <= MAX_SHOWN) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end else if (shown == MAX_SHOWN + 1) begin
      $display("BENCH FAIL cycle %0d: further failures not shown", cycle);
    end
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL cycle %0d: stopping after %0d failures", cycle, fails);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("bench cycle %0d: %s", cycle, message);
  endfunction

  // clocks

  always @(posedge clk) begin
    axi_clk_en <= ((cycle + 1) % 2) == axi_parity;
    cycle <= cycle + 1;
  end

  // a random start can give clk a falling edge at time 0, before the first cycle
  always @(negedge clk) begin
    if (cycle > 0) begin
      assert (axi_clk_en == !aclk) else fail("axi_clk_en out of step with the AXI master clock");
    end
  end

  // core reset, row source

  always @(posedge clk) begin : core_side
    bit taken;
    bit reloaded;
    if (core_reset_left > 0) begin
      rst_n <= 1'b0;
      core_reset_left--;
      core_in_reset = 1'b1;
    end else begin
      rst_n <= 1'b1;
      core_in_reset = 1'b0;
    end

    if (core_in_reset || !rst_n) begin
      reset_window = 4;
    end else if (reset_window > 0) begin
      reset_window--;
    end
    if (reset_window > 0) begin
      reset_epoch++;
      foreach (counter_floor[i]) counter_floor[i] = '0;
    end

    taken = row_valid && row_ready;
    if (taken) begin
      row_ptr++;
      row_taken_total++;
      if (row_last) begin
        row_view_pos = 0;
        row_views_taken++;
        row_last_cycle = cycle;
      end else begin
        row_view_pos++;
      end
    end

    reloaded = 1'b0;
    if (row_load) begin
      row_ptr = row_load_base;
      row_end = row_load_end;
      row_load = 1'b0;
      row_view_pos = 0;
      row_views_taken = 0;
      reloaded = 1'b1;
    end

    if (core_in_reset && !row_hold_in_reset) begin
      row_valid <= 1'b0;
    end else if (row_valid && !taken && !reloaded) begin
      row_valid <= 1'b1;
    end else if (row_ptr < row_end && int'($urandom_range(99)) >= row_gap_pct) begin
      row_valid <= 1'b1;
      row_data <= row_mem[row_ptr][63:0];
      row_last <= row_mem[row_ptr][64];
    end else begin
      row_valid <= 1'b0;
    end
  end

  // voxel sink

  always @(posedge clk) begin : vox_side
    logic [64:0] got;
    logic [64:0] want;
    int index;
    if (core_reset_seen && vox_valid && vox_ready) begin
      got = {vox_last, vox_data};
      index = vox_ptr - vox_base;
      if (vox_ptr >= vox_end) begin
        fail($sformatf("vox beat %0d beyond the expected %0d beats: last=%0d data=%h",
                       index, vox_end - vox_base, vox_last, vox_data));
      end else begin
        want = vox_mem[vox_ptr];
        if (got !== want) begin
          vox_mismatches++;
          slice_mismatches[(index / LANE_VOXELS) % 4]++;
          if (vox_mismatches <= MISMATCHES_SHOWN) begin
            fail($sformatf("vox beat %0d (tile %0d slice %0d beat %0d): expected last=%0d data=%h, got last=%0d data=%h",
                           index, index / TILE_BEATS, (index / LANE_VOXELS) % 4, index % LANE_VOXELS,
                           want[64], want[63:0], got[64], got[63:0]));
          end else begin
            fails++;
          end
        end
      end
      if (index % TILE_BEATS == 0) begin
        tile_start_cycles.push_back(cycle);
      end
      vox_ptr++;
      vox_taken++;
      vox_last_cycle = cycle;
      if (vox_last) begin
        vox_slices++;
        vox_since_last = 0;
      end else begin
        vox_since_last++;
      end
      if (vox_taken == vox_stall_at) begin
        vox_stall_left = vox_stall_len;
      end
    end

    if (vox_stall_left > 0) begin
      vox_ready <= 1'b0;
      vox_stall_left--;
    end else begin
      vox_ready <= int'($urandom_range(99)) >= vox_low_pct;
    end
  end

  // core port protocol

  int rst_low_edges;
  // outputs are judged from the first core reset on, since a random start leaves them unknown before it
  bit core_reset_seen = 1'b0;
  bit vox_prev_valid;
  bit vox_prev_ready;
  logic [63:0] vox_prev_data;
  bit vox_prev_last;

  always @(posedge clk) begin : core_monitor
    if (!rst_n) begin
      rst_low_edges++;
    end else begin
      rst_low_edges = 0;
    end

    if (rst_low_edges >= 3) begin
      assert (!vox_valid) else fail("vox_valid high after the second cycle of the core reset");
      core_reset_seen = 1'b1;
    end
    if (rst_low_edges >= 2) begin
      assert (!row_ready) else fail($sformatf("row_ready high in cycle %0d of the core reset, row_valid %0d", rst_low_edges, row_valid));
    end

    if (core_reset_seen && vox_prev_valid && !vox_prev_ready && rst_low_edges == 0) begin
      assert (vox_valid && vox_data == vox_prev_data && vox_last == vox_prev_last)
        else fail($sformatf("vox beat withdrawn or changed while stalled: was last=%0d data=%h, now valid=%0d last=%0d data=%h",
                            vox_prev_last, vox_prev_data, vox_valid, vox_last, vox_data));
    end
    vox_prev_valid = vox_valid && rst_low_edges == 0;
    vox_prev_ready = vox_ready;
    vox_prev_data = vox_data;
    vox_prev_last = vox_last;

    if (ctrl_model[0]) begin
      enable_off_edges = 0;
    end else begin
      enable_off_edges++;
    end
    if (enable_off_edges > 8) begin
      assert (!row_ready) else fail("row_ready high while CTRL.ENABLE is 0");
    end
  end

  // row stream waits at the pins

  // the count after each cycle, which a read taken two edges later returns. A cycle with rst_n low, and the
  // cycle after the last of them, clear the count instead of adding to it
  always @(posedge clk) begin : row_wait_trace
    logic [31:0] previous;
    previous = row_wait_count[(cycle + 3) % 4];
    if (!rst_n && row_wait_rst_n_before) row_reset_first = cycle;
    if (!rst_n) row_reset_last = cycle;
    if (rst_n && row_wait_rst_n_before) begin
      row_wait_count[cycle % 4] = previous + 32'(row_valid && !row_ready);
    end else begin
      row_wait_count[cycle % 4] = '0;
    end
    row_wait_rst_n_before = rst_n;
  end

  function automatic logic [31:0] row_waits_at(int take);
    return row_wait_count[(take + 2) % 4];
  endfunction

  // axi master

  always @(posedge aclk) begin : axi_master
    if (!axi_rst_n) begin
      ctrl_model = CTRL_RESET;
      ctrl_prev = CTRL_RESET;
      ctrl_write_open = 1'b0;
    end

    if (axi_reset_left > 0) begin
      if (!axi_in_reset) begin
        foreach (wr_queue[i]) axi_abort(wr_queue[i].ticket);
        foreach (rd_queue[i]) axi_abort(rd_queue[i].ticket);
        wr_queue.delete();
        rd_queue.delete();
      end
      axi_rst_n <= 1'b0;
      axi_reset_left--;
      axi_in_reset = 1'b1;
    end else begin
      axi_rst_n <= 1'b1;
      axi_in_reset = 1'b0;
    end

    if (axi_in_reset) begin
      if (wr_phase != 0) axi_abort(wr_cur.ticket);
      if (rd_phase != 0) axi_abort(rd_cur.ticket);
      wr_phase = 0;
      rd_phase = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      write_step();
      read_step();
    end
  end

  task automatic axi_abort(int ticket);
    axi_aborted[ticket] = 1'b1;
    axi_resp[ticket] = 2'bxx;
    axi_data[ticket] = 'x;
    axi_done[ticket] = 1'b1;
  endtask

  task automatic write_step();
    if (wr_phase == 2) begin
      if (s_axi_bvalid && s_axi_bready) begin
        axi_resp[wr_cur.ticket] = s_axi_bresp;
        axi_data[wr_cur.ticket] = wr_cur.data;
        axi_aborted[wr_cur.ticket] = 1'b0;
        axi_done[wr_cur.ticket] = 1'b1;
        check_response(wr_cur, s_axi_bresp, '0, '0, '0, 0, '0);
        ctrl_write_open = 1'b0;
        s_axi_bready <= 1'b0;
        wr_phase = 0;
      end else if (wr_resp_wait > 0) begin
        wr_resp_wait--;
      end else begin
        s_axi_bready <= 1'b1;
      end
    end

    if (wr_phase == 1) begin
      if (s_axi_awvalid && s_axi_awready) begin
        wr_aw_taken = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        wr_w_taken = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      show_write();
      if (wr_aw_taken && wr_w_taken) begin
        take_write(wr_cur);
        wr_phase = 2;
        if (wr_resp_wait == 0) begin
          s_axi_bready <= 1'b1;
        end else begin
          wr_resp_wait--;
        end
      end
    end

    if (wr_phase == 0 && wr_queue.size() > 0 && wr_queue[0].not_before <= cycle) begin
      wr_cur = wr_queue.pop_front();
      wr_phase = 1;
      wr_aw_shown = 1'b0;
      wr_w_shown = 1'b0;
      wr_aw_taken = 1'b0;
      wr_w_taken = 1'b0;
      wr_aw_wait = wr_cur.aw_wait;
      wr_w_wait = wr_cur.w_wait;
      wr_resp_wait = wr_cur.resp_wait;
      show_write();
    end
  endtask

  task automatic show_write();
    if (!wr_aw_shown) begin
      if (wr_aw_wait == 0) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= wr_cur.addr;
        wr_aw_shown = 1'b1;
      end else begin
        wr_aw_wait--;
      end
    end
    if (!wr_w_shown) begin
      if (wr_w_wait == 0) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= wr_cur.data;
        s_axi_wstrb <= wr_cur.strb;
        wr_w_shown = 1'b1;
      end else begin
        wr_w_wait--;
      end
    end
  endtask

  task automatic take_write(axi_request_t request);
    if (request.addr[11:2] == ADDR_CTRL[11:2]) begin
      ctrl_prev = ctrl_model;
      if (request.strb[0]) ctrl_model[0] = request.data[0];
      if (request.strb[1]) ctrl_model[11:8] = request.data[11:8];
      ctrl_write_open = 1'b1;
    end
  endtask

  task automatic read_step();
    if (rd_phase == 2) begin
      if (s_axi_rvalid && s_axi_rready) begin
        axi_resp[rd_cur.ticket] = s_axi_rresp;
        axi_data[rd_cur.ticket] = s_axi_rdata;
        axi_aborted[rd_cur.ticket] = 1'b0;
        axi_done[rd_cur.ticket] = 1'b1;
        check_response(rd_cur, s_axi_rresp, s_axi_rdata, rd_ctrl_old, rd_ctrl_new, rd_epoch, rd_row_waits);
        s_axi_rready <= 1'b0;
        rd_phase = 0;
      end else if (rd_resp_wait > 0) begin
        rd_resp_wait--;
      end else begin
        s_axi_rready <= 1'b1;
      end
    end

    if (rd_phase == 1) begin
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
        rd_ctrl_new = ctrl_model;
        rd_ctrl_old = ctrl_write_open ? ctrl_prev : ctrl_model;
        rd_epoch = reset_window > 0 ? -1 : reset_epoch;

        // the taking edge ends clk cycle rd_take_cycle, which must be an AXI clock edge
        rd_take_cycle = cycle;
        axi_take_cycle[rd_cur.ticket] = cycle;
        rd_row_waits = row_waits_at(cycle);
        if (cycle % 2 != axi_parity) fail($sformatf("read taken at the edge that ends cycle %0d, not an AXI clock edge", cycle));
        rd_phase = 2;
        if (rd_resp_wait == 0) begin
          s_axi_rready <= 1'b1;
        end else begin
          rd_resp_wait--;
        end
      end else begin
        show_read();
      end
    end

    if (rd_phase == 0 && rd_queue.size() > 0 && rd_queue[0].not_before <= cycle) begin
      rd_cur = rd_queue.pop_front();
      rd_phase = 1;
      rd_ar_shown = 1'b0;
      rd_ar_wait = rd_cur.aw_wait;
      rd_resp_wait = rd_cur.resp_wait;
      show_read();
    end
  endtask

  task automatic show_read();
    if (!rd_ar_shown) begin
      if (rd_ar_wait == 0) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= rd_cur.addr;
        rd_ar_shown = 1'b1;
      end else begin
        rd_ar_wait--;
      end
    end
  endtask

  // register map
  function automatic void check_response(axi_request_t request, logic [1:0] resp, logic [31:0] data,
                                         logic [31:0] ctrl_old, logic [31:0] ctrl_new, int epoch,
                                         logic [31:0] row_waits);
    int index;
    bit mapped;
    string access;
    index = int'(request.addr[11:2]);
    mapped = index <= 7;
    access = $sformatf("%s of 0x%03h", request.write ? "write" : "read", request.addr);
    if (resp !== (mapped ? OKAY : SLVERR)) begin
      fail($sformatf("%s: response %0d, expected %0d", access, resp, mapped ? OKAY : SLVERR));
    end
    if (request.write) return;
    case (index)
      0: begin
        if (data !== ID_VALUE) fail($sformatf("%s: got %h, expected ID %h", access, data, ID_VALUE));
      end
      1: begin
        if (data !== ctrl_new && data !== ctrl_old) begin
          fail($sformatf("%s: got CTRL %h, expected %h", access, data, ctrl_new));
        end
      end
      2: begin
        if (data[31:16] !== '0 || data[7:1] !== '0) fail($sformatf("%s: STATUS %h has reserved bits set", access, data));
      end
      3, 4, 5, 6: begin
        if (epoch >= 0 && epoch == reset_epoch) begin
          if (data < counter_floor[index]) begin
            fail($sformatf("%s: counter went back from %0d to %0d", access, counter_floor[index], data));
          end
          counter_floor[index] = data;
        end
      end
      7: begin
        row_wait_reads++;
        row_wait_last = data;
        row_wait_takes.push_back(rd_take_cycle);
        if (data !== row_waits) begin
          fail($sformatf("%s taken at the end of cycle %0d: got ROW_WAITS %0d, expected %0d", access, rd_take_cycle,
                         data, row_waits));
        end
      end
      default: begin
        if (data !== '0) fail($sformatf("%s: unmapped address read %h, expected 0", access, data));
      end
    endcase
  endfunction

  // axi port protocol

  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  int axi_rst_low_edges;
  bit b_prev_valid;
  bit b_prev_ready;
  logic [1:0] b_prev_resp;
  bit r_prev_valid;
  bit r_prev_ready;
  logic [31:0] r_prev_data;
  logic [1:0] r_prev_resp;
  bit aw_prev_valid;
  bit aw_prev_ready;
  logic [11:0] aw_prev_addr;
  bit w_prev_valid;
  bit w_prev_ready;
  logic [31:0] w_prev_data;
  logic [3:0] w_prev_strb;
  bit ar_prev_valid;
  bit ar_prev_ready;
  logic [11:0] ar_prev_addr;

  always @(posedge aclk) begin : axi_monitor
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    if (!axi_rst_n) begin
      axi_rst_low_edges++;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      assert (!s_axi_awready && !s_axi_wready && !s_axi_bvalid && !s_axi_arready && !s_axi_rvalid)
        else fail($sformatf("AXI valid or ready output high in cycle %0d of axi_rst_n low: awready=%0d wready=%0d bvalid=%0d arready=%0d rvalid=%0d",
                            axi_rst_low_edges, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      b_prev_valid = 1'b0;
      r_prev_valid = 1'b0;
      aw_prev_valid = 1'b0;
      w_prev_valid = 1'b0;
      ar_prev_valid = 1'b0;
    end else begin
      axi_rst_low_edges = 0;
      aw_hs = s_axi_awvalid && s_axi_awready;
      w_hs = s_axi_wvalid && s_axi_wready;
      b_hs = s_axi_bvalid && s_axi_bready;
      ar_hs = s_axi_arvalid && s_axi_arready;
      r_hs = s_axi_rvalid && s_axi_rready;

      assert (aw_hs == w_hs) else fail("write address and write data taken in different cycles");
      if (aw_hs) begin
        assert (aw_count == b_count) else fail("write taken before the previous write was answered");
      end
      if (ar_hs) begin
        assert (ar_count == r_count) else fail("read taken before the previous read was answered");
      end
      if (s_axi_bvalid) begin
        assert (aw_count > b_count && w_count > b_count) else fail("write response without a write");
      end
      if (s_axi_rvalid) begin
        assert (ar_count > r_count) else fail("read response without a read");
      end

      if (b_prev_valid && !b_prev_ready) begin
        assert (s_axi_bvalid && s_axi_bresp == b_prev_resp) else fail("BVALID or BRESP changed before BREADY");
      end
      if (r_prev_valid && !r_prev_ready) begin
        assert (s_axi_rvalid && s_axi_rdata == r_prev_data && s_axi_rresp == r_prev_resp)
          else fail("RVALID, RDATA or RRESP changed before RREADY");
      end
      if (aw_prev_valid && !aw_prev_ready) begin
        assert (s_axi_awvalid && s_axi_awaddr == aw_prev_addr) else fail("bench AWVALID or AWADDR changed before AWREADY");
      end
      if (w_prev_valid && !w_prev_ready) begin
        assert (s_axi_wvalid && s_axi_wdata == w_prev_data && s_axi_wstrb == w_prev_strb)
          else fail("bench WVALID or WDATA changed before WREADY");
      end
      if (ar_prev_valid && !ar_prev_ready) begin
        assert (s_axi_arvalid && s_axi_araddr == ar_prev_addr) else fail("bench ARVALID or ARADDR changed before ARREADY");
      end

      if (aw_hs) aw_count++;
      if (w_hs) w_count++;
      if (b_hs) b_count++;
      if (ar_hs) ar_count++;
      if (r_hs) r_count++;

      b_prev_valid = s_axi_bvalid;
      b_prev_ready = s_axi_bready;
      b_prev_resp = s_axi_bresp;
      r_prev_valid = s_axi_rvalid;
      r_prev_ready = s_axi_rready;
      r_prev_data = s_axi_rdata;
      r_prev_resp = s_axi_rresp;
      aw_prev_valid = s_axi_awvalid;
      aw_prev_ready = s_axi_awready;
      aw_prev_addr = s_axi_awaddr;
      w_prev_valid = s_axi_wvalid;
      w_prev_ready = s_axi_wready;
      w_prev_data = s_axi_wdata;
      w_prev_strb = s_axi_wstrb;
      ar_prev_valid = s_axi_arvalid;
      ar_prev_ready = s_axi_arready;
      ar_prev_addr = s_axi_araddr;
    end
  end

  // watchdog

  always @(posedge clk) begin
    if (cycle >= MAX_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $finish;
    end
  end

  class bench;

    // case files

    static function automatic int load_case(string name);
      int fd;
      int c;
      int n;
      logic [67:0] value;
      logic [31:0] meta [8];
      string path;
      for (c = 0; c < case_count; c++) begin
        if (cases[c].name == name) return c;
      end
      c = case_count;
      path = {case_dir, "/", name, "/meta.hex"};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        $finish;
        return 0;
      end
      for (int i = 0; i < 8; i++) begin
        if ($fscanf(fd, "%h", meta[i]) != 1) fail({"short meta file ", path});
      end
      $fclose(fd);
      cases[c].name = name;
      cases[c].rows = int'(meta[0]);
      cases[c].voxes = int'(meta[1]);
      cases[c].shift = int'(meta[2]);
      cases[c].views = int'(meta[3]);
      cases[c].discards = int'(meta[4]);
      cases[c].slices = int'(meta[5]);
      cases[c].tile = int'(meta[6]);
      cases[c].stream_views = int'(meta[7]);
      if (cases[c].tile != TILE) begin
        fail($sformatf("case %s is for TILE %0d, the bench is built for TILE %0d", name, cases[c].tile, TILE));
        $finish;
      end
      if (row_top + cases[c].rows > ROW_DEPTH || vox_top + cases[c].voxes > VOX_DEPTH) begin
        fail($sformatf("case %s does not fit the bench memories", name));
        $finish;
      end

      path = {case_dir, "/", name, "/rows.hex"};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        $finish;
      end
      cases[c].row_base = row_top;
      n = 0;
      while (n <= cases[c].rows && $fscanf(fd, "%h", value) == 1) begin
        if (value[67:65] != 0) fail($sformatf("%s line %0d: bad last flag", path, n + 1));
        if (n < cases[c].rows) row_mem[row_top + n] = value[64:0];
        n++;
      end
      $fclose(fd);
      if (n != cases[c].rows) fail($sformatf("%s has %0d lines, the meta file says %0d", path, n, cases[c].rows));
      row_top += cases[c].rows;

      path = {case_dir, "/", name, "/vox.hex"};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        $finish;
      end
      cases[c].vox_base = vox_top;
      n = 0;
      while (n <= cases[c].voxes && $fscanf(fd, "%h", value) == 1) begin
        if (value[67:65] != 0) fail($sformatf("%s line %0d: bad last flag", path, n + 1));
        if (n < cases[c].voxes) vox_mem[vox_top + n] = value[64:0];
        n++;
      end
      $fclose(fd);
      if (n != cases[c].voxes) fail($sformatf("%s has %0d lines, the meta file says %0d", path, n, cases[c].voxes));
      vox_top += cases[c].voxes;

      case_count++;
      parse_case(c);
      note($sformatf("case %s: %0d row beats, %0d voxel beats, SHIFT %0d, %0d views, %0d discarded, %0d tiles",
                     name, cases[c].rows, cases[c].voxes, cases[c].shift, cases[c].views, cases[c].discards,
                     case_tile_views[c].size()));
      return c;
    endfunction

    // the view rules of the interface, to cross-check a case and to count views per tile
    static function automatic void parse_case(int c);
      int position;
      int stop;
      int first;
      int length;
      int accepted;
      int discarded;
      int views;
      bit open;
      bit drain;
      logic [15:0] tile;
      logic [15:0] open_tile;
      position = cases[c].row_base;
      stop = position + cases[c].rows;
      accepted = 0;
      discarded = 0;
      views = 0;
      open = 1'b0;
      open_tile = '0;
      case_tile_views[c].delete();
      if (cases[c].rows == 0 || !row_mem[position][64]) begin
        fail($sformatf("case %s does not begin with a flush beat", cases[c].name));
        return;
      end
      position++;
      while (position < stop) begin
        first = position;
        while (position < stop && !row_mem[position][64]) position++;
        if (position == stop) begin
          fail($sformatf("case %s ends inside a view", cases[c].name));
          break;
        end
        position++;
        length = position - first;
        drain = row_mem[first][32];
        tile = row_mem[first][31:16];
        if (drain && length == 6) begin
          accepted++;
          if (open) case_tile_views[c].push_back(views);
          open = 1'b0;
        end else if (!drain && length == VIEW_BEATS) begin
          accepted++;
          if (open && tile != open_tile) begin
            case_tile_views[c].push_back(views);
            open = 1'b0;
          end
          if (!open) begin
            open = 1'b1;
            open_tile = tile;
            views = 0;
          end
          views++;
        end else begin
          discarded++;
        end
      end
      cases[c].open_at_end = open;
      if (accepted != cases[c].views || discarded != cases[c].discards || accepted + discarded != cases[c].stream_views
          || case_tile_views[c].size() * TILE_BEATS != cases[c].voxes
          || case_tile_views[c].size() * 4 != cases[c].slices) begin
        fail($sformatf("case %s disagrees with the view rules: %0d views, %0d discarded, %0d tiles in the stream; meta says %0d, %0d, %0d voxel beats, %0d slices",
                       cases[c].name, accepted, discarded, case_tile_views[c].size(),
                       cases[c].views, cases[c].discards, cases[c].voxes, cases[c].slices));
      end
    endfunction

    static function automatic int add_beats(logic [64:0] beats [$]);
      int base;
      base = row_top;
      foreach (beats[i]) row_mem[row_top + i] = beats[i];
      row_top += beats.size();
      return base;
    endfunction

    // one tile of views whose rows each repeat one sample, so that w[j] is the same in every channel
    // and a voxel gains 256*w >>> SHIFT inside the window and 0 outside it. Slice slow reads both
    // rows of bank 0 and each other slice shares one of them, so partition slow is the last to fetch
    // every view, and its rows are the first that the next view in the slot overwrites.
    static function automatic int add_flat_case(string name, int slow, int views, int shift);
      int c;
      logic [15:0] tile;
      logic [64:0] beats [$];
      logic [31:0] voxel [4][TILE][TILE];
      if (case_count == MAX_CASES || row_top + 1 + views * VIEW_BEATS + 6 > ROW_DEPTH
          || vox_top + TILE_BEATS > VOX_DEPTH) begin
        fail($sformatf("no room in the bench memories for case %s", name));
        $finish;
      end
      tile = 16'($urandom);
      beats.push_back({1'b1, 64'd0});

      for (int v = 0; v < views; v++) begin
        logic signed [15:0] sample [8];
        logic [2:0] row_a [4];
        logic [2:0] row_b [4];
        logic [15:0] coef_a [4];
        logic [15:0] coef_b [4];
        logic [23:0] origin;
        logic signed [19:0] step_x;
        logic signed [19:0] step_y;
        int other;

        // header and rows
        foreach (sample[r]) sample[r] = 16'($urandom);

        // x spans the window, so that every channel pair meets some voxel
        step_x = 20'(int'($urandom_range(WINDOW << 16, (WINDOW - 2) << 16)) / TILE);
        if ($urandom_range(1)) step_x = -step_x;
        step_y = 20'(int'($urandom_range(1 << 15)) - (1 << 14));
        origin = 24'(((WINDOW - 1) << 15) - (TILE - 1) * (int'(step_x) + int'(step_y)) / 2);
        other = 0;
        for (int s = 0; s < 4; s++) begin
          if (s == slow) begin
            row_a[s] = 3'd0;
            row_b[s] = 3'd4;
          end else begin
            row_a[s] = other % 2 == 0 ? 3'd0 : 3'd4;
            row_b[s] = 3'(other + 1);
            other++;
          end

          // coefficients up to one half keep w off its limits, where a wrong sample could go unseen
          coef_a[s] = 16'($urandom_range(16'h4000, 16'h1000));
          coef_b[s] = 16'($urandom_range(16'h4000, 16'h1000));
        end
        beats.push_back({1'b0, 31'd0, 1'b0, tile, 16'(v)});
        beats.push_back({1'b0, step_y, step_x, origin});
        for (int s = 0; s < 4; s++) begin
          beats.push_back({1'b0, coef_b[s], coef_a[s], 21'd0, row_b[s], 5'd0, row_a[s]});
        end
        for (int r = 0; r < 8; r++) begin
          for (int b = 0; b < ROW_BEATS; b++) begin
            beats.push_back({r == 7 && b == ROW_BEATS - 1, {4{sample[r]}}});
          end
        end

        // contributions
        for (int s = 0; s < 4; s++) begin
          longint blend;
          logic signed [15:0] w;
          blend = (longint'(sample[row_a[s]]) * longint'(coef_a[s]) + longint'(sample[row_b[s]]) * longint'(coef_b[s])) >>> 15;
          w = blend > 32767 ? 16'sd32767 : blend < -32768 ? -16'sd32768 : 16'(blend);
          for (int y = 0; y < TILE; y++) begin
            for (int x = 0; x < TILE; x++) begin
              logic [23:0] u;
              logic signed [31:0] p;
              logic [31:0] contribution;
              u = origin + 24'(x * int'(step_x) + y * int'(step_y));
              p = int'(u[23:16]) <= WINDOW - 2 ? 32'(w) * 256 : 0;
              contribution = 32'(p >>> shift);
              voxel[s][y][x] = v == 0 ? contribution : voxel[s][y][x] + contribution;
            end
          end
        end
      end

      beats.push_back({1'b0, 31'd0, 1'b1, tile, 16'(views)});
      for (int b = 1; b < 6; b++) beats.push_back({b == 5, 64'd0});

      c = case_count;
      cases[c].name = name;
      cases[c].rows = beats.size();
      cases[c].row_base = add_beats(beats);
      cases[c].vox_base = vox_top;
      for (int s = 0; s < 4; s++) begin
        for (int y = 0; y < TILE; y++) begin
          for (int x = 0; x < TILE; x += 2) begin
            vox_mem[vox_top] = {y == TILE - 1 && x == TILE - 2, voxel[s][y][x + 1], voxel[s][y][x]};
            vox_top++;
          end
        end
      end
      cases[c].voxes = vox_top - cases[c].vox_base;
      cases[c].shift = shift;
      cases[c].views = views + 1;
      cases[c].discards = 0;
      cases[c].slices = 4;
      cases[c].tile = TILE;
      cases[c].stream_views = views + 1;
      case_count++;
      parse_case(c);
      return c;
    endfunction

    // stream control, called between clock edges

    static task automatic row_start(int base, int count, int gap_pct = 0);
      row_load_base = base;
      row_load_end = base + count;
      row_gap_pct = gap_pct;
      row_load = 1'b1;
      @(negedge clk);
    endtask

    static task automatic row_start_case(int c, int gap_pct = 0);
      row_start(cases[c].row_base, cases[c].rows, gap_pct);
    endtask

    static task automatic row_stop();
      row_start(0, 0);
    endtask

    static task automatic vox_expect(int c, int low_pct = 0);
      vox_base = cases[c].vox_base;
      vox_ptr = vox_base;
      vox_end = vox_base + cases[c].voxes;
      vox_low_pct = low_pct;
      vox_taken = 0;
      vox_since_last = 0;
      vox_slices = 0;
      vox_mismatches = 0;
      foreach (slice_mismatches[i]) slice_mismatches[i] = 0;
      vox_stall_at = -1;
      vox_stall_left = 0;
      tile_start_cycles.delete();
    endtask

    static task automatic vox_expect_nothing();
      vox_base = 0;
      vox_ptr = 0;
      vox_end = 0;
      vox_taken = 0;
      vox_since_last = 0;
      vox_stall_at = -1;
      tile_start_cycles.delete();
    endtask

    static task automatic wait_cycles(int n);
      repeat (n) @(negedge clk);
    endtask

    // axi access, called between clock edges

    static task automatic axi_issue(output int ticket, input bit write, input logic [11:0] addr, input logic [31:0] data = '0,
                             input logic [3:0] strb = 4'hF, input int aw_wait = 0, input int w_wait = 0,
                             input int resp_wait = 0, input int not_before = 0);
      axi_request_t request;
      ticket = next_ticket++;
      request.ticket = ticket;
      request.write = write;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      request.aw_wait = aw_wait;
      request.w_wait = w_wait;
      request.resp_wait = resp_wait;
      request.not_before = not_before;
      if (write) wr_queue.push_back(request);
      else rd_queue.push_back(request);
    endtask

    static task automatic axi_wait(int ticket, int limit = 5000);
      int waited;
      waited = 0;
      while (!axi_done.exists(ticket)) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("AXI access %0d not answered within %0d cycles", ticket, limit));
          return;
        end
      end
    endtask

    static task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                             int aw_wait = 0, int w_wait = 0, int resp_wait = 0);
      int ticket;
      axi_issue(ticket, 1'b1, addr, data, strb, aw_wait, w_wait, resp_wait);
      axi_wait(ticket);
      if (axi_aborted.exists(ticket) && axi_aborted[ticket]) fail($sformatf("write of 0x%03h aborted", addr));
    endtask

    static task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int resp_wait = 0);
      int ticket;
      axi_issue(ticket, 1'b0, addr, '0, 4'h0, 0, 0, resp_wait);
      axi_wait(ticket);
      if (axi_aborted.exists(ticket) && axi_aborted[ticket]) fail($sformatf("read of 0x%03h aborted", addr));
      data = axi_data.exists(ticket) ? axi_data[ticket] : 'x;
    endtask

    static task automatic expect_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = '1, string what = "");
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask)) begin
        fail($sformatf("%sregister 0x%03h read %h, expected %h (mask %h)", what, addr, data, want, mask));
      end
    endtask

    static task automatic expect_ticket(int ticket, logic [31:0] want, string what);
      axi_wait(ticket);
      if (axi_aborted[ticket]) begin
        fail({what, ": access aborted"});
      end else if (axi_data[ticket] !== want) begin
        fail($sformatf("%s: read %h, expected %h", what, axi_data[ticket], want));
      end
    endtask

    static task automatic program_ctrl(bit enable, int shift);
      reg_write(ADDR_CTRL, {20'd0, 4'(shift), 7'd0, enable});
      expect_reg(ADDR_CTRL, {20'd0, 4'(shift), 7'd0, enable});
    endtask

    // ROW_WAITS reads while a stream runs, each checked at its taking edge. The spacing follows a fixed
    // pattern rather than $urandom, so that the stream's own random choices stay those of the run without it
    static task automatic poll_row_waits();
      int ticket;
      int k;
      k = 0;
      row_poll_running = 1'b1;
      while (row_poll_enable) begin
        axi_issue(ticket, 1'b0, ADDR_ROW_WAITS, .resp_wait(k % 2));
        axi_wait(ticket);
        wait_cycles(k * 7 % 23);
        k++;
      end
      row_poll_running = 1'b0;
    endtask

    static task automatic row_poll_start();
      row_poll_enable = 1'b1;
      fork
        poll_row_waits();
      join_none
    endtask

    static task automatic row_poll_stop(string what);
      row_poll_enable = 1'b0;
      while (row_poll_running) @(negedge clk);
      note($sformatf("%s: %0d ROW_WAITS reads checked, the last %0d", what, row_wait_reads, row_wait_last));
      if (row_wait_reads < 10 || row_wait_last == 0) fail($sformatf("%s: no ROW_WAITS read saw a wait", what));
    endtask

    // resets, called between clock edges

    static task automatic core_reset_begin(int length = CORE_RESET_MIN);
      core_reset_left = length;
    endtask

    static task automatic axi_reset_begin(int length = AXI_RESET_MIN);
      axi_reset_left = length;
    endtask

    // next clk edge is an AXI clock edge
    static task automatic align_to_aclk();
      while (cycle % 2 != axi_parity) @(negedge clk);
    endtask

    static task automatic core_reset(int length = CORE_RESET_MIN);
      core_reset_begin(length);
      wait_cycles(length + 1);
    endtask

    // core reset in traffic, the source restarting with the flush beat of the next case at the first edge after it
    static task automatic core_reset_restart(int next_case, int gap_pct = 0, int low_pct = 0);
      int release_edge;
      logic [31:0] ctrl_before;
      int across;
      int t_ctrl;
      int t_views;
      int t_discards;
      int t_slices;
      int t_status;
      int t_waits;
      ctrl_before = ctrl_model;
      release_edge = cycle + CORE_RESET_MIN;
      core_reset_begin();
      axi_issue(across, 1'b0, ADDR_ID, .not_before(cycle + 2));
      axi_issue(t_waits, 1'b0, ADDR_ROW_WAITS, .not_before(cycle + 2));
      wait_cycles(CORE_RESET_MIN);
      vox_expect(next_case, low_pct);
      axi_issue(t_ctrl, 1'b0, ADDR_CTRL, .not_before(release_edge));
      axi_issue(t_views, 1'b0, ADDR_VIEWS, .not_before(release_edge));
      axi_issue(t_discards, 1'b0, ADDR_DISCARDS, .not_before(release_edge));
      axi_issue(t_slices, 1'b0, ADDR_SLICES, .not_before(release_edge));
      axi_issue(t_status, 1'b0, ADDR_STATUS, .not_before(release_edge));
      axi_issue(t_waits, 1'b0, ADDR_ROW_WAITS, .not_before(release_edge));
      row_start_case(next_case, gap_pct);
      if (!rst_n || !row_valid) fail("core reset did not end with the row beat offered");
      expect_ticket(across, ID_VALUE, "read of ID across the core reset");
      expect_ticket(t_ctrl, ctrl_before, "CTRL after a core reset");
      expect_ticket(t_views, 0, "VIEWS after a core reset");
      expect_ticket(t_discards, 0, "DISCARDS after a core reset");
      expect_ticket(t_slices, 0, "SLICES after a core reset");
      expect_ticket(t_status, 0, "STATUS after a core reset");
      if (int'(ctrl_model[11:8]) != cases[next_case].shift) begin
        // no view of the new stream is complete in the row store yet, so no partition has begun one
        if (row_views_taken > 1) fail("SHIFT could not be changed before the first view");
        reg_write(ADDR_CTRL, {20'd0, 4'(cases[next_case].shift), 8'd0}, 4'b0010);
      end
    endtask

    // checks at the end of a stream

    static task automatic wait_stream_done(string what);
      int quiet_since;
      int rows_seen;
      int vox_seen;
      quiet_since = cycle;
      rows_seen = row_taken_total;
      vox_seen = vox_taken;
      while (row_ptr < row_end || vox_ptr < vox_end) begin
        @(negedge clk);
        if (row_taken_total != rows_seen || vox_taken != vox_seen) begin
          rows_seen = row_taken_total;
          vox_seen = vox_taken;
          quiet_since = cycle;
        end else if (cycle - quiet_since > PROGRESS_LIMIT) begin
          fail($sformatf("%s stalled: %0d of %0d row beats sent, %0d of %0d voxel beats received, row_valid=%0d row_ready=%0d vox_valid=%0d",
                         what, row_ptr - row_load_base, row_end - row_load_base, vox_ptr - vox_base, vox_end - vox_base,
                         row_valid, row_ready, vox_valid));
          return;
        end
      end
    endtask

    static task automatic finish_case(int c);
      logic [31:0] status;
      wait_stream_done({"case ", cases[c].name});
      wait_cycles(IDLE_WAIT);
      if (vox_ptr != vox_end) begin
        fail($sformatf("case %s: %0d of %0d voxel beats received", cases[c].name, vox_ptr - vox_base, vox_end - vox_base));
      end
      if (vox_slices != cases[c].slices) begin
        fail($sformatf("case %s: %0d slices received, expected %0d", cases[c].name, vox_slices, cases[c].slices));
      end
      expect_reg(ADDR_VIEWS, cases[c].views, '1, {"case ", cases[c].name, ": VIEWS "});
      expect_reg(ADDR_DISCARDS, cases[c].discards, '1, {"case ", cases[c].name, ": DISCARDS "});
      expect_reg(ADDR_SLICES, cases[c].slices, '1, {"case ", cases[c].name, ": SLICES "});
      reg_read(ADDR_STATUS, status);
      if (status[11:8] != 0) fail($sformatf("case %s: STATUS %h shows a busy partition when idle", cases[c].name, status));
      if (status[15:12] != (cases[c].open_at_end ? 4'hF : 4'h0)) begin
        fail($sformatf("case %s: STATUS %h, expected tile open bits %0d", cases[c].name, status, cases[c].open_at_end));
      end
      if (status[0] != (cases[c].discards > 0)) begin
        fail($sformatf("case %s: STATUS.DISCARD %0d, expected %0d", cases[c].name, status[0], cases[c].discards > 0));
      end
      reg_read(ADDR_ROW_WAITS, status);
      note($sformatf("case %s: ROW_WAITS %0d", cases[c].name, status));
      note($sformatf("case %s done: %0d voxel beats, %0d slices, %0d mismatches (slice 0 to 3: %0d %0d %0d %0d)",
                     cases[c].name, vox_taken, vox_slices, vox_mismatches,
                     slice_mismatches[0], slice_mismatches[1], slice_mismatches[2], slice_mismatches[3]));
    endtask

    // updates per cycle between the first beats of consecutive tiles, from the second tile on
    static task automatic report_figure(int c);
      real updates;
      real cycles;
      int pairs;
      updates = 0.0;
      cycles = 0.0;
      pairs = 0;
      for (int k = 1; k + 1 < tile_start_cycles.size() && k + 1 < case_tile_views[c].size(); k++) begin
        if (case_tile_views[c][k] >= 5 && case_tile_views[c][k + 1] >= 5) begin
          updates += real'(4 * TILE * TILE * case_tile_views[c][k + 1]);
          cycles += real'(tile_start_cycles[k + 1] - tile_start_cycles[k]);
          pairs++;
        end
      end
      if (pairs == 0 || cycles <= 0.0) begin
        fail("no pair of steady-state tiles with five or more views to measure updates per cycle");
        return;
      end
      note($sformatf("%0d tile pairs, %0.0f updates in %0.0f cycles", pairs, updates, cycles));
      $display("FIGURE updates_per_cycle %0.4f", updates / cycles);
    endtask

    // tests

    static task automatic test_stream(string name, int gap_pct = 0, int low_pct = 0);
      int c;
      c = load_case(name);
      program_ctrl(1'b1, cases[c].shift);
      vox_expect(c, low_pct);
      row_start_case(c, gap_pct);
      finish_case(c);
    endtask

    static task automatic test_workload();
      int c;
      c = load_case("workload");
      program_ctrl(1'b1, cases[c].shift);
      vox_expect(c);
      row_poll_start();
      row_start_case(c);
      wait_stream_done({"case ", cases[c].name});
      row_poll_stop("workload");
      finish_case(c);
      report_figure(c);
    endtask

    static task automatic test_backpressure();
      int c;
      c = load_case("geometry");
      program_ctrl(1'b1, cases[c].shift);
      vox_expect(c, 30);
      vox_stall_at = $urandom_range(cases[c].voxes * 6 / 10, cases[c].voxes / 10 + 1);
      vox_stall_len = $urandom_range(5000, 2000);
      row_poll_start();
      row_start_case(c, 30);
      note($sformatf("stall of %0d cycles after voxel beat %0d", vox_stall_len, vox_stall_at));
      wait_stream_done({"case ", cases[c].name});
      row_poll_stop("back-pressure");
      finish_case(c);
      if (vox_stall_at > vox_taken) fail("the long stall was never applied");
    endtask

    static task automatic test_malformed();
      int c;
      c = load_case("malformed");
      if (cases[c].discards == 0) fail("case malformed has no discarded view");
      test_stream("malformed");
      expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS.DISCARD before clearing: ");
      reg_write(ADDR_STATUS, 32'h0);
      expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS.DISCARD after writing 0: ");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
      expect_reg(ADDR_STATUS, 32'h1, 32'h1, "STATUS.DISCARD after a write without byte 0: ");
      reg_write(ADDR_STATUS, 32'h1, 4'b0001);
      expect_reg(ADDR_STATUS, {16'd0, cases[c].open_at_end ? 4'hF : 4'h0, 12'd0}, '1, "STATUS after clearing DISCARD: ");
      expect_reg(ADDR_DISCARDS, cases[c].discards, '1, "DISCARDS after clearing STATUS.DISCARD: ");
    endtask

    // each partition in turn the last to fetch every view of a full row store, after a core reset so
    // that the partitions start in step. The row writer first waits for a slot at view 14 to 17, as
    // the tile edge sets the rates, so 32 views take every slot through that wait.
    static task automatic test_rowshare();
      test_stream("rowshare");
      for (int p = 0; p < 4; p++) begin
        core_reset();
        test_stream(cases[add_flat_case($sformatf("slow_reader_%0d", p), p, 32, 8)].name);
      end
    endtask

    static task automatic test_saturate();
      test_stream("saturate");
      core_reset();
      expect_reg(ADDR_VIEWS, 0);
      test_stream("shift15");
      core_reset();
      test_stream("wrap");
    endtask

    static task automatic test_reset_core();
      int g;
      int s;
      g = load_case("geometry");
      s = load_case("short");
      program_ctrl(1'b1, cases[g].shift);
      vox_expect(g, 10);
      row_start_case(g);

      // in the middle of a view on the row stream
      while (!(row_views_taken >= 3 && row_view_pos == VIEW_BEATS / 2)) begin
        @(negedge clk);
        if (row_ptr >= row_end) begin
          fail("geometry ended before the row-stream reset point");
          break;
        end
      end
      note($sformatf("core reset at row beat %0d of a view, %0d voxel beats received", row_view_pos, vox_taken));
      core_reset_restart(s, 0, 10);
      finish_case(s);

      core_reset_restart(g, 0, 10);

      // in the middle of a slice on the voxel stream
      while (!(vox_since_last == LANE_VOXELS / 3)) begin
        @(negedge clk);
        if (vox_ptr >= vox_end) begin
          fail("geometry ended before the voxel-stream reset point");
          break;
        end
      end
      note($sformatf("core reset at voxel beat %0d of a slice, %0d of %0d row beats sent",
                     vox_since_last, row_ptr - cases[g].row_base, cases[g].rows));
      if (row_ptr >= row_end) note("the row stream had already ended at the voxel-stream reset");
      core_reset_restart(s, 0, 10);
      finish_case(s);

      row_offered_across_resets();
      row_waits_across_resets();
    endtask

    // CTRL.ENABLE 1 and the source offering flush beats through each core reset, from 0 to 3 cycles before rst_n
    // falls. The core monitor sees row_ready low from the second cycle of each reset, so no beat is taken there
    static task automatic row_offered_across_resets();
      logic [64:0] beats [$];
      int base;
      int taken_first;
      int limit;
      for (int i = 0; i < 6; i++) beats.push_back({1'b1, 64'd0});
      base = add_beats(beats);
      program_ctrl(1'b1, int'(ctrl_model[11:8]));
      vox_expect_nothing();
      taken_first = 0;

      for (int lead = 0; lead < 4; lead++) begin
        wait_cycles(30);
        row_hold_in_reset = 1'b1;
        if (lead == 0) core_reset_begin();
        row_start(base, beats.size());
        if (lead > 0) begin
          wait_cycles(lead - 1);
          core_reset_begin();
          @(negedge clk);
        end

        // first cycle with rst_n low
        if (rst_n || !row_valid) fail($sformatf("no row beat offered as the core reset begins, %0d cycles after the first", lead));
        if (row_ready) taken_first++;
        wait_cycles(CORE_RESET_MIN);
        row_hold_in_reset = 1'b0;

        limit = cycle + 200;
        while (row_ptr < row_end && cycle < limit) @(negedge clk);
        if (row_ptr < row_end) fail($sformatf("%0d flush beats left after the core reset", row_end - row_ptr));
      end
      if (taken_first == 0) fail("no core reset began with a row beat taken in its first cycle");
      note($sformatf("%0d of 4 core resets began with a row beat taken in their first cycle", taken_first));
      row_stop();
      core_reset();
    endtask

    // a ROW_WAITS read at the end of each clk cycle from two before a core reset to nine after its last. CTRL.ENABLE 0
    // holds row_ready low and the source offers one beat through the resets, so that every cycle outside them waits
    static task automatic row_waits_across_resets();
      logic [64:0] beats [$];
      int tickets [$];
      int ticket;
      int first;
      int last;
      string takes;
      bit from_first [11];
      bit from_last [10];
      reg_write(ADDR_CTRL, {20'd0, ctrl_model[11:8], 8'h00});
      beats.push_back({1'b1, 64'd0});
      wait_cycles(20);
      row_hold_in_reset = 1'b1;
      row_start(add_beats(beats), 1);
      wait_cycles(20);

      // the reset begins 0 to 3 cycles later against the read cadence, and lasts 8 or 9 cycles
      for (int round = 0; round < 8; round++) begin
        row_wait_takes.delete();
        for (int i = 0; i < 12; i++) begin
          axi_issue(ticket, 1'b0, ADDR_ROW_WAITS);
          tickets.push_back(ticket);
        end
        wait_cycles(6 + round % 4);
        core_reset(CORE_RESET_MIN + round / 4);
        foreach (tickets[i]) axi_wait(tickets[i]);
        tickets.delete();
        first = row_reset_first;
        last = row_reset_last;
        takes = "";
        foreach (row_wait_takes[i]) begin
          takes = $sformatf("%s %0d", takes, row_wait_takes[i] - first);
          if (row_wait_takes[i] >= first - 2 && row_wait_takes[i] <= first + 8) from_first[row_wait_takes[i] - first + 2] = 1'b1;
          if (row_wait_takes[i] >= last && row_wait_takes[i] <= last + 9) from_last[row_wait_takes[i] - last] = 1'b1;
        end
        note($sformatf("core reset in cycles %0d to %0d, ROW_WAITS read at the end of its cycles%s", first, last, takes));
        wait_cycles(10);
      end
      if (!row_valid || row_ptr != row_load_base) fail("the held row beat was taken or withdrawn");
      row_hold_in_reset = 1'b0;
      row_stop();

      foreach (from_first[i]) begin
        if (!from_first[i]) fail($sformatf("no ROW_WAITS read taken %0d cycles after the first cycle of a core reset", i - 2));
      end
      foreach (from_last[i]) begin
        if (!from_last[i]) fail($sformatf("no ROW_WAITS read taken %0d cycles after the last cycle of a core reset", i));
      end
    endtask

    // STATUS bits 11:8 stay set from the cycle after a view's last beat until every partition has computed it, so
    // a SHIFT write made as soon as they read 0 reaches only later views. Each round sends one view of a new tile
    // to idle partitions, with partition r the last to fetch it, and the voxels of every tile hold its own SHIFT
    static task automatic test_shift_change();
      int shifts [4] = '{8, 13, 8, 13};
      int round_cases [4];
      int c;
      int first_edge_reads;
      // every view must open a new tile, so a tile number equal to the one before it is changed
      foreach (round_cases[r]) begin
        round_cases[r] = add_flat_case($sformatf("shift_change_%0d", r), r, 1, shifts[r]);
        if (r > 0 && row_mem[cases[round_cases[r]].row_base + 1][31:16] == row_mem[cases[round_cases[r - 1]].row_base + 1][31:16]) begin
          row_mem[cases[round_cases[r]].row_base + 1][16] ^= 1'b1;
        end
      end

      // the four tiles lie one after another in the voxel store
      c = case_count;
      cases[c] = cases[round_cases[0]];
      cases[c].name = "shift_change";
      cases[c].voxes = 4 * TILE_BEATS;
      cases[c].views = 5;
      cases[c].slices = 16;
      cases[c].stream_views = 5;
      cases[c].open_at_end = 1'b0;
      case_count++;

      program_ctrl(1'b1, shifts[0]);
      vox_expect(c);
      first_edge_reads = 0;
      foreach (round_cases[r]) shift_change_round(round_cases[r], r, shifts[(r + 1) % 4], first_edge_reads);
      if (first_edge_reads == 0) fail("no STATUS read taken at the first AXI clock edge after a view's last beat");

      // drain-only view of the last round
      row_start(cases[round_cases[3]].row_base + 1 + VIEW_BEATS, 6);
      finish_case(c);
    endtask

    // STATUS reads back to back from a few beats before the view's last one, each queued behind the one in
    // flight. The first AR waits one AXI cycle more in each round and the last two rounds start a cycle later,
    // so that the rounds read at every phase after the last beat
    static task automatic shift_change_round(int c, int round, int next_shift, inout int first_edge_reads);
      int current;
      int next;
      int write;
      int offset;
      int first_offset;
      int reads_after;
      int limit;
      bit written;
      bit busy_seen;
      bit busy_again;
      logic [3:0] busy;
      logic [3:0] busy_all;
      logic [31:0] status;

      // partitions idle, the tile of the previous round open
      limit = cycle + 20_000;
      do reg_read(ADDR_STATUS, status); while (status[11:8] != '0 && cycle < limit);
      if (status != {16'd0, round > 0 ? 4'hF : 4'h0, 12'd0}) fail($sformatf("round %0d: STATUS %h before its view", round, status));
      wait_cycles(round / 2);
      row_start(cases[c].row_base + (round > 0 ? 1 : 0), VIEW_BEATS + (round > 0 ? 0 : 1));
      while (row_end - row_ptr > 3) @(negedge clk);

      axi_issue(next, 1'b0, ADDR_STATUS, .aw_wait(round));
      busy_all = 4'hF;
      first_offset = -1;
      busy_seen = 1'b0;
      busy_again = 1'b0;
      written = 1'b0;
      reads_after = 0;
      limit = cycle + 20_000;
      while (reads_after < 16 && cycle < limit) begin
        current = next;
        axi_issue(next, 1'b0, ADDR_STATUS);
        axi_wait(current);
        if (row_ptr < row_end || axi_take_cycle[current] <= row_last_cycle) continue;

        // taken at or after the edge that follows the last beat
        offset = axi_take_cycle[current] - row_last_cycle;
        busy = axi_data[current][11:8];
        if (first_offset < 0) first_offset = offset;
        if (offset <= 2) first_edge_reads++;
        if ((busy & ~busy_all) != '0 && !busy_again) begin
          busy_again = 1'b1;
          fail($sformatf("round %0d: STATUS %h read %0d cycles after the view's last beat shows a partition busy that an earlier read showed idle",
                         round, axi_data[current], offset));
        end
        busy_all &= busy;
        if (busy == 4'hF) busy_seen = 1'b1;

        // the write that software makes once the row stream is idle and every partition reads idle
        if (!written && busy == '0) begin
          if (!busy_seen) begin
            fail($sformatf("round %0d: STATUS %h read %0d cycles after the view's last beat, with no read before it showing the partitions busy",
                           round, axi_data[current], offset));
          end
          if (row_valid) fail($sformatf("round %0d: row stream not idle at the SHIFT write", round));
          axi_issue(write, 1'b1, ADDR_CTRL, {20'd0, 4'(next_shift), 8'h01});
          written = 1'b1;
          note($sformatf("round %0d: first STATUS read %0d cycles after the view's last beat, bits 11:8 read 0 at %0d, SHIFT %0d written",
                         round, first_offset, offset, next_shift));
        end
        if (written && axi_done.exists(write)) reads_after++;
      end
      axi_wait(next);
      if (!written) begin
        fail($sformatf("round %0d: partitions still busy %0d cycles after the view's last beat", round, cycle - row_last_cycle));
        return;
      end
      axi_wait(write);
      if (int'(ctrl_model[11:8]) != next_shift) fail($sformatf("round %0d: SHIFT %0d after the write", round, ctrl_model[11:8]));
    endtask

    static task automatic test_reset_axi();
      string candidates [$] = '{"geometry", "rowshare", "scans", "short"};
      int c;
      int t_write;
      int t_read;
      int t_ctrl;
      int t_status;
      int t_after;
      int rows_before;
      int edge0;
      int quiet_since;
      logic [31:0] status;
      c = -1;
      // the held views are computed after the reset with the reset SHIFT
      foreach (candidates[i]) begin
        int k;
        k = load_case(candidates[i]);
        if (c < 0 && cases[k].shift == int'(CTRL_RESET[11:8])) c = k;
      end
      if (c < 0) begin
        fail("no case with the reset SHIFT for the AXI reset test");
        return;
      end
      note($sformatf("AXI reset test on case %s", cases[c].name));
      program_ctrl(1'b1, cases[c].shift);
      vox_expect(c);
      row_start_case(c);

      while (!(vox_taken > LANE_VOXELS && row_view_pos == 40)) begin
        @(negedge clk);
        if (row_ptr >= row_end) begin
          fail("the case ended before the AXI reset point");
          return;
        end
      end

      // a write response and read data in flight, their readies held low into the reset
      axi_issue(t_write, 1'b1, ADDR_CTRL, {20'd0, 4'(cases[c].shift), 8'h01}, 4'hF, 0, 0, 1000);
      axi_issue(t_read, 1'b0, ADDR_STATUS, .resp_wait(1000));
      while (!(wr_phase == 2 && rd_phase == 2)) @(negedge clk);
      wait_cycles(3);
      align_to_aclk();
      if (!(s_axi_bvalid && !s_axi_bready && s_axi_rvalid && !s_axi_rready)) begin
        fail("the write response and the read data are not both waiting as the AXI reset begins");
      end
      edge0 = cycle;
      axi_reset_begin();
      wait_cycles(2);

      // a read and a write offered in the first axi_clk cycle after the reset
      axi_issue(t_ctrl, 1'b0, ADDR_CTRL, .not_before(edge0 + 2 * AXI_RESET_MIN));
      axi_issue(t_after, 1'b1, ADDR_STATUS, 32'h0, .not_before(edge0 + 2 * AXI_RESET_MIN));
      axi_issue(t_status, 1'b0, ADDR_STATUS, .not_before(edge0 + 2 * AXI_RESET_MIN));
      axi_wait(t_write);
      axi_wait(t_read);
      if (!axi_aborted[t_write] || !axi_aborted[t_read]) fail("transfers in flight were answered across the AXI reset");
      axi_wait(t_ctrl);
      if (axi_aborted[t_ctrl] || axi_data[t_ctrl] !== CTRL_RESET) begin
        fail($sformatf("CTRL after the AXI reset read %h, expected %h", axi_data[t_ctrl], CTRL_RESET));
      end
      axi_wait(t_after);
      if (axi_aborted[t_after]) fail("write offered in the first cycle after the AXI reset aborted");
      axi_wait(t_status);

      // the row stream stops, the core finishes what it holds
      while (cycle < edge0 + 12) @(negedge clk);
      rows_before = row_taken_total;
      quiet_since = cycle;
      for (int i = 0; i < 200000; i++) begin
        @(negedge clk);
        if (vox_last_cycle > quiet_since) quiet_since = vox_last_cycle;
        if (cycle - quiet_since > 4000) break;
      end
      reg_read(ADDR_STATUS, status);
      if (status[11:8] != 0) fail($sformatf("STATUS %h: partitions still busy with the row stream stopped", status));
      if (row_taken_total != rows_before) begin
        fail($sformatf("%0d row beats taken with CTRL.ENABLE reset", row_taken_total - rows_before));
      end
      note($sformatf("core idle after the AXI reset with %0d voxel beats sent, %0d of %0d row beats taken",
                     vox_taken, row_ptr - cases[c].row_base, cases[c].rows));

      program_ctrl(1'b1, cases[c].shift);
      finish_case(c);
    endtask

    static task automatic poll_registers();
      logic [11:0] addresses [$] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_VIEWS, ADDR_DISCARDS, ADDR_SLICES,
                                     ADDR_BANK_WAITS, ADDR_ROW_WAITS, 12'h400, 12'hFFC};
      int ticket;
      poll_running = 1'b1;
      while (poll_enable) begin
        axi_issue(ticket, 1'b0, addresses[$urandom_range(addresses.size() - 1)], .resp_wait($urandom_range(2)));
        axi_wait(ticket);
        wait_cycles($urandom_range(20));
      end
      poll_running = 1'b0;
    endtask

    static task automatic both_resets(int offset);
      int core_release;
      int axi_release;
      int t_ctrl;
      int t_status;
      int t_views;
      if (offset < 0) begin
        while (cycle % 2 == axi_parity) @(negedge clk);
        core_reset_begin();
        core_release = cycle + CORE_RESET_MIN;
        @(negedge clk);
        axi_reset_begin();
        axi_release = cycle + 2 * AXI_RESET_MIN;
      end else begin
        align_to_aclk();
        axi_reset_begin();
        axi_release = cycle + 2 * AXI_RESET_MIN;
        if (offset > 0) @(negedge clk);
        core_reset_begin();
        core_release = cycle + CORE_RESET_MIN;
      end
      wait_cycles(2);
      row_stop();
      vox_expect_nothing();
      note($sformatf("core reset edges %0d to %0d, AXI reset edges %0d to %0d",
                     core_release - CORE_RESET_MIN, core_release, axi_release - 2 * AXI_RESET_MIN, axi_release));
      axi_issue(t_ctrl, 1'b0, ADDR_CTRL, .not_before(axi_release));
      axi_issue(t_status, 1'b0, ADDR_STATUS, .not_before(core_release > axi_release ? core_release : axi_release));
      axi_issue(t_views, 1'b0, ADDR_VIEWS);
      expect_ticket(t_ctrl, CTRL_RESET, "CTRL after both resets");
      expect_ticket(t_status, 0, "STATUS after both resets");
      expect_ticket(t_views, 0, "VIEWS after both resets");
      while (poll_running) @(negedge clk);
    endtask

    static task automatic test_reset_both();
      string names [$] = '{"geometry", "rowshare", "scans", "short"};
      int offsets [$] = '{0, 1, -1, 1, 0};
      int c;
      int s;
      foreach (names[i]) void'(load_case(names[i]));
      s = load_case("short");
      foreach (offsets[round]) begin
        c = load_case(names[$urandom_range(names.size() - 1)]);
        program_ctrl(1'b1, cases[c].shift);
        vox_expect(c, $urandom_range(40));
        row_start_case(c, $urandom_range(40));
        poll_enable = 1'b1;
        fork
          poll_registers();
        join_none
        wait_cycles($urandom_range(9000, 300));
        note($sformatf("round %0d on case %s: %0d row beats sent, %0d voxel beats received, resets at offset %0d",
                       round, cases[c].name, row_ptr - cases[c].row_base, vox_taken, offsets[round]));
        poll_enable = 1'b0;
        both_resets(offsets[round]);
      end
      program_ctrl(1'b1, cases[s].shift);
      vox_expect(s);
      row_start_case(s);
      finish_case(s);
    endtask

    static task automatic test_axi();
      int tickets [$];
      int ticket;
      logic [31:0] data;
      logic [64:0] beats [$];
      int base;
      logic [11:0] unmapped [$] = '{12'h020, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};

      // identity and reset values
      expect_reg(ADDR_ID, ID_VALUE);
      expect_reg(ADDR_ID | 12'h3, ID_VALUE);
      expect_reg(ADDR_CTRL, CTRL_RESET);
      expect_reg(ADDR_STATUS, 0);
      expect_reg(ADDR_VIEWS, 0);
      expect_reg(ADDR_DISCARDS, 0);
      expect_reg(ADDR_SLICES, 0);
      reg_read(ADDR_BANK_WAITS, data);
      if (data != 0) fail($sformatf("BANK_WAITS %0d after reset", data));
      expect_reg(ADDR_ROW_WAITS, 0);

      // CTRL byte lanes
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      expect_reg(ADDR_CTRL, 32'h0000_0F01);
      reg_write(ADDR_CTRL, 32'h0000_0000, 4'b0001);
      expect_reg(ADDR_CTRL, 32'h0000_0F00);
      reg_write(ADDR_CTRL, 32'hFFFF_F5FF, 4'b0010);
      expect_reg(ADDR_CTRL, 32'h0000_0500);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1100);
      expect_reg(ADDR_CTRL, 32'h0000_0500);
      reg_write(ADDR_CTRL, 32'h0000_0000, 4'b0000);
      expect_reg(ADDR_CTRL, 32'h0000_0500);
      reg_write(ADDR_CTRL | 12'h2, 32'h0000_0301, 4'b0011);
      expect_reg(ADDR_CTRL, 32'h0000_0301);

      // write channel orders
      reg_write(ADDR_CTRL, 32'h0000_0A00, 4'hF, 3, 0);
      expect_reg(ADDR_CTRL, 32'h0000_0A00);
      reg_write(ADDR_CTRL, 32'h0000_0601, 4'hF, 0, 3);
      expect_reg(ADDR_CTRL, 32'h0000_0601);
      reg_write(ADDR_CTRL, 32'h0000_0700, 4'hF, 1, 1, 4);
      reg_read(ADDR_CTRL, data, 5);
      if (data != 32'h0000_0700) fail($sformatf("CTRL %h after a delayed response, expected 00000700", data));

      // read-only registers
      reg_write(ADDR_ID, 32'h0);
      expect_reg(ADDR_ID, ID_VALUE);
      reg_write(ADDR_VIEWS, 32'h1234_5678);
      expect_reg(ADDR_VIEWS, 0);
      reg_write(ADDR_DISCARDS, 32'h1234_5678);
      expect_reg(ADDR_DISCARDS, 0);
      reg_write(ADDR_SLICES, 32'h1234_5678);
      expect_reg(ADDR_SLICES, 0);
      reg_write(ADDR_BANK_WAITS, 32'h1234_5678);
      expect_reg(ADDR_BANK_WAITS, 0);
      reg_write(ADDR_ROW_WAITS, 32'h1234_5678);
      expect_reg(ADDR_ROW_WAITS, 0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
      expect_reg(ADDR_STATUS, 0);

      // unmapped addresses
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        expect_reg(unmapped[i], 0);
      end
      expect_reg(ADDR_CTRL, 32'h0000_0700);

      // back to back
      for (int i = 0; i < 8; i++) begin
        axi_issue(ticket, 1'b1, ADDR_CTRL, {20'd0, 4'(i), 7'd0, 1'(i)});
        tickets.push_back(ticket);
      end
      for (int i = 0; i < 8; i++) begin
        axi_issue(ticket, 1'b0, i[0] ? ADDR_ID : ADDR_VIEWS);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) axi_wait(tickets[i]);
      expect_reg(ADDR_CTRL, 32'h0000_0701);
      tickets.delete();
      for (int i = 0; i < 6; i++) begin
        axi_issue(ticket, 1'b0, ADDR_CTRL);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) expect_ticket(tickets[i], 32'h0000_0701, "back-to-back read of CTRL");
      tickets.delete();
      for (int i = 0; i < 6; i++) begin
        axi_issue(ticket, 1'b1, i[0] ? ADDR_CTRL : 12'h044, 32'h0000_0800, 4'hF, i % 3, (i + 1) % 3, 0);
        tickets.push_back(ticket);
        axi_issue(ticket, 1'b0, i[0] ? ADDR_ID : 12'h048);
        tickets.push_back(ticket);
      end
      foreach (tickets[i]) axi_wait(tickets[i]);
      expect_reg(ADDR_CTRL, CTRL_RESET);

      // row stream held off while ENABLE is 0
      beats.push_back({1'b1, 64'h0});
      beats.push_back({1'b0, 64'h1});
      beats.push_back({1'b0, 64'h2});
      beats.push_back({1'b1, 64'h3});
      base = add_beats(beats);
      vox_expect_nothing();
      row_start(base, 2);
      wait_cycles(300);
      if (row_ptr != base) fail($sformatf("%0d row beats taken with CTRL.ENABLE 0", row_ptr - base));

      // ROW_WAITS counts the held beat, and writes to it change nothing while it counts
      reg_read(ADDR_ROW_WAITS, data);
      if (data < 250) fail($sformatf("ROW_WAITS %0d after 300 cycles of a beat held off", data));
      reg_write(ADDR_ROW_WAITS, 32'h0);
      reg_read(ADDR_ROW_WAITS, data);
      reg_write(ADDR_ROW_WAITS, 32'hFFFF_FFFF, 4'hF, 2, 0, 3);
      reg_write(ADDR_ROW_WAITS | 12'h3, 32'h0, 4'b0001);
      reg_read(ADDR_ROW_WAITS, data);

      // discard and W1C
      reg_write(ADDR_CTRL, 32'h0000_0801);
      wait_cycles(50);
      if (row_ptr != base + 2) fail("row beats not taken with CTRL.ENABLE 1");
      row_start(base + 2, 2);
      wait_cycles(100);
      expect_reg(ADDR_DISCARDS, 1);
      expect_reg(ADDR_VIEWS, 0);
      expect_reg(ADDR_STATUS, 32'h1);
      reg_write(ADDR_STATUS, 32'h0);
      expect_reg(ADDR_STATUS, 32'h1);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
      expect_reg(ADDR_STATUS, 32'h1);
      reg_write(ADDR_STATUS, 32'h1, 4'b0001);
      expect_reg(ADDR_STATUS, 32'h0);
      expect_reg(ADDR_DISCARDS, 1);

      // concurrent read and write
      tickets.delete();
      axi_issue(ticket, 1'b1, ADDR_CTRL, 32'h0000_0C01);
      tickets.push_back(ticket);
      axi_issue(ticket, 1'b0, ADDR_DISCARDS);
      tickets.push_back(ticket);
      axi_issue(ticket, 1'b0, ADDR_CTRL, .aw_wait(4));
      tickets.push_back(ticket);
      foreach (tickets[i]) axi_wait(tickets[i]);
      expect_reg(ADDR_CTRL, 32'h0000_0C01);
      if (axi_data[tickets[1]] != 1) fail("DISCARDS read beside a write");
      if (vox_taken != 0) fail("voxel beats without views");
    endtask

    static task automatic test_enable();
      int c;
      int pauses;
      int rows_at;
      int resume_at;
      logic [31:0] data;
      c = load_case("geometry");
      program_ctrl(1'b1, cases[c].shift);
      vox_expect(c, 20);
      row_start_case(c, 10);
      pauses = 0;
      while (row_ptr < row_end) begin
        wait_cycles($urandom_range(1500, 100));
        if (row_ptr >= row_end) break;
        reg_write(ADDR_CTRL, 32'h0, 4'b0001);
        wait_cycles(6);
        rows_at = row_taken_total;
        resume_at = cycle + $urandom_range(2500, 100);
        while (cycle < resume_at) begin
          reg_read(ADDR_STATUS, data);
          reg_read(ADDR_VIEWS, data);
          reg_read(ADDR_SLICES, data);
        end
        if (row_taken_total != rows_at) fail($sformatf("%0d row beats taken with CTRL.ENABLE 0", row_taken_total - rows_at));
        reg_write(ADDR_CTRL, 32'h1, 4'b0001);
        pauses++;
      end
      note($sformatf("%0d pauses of the row stream", pauses));
      expect_reg(ADDR_CTRL, {20'd0, 4'(cases[c].shift), 8'h01});
      finish_case(c);
    endtask

    static task automatic run_test();
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "rowshare": test_rowshare();
        "scans": test_stream("scans");
        "malformed": test_malformed();
        "saturate": test_saturate();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        "axi": test_axi();
        "enable": test_enable();
        "shift_change": test_shift_change();
        "geometry": test_stream("geometry");
        "short": test_stream("short");
        "tile28": test_stream("tile28");
        default: fail({"unknown test '", test_name, "'"});
      endcase
    endtask

  endclass

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("axi_parity=%d", axi_parity)) axi_parity = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.6806;
    axi_parity = axi_parity & 1;
    half_ps = int'(period_ns * 500.0);
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, AXI parity %0d, clk period %0d ps, TILE %0d", test_name, seed, axi_parity,
             2 * half_ps, TILE);

    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    axi_clk_en = axi_parity == 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    row_valid = 1'b0;
    row_data = '0;
    row_last = 1'b0;
    vox_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    ctrl_model = CTRL_RESET;
    ctrl_prev = CTRL_RESET;
    vox_stall_at = -1;
    row_hold_in_reset = 1'b0;
    row_poll_enable = 1'b0;
    row_poll_running = 1'b0;
    row_wait_reads = 0;
    core_reset_left = 2 * CORE_RESET_MIN;
    axi_reset_left = 2 * AXI_RESET_MIN;

    // verilator lint_off ZERODLY
    fork
      forever #(half_ps * 1ps) clk = ~clk;
      begin
        #((2 * axi_parity + 1) * half_ps * 1ps);
        forever begin
          aclk = 1'b1;
          #(2 * half_ps * 1ps);
          aclk = 1'b0;
          #(2 * half_ps * 1ps);
        end
      end
    join_none
    // verilator lint_on ZERODLY

    bench::wait_cycles(2 * CORE_RESET_MIN + 2);
    bench::run_test();
    completed = 1'b1;
    $finish;
  end

  final begin
    if (completed && fails == 0) begin
      $display("BENCH PASS");
    end else begin
      if (!completed) $display("BENCH FAIL: test %s did not complete", test_name);
      $display("BENCH FAIL: test %s, %0d failures", test_name, fails);
    end
  end

endmodule
