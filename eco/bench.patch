diff -ru a/model/bp_model.py b/model/bp_model.py
--- a/model/bp_model.py
+++ b/model/bp_model.py
@@ -221,6 +221,24 @@
     return engine.finish()
 
 
+def row_waits(trace, count=0):
+    # ROW_WAITS as a read taken at the edge that ends each cycle of the trace returns it. The trace holds
+    # (row_valid, row_ready, rst_n) at the pins for each clk cycle, and count is the register before it.
+    # The cycles in which rst_n is low, and the cycle after them, clear the count instead of adding to it.
+    reads = []
+    older = newer = count
+    rst_n_before = 1
+    for valid, ready, rst_n in trace:
+        reads.append(older)
+        if rst_n and rst_n_before:
+            counted = (newer + int(bool(valid) and not ready)) & MASK32
+        else:
+            counted = 0
+        older, newer = newer, counted
+        rst_n_before = rst_n
+    return reads
+
+
 def format_beat(last, data):
     return f"{last:01x}{data:016x}"
 
diff -ru a/tb/bp_engine_tb.sv b/tb/bp_engine_tb.sv
--- a/tb/bp_engine_tb.sv
+++ b/tb/bp_engine_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] ADDR_DISCARDS = 12'h010;
   localparam logic [11:0] ADDR_SLICES = 12'h014;
   localparam logic [11:0] ADDR_BANK_WAITS = 12'h018;
+  localparam logic [11:0] ADDR_ROW_WAITS = 12'h01C;
 
   typedef struct {
     string name;
@@ -214,6 +215,20 @@
   bit poll_enable;
   bit poll_running;
 
+  // ROW_WAITS by the rule of the interface, from the pins
+  logic [31:0] row_wait_count [4];
+  bit row_wait_rst_n_before;
+  int row_reset_first;
+  int row_reset_last;
+  bit row_hold_in_reset;
+  logic [31:0] rd_row_waits;
+  int rd_take_cycle;
+  int row_wait_reads;
+  logic [31:0] row_wait_last;
+  int row_wait_takes [$];
+  bit row_poll_enable;
+  bit row_poll_running;
+
   function automatic void fail(string message);
     fails++;
     shown++;
@@ -292,7 +307,7 @@
       reloaded = 1'b1;
     end
 
-    if (core_in_reset) begin
+    if (core_in_reset && !row_hold_in_reset) begin
       row_valid <= 1'b0;
     end else if (row_valid && !taken && !reloaded) begin
       row_valid <= 1'b1;
@@ -401,6 +416,27 @@
     end
   end
 
+  // row stream waits at the pins
+
+  // the count after each cycle, which a read taken two edges later returns. A cycle with rst_n low, and the
+  // cycle after the last of them, clear the count instead of adding to it
+  always @(posedge clk) begin : row_wait_trace
+    logic [31:0] previous;
+    previous = row_wait_count[(cycle + 3) % 4];
+    if (!rst_n && row_wait_rst_n_before) row_reset_first = cycle;
+    if (!rst_n) row_reset_last = cycle;
+    if (rst_n && row_wait_rst_n_before) begin
+      row_wait_count[cycle % 4] = previous + 32'(row_valid && !row_ready);
+    end else begin
+      row_wait_count[cycle % 4] = '0;
+    end
+    row_wait_rst_n_before = rst_n;
+  end
+
+  function automatic logic [31:0] row_waits_at(int take);
+    return row_wait_count[(take + 2) % 4];
+  endfunction
+
   // axi master
 
   always @(posedge aclk) begin : axi_master
@@ -455,7 +491,7 @@
         axi_data[wr_cur.ticket] = wr_cur.data;
         axi_aborted[wr_cur.ticket] = 1'b0;
         axi_done[wr_cur.ticket] = 1'b1;
-        check_response(wr_cur, s_axi_bresp, '0, '0, '0, 0);
+        check_response(wr_cur, s_axi_bresp, '0, '0, '0, 0, '0);
         ctrl_write_open = 1'b0;
         s_axi_bready <= 1'b0;
         wr_phase = 0;
@@ -539,7 +575,7 @@
         axi_data[rd_cur.ticket] = s_axi_rdata;
         axi_aborted[rd_cur.ticket] = 1'b0;
         axi_done[rd_cur.ticket] = 1'b1;
-        check_response(rd_cur, s_axi_rresp, s_axi_rdata, rd_ctrl_old, rd_ctrl_new, rd_epoch);
+        check_response(rd_cur, s_axi_rresp, s_axi_rdata, rd_ctrl_old, rd_ctrl_new, rd_epoch, rd_row_waits);
         s_axi_rready <= 1'b0;
         rd_phase = 0;
       end else if (rd_resp_wait > 0) begin
@@ -555,6 +591,11 @@
         rd_ctrl_new = ctrl_model;
         rd_ctrl_old = ctrl_write_open ? ctrl_prev : ctrl_model;
         rd_epoch = reset_window > 0 ? -1 : reset_epoch;
+
+        // the taking edge ends clk cycle rd_take_cycle, which must be an AXI clock edge
+        rd_take_cycle = cycle;
+        rd_row_waits = row_waits_at(cycle);
+        if (cycle % 2 != axi_parity) fail($sformatf("read taken at the edge that ends cycle %0d, not an AXI clock edge", cycle));
         rd_phase = 2;
         if (rd_resp_wait == 0) begin
           s_axi_rready <= 1'b1;
@@ -590,12 +631,13 @@
 
   // register map
   function automatic void check_response(axi_request_t request, logic [1:0] resp, logic [31:0] data,
-                                         logic [31:0] ctrl_old, logic [31:0] ctrl_new, int epoch);
+                                         logic [31:0] ctrl_old, logic [31:0] ctrl_new, int epoch,
+                                         logic [31:0] row_waits);
     int index;
     bit mapped;
     string access;
     index = int'(request.addr[11:2]);
-    mapped = index <= 6;
+    mapped = index <= 7;
     access = $sformatf("%s of 0x%03h", request.write ? "write" : "read", request.addr);
     if (resp !== (mapped ? OKAY : SLVERR)) begin
       fail($sformatf("%s: response %0d, expected %0d", access, resp, mapped ? OKAY : SLVERR));
@@ -621,6 +663,15 @@
           counter_floor[index] = data;
         end
       end
+      7: begin
+        row_wait_reads++;
+        row_wait_last = data;
+        row_wait_takes.push_back(rd_take_cycle);
+        if (data !== row_waits) begin
+          fail($sformatf("%s taken at the end of cycle %0d: got ROW_WAITS %0d, expected %0d", access, rd_take_cycle,
+                         data, row_waits));
+        end
+      end
       default: begin
         if (data !== '0) fail($sformatf("%s: unmapped address read %h, expected 0", access, data));
       end
@@ -1139,6 +1190,36 @@
       expect_reg(ADDR_CTRL, {20'd0, 4'(shift), 7'd0, enable});
     endtask
 
+    // ROW_WAITS reads while a stream runs, each checked at its taking edge. The spacing follows a fixed
+    // pattern rather than $urandom, so that the stream's own random choices stay those of the run without it
+    static task automatic poll_row_waits();
+      int ticket;
+      int k;
+      k = 0;
+      row_poll_running = 1'b1;
+      while (row_poll_enable) begin
+        axi_issue(ticket, 1'b0, ADDR_ROW_WAITS, .resp_wait(k % 2));
+        axi_wait(ticket);
+        wait_cycles(k * 7 % 23);
+        k++;
+      end
+      row_poll_running = 1'b0;
+    endtask
+
+    static task automatic row_poll_start();
+      row_poll_enable = 1'b1;
+      fork
+        poll_row_waits();
+      join_none
+    endtask
+
+    static task automatic row_poll_stop(string what);
+      row_poll_enable = 1'b0;
+      while (row_poll_running) @(negedge clk);
+      note($sformatf("%s: %0d ROW_WAITS reads checked, the last %0d", what, row_wait_reads, row_wait_last));
+      if (row_wait_reads < 10 || row_wait_last == 0) fail($sformatf("%s: no ROW_WAITS read saw a wait", what));
+    endtask
+
     // resets, called between clock edges
 
     static task automatic core_reset_begin(int length = CORE_RESET_MIN);
@@ -1169,10 +1250,12 @@
       int t_discards;
       int t_slices;
       int t_status;
+      int t_waits;
       ctrl_before = ctrl_model;
       release_edge = cycle + CORE_RESET_MIN;
       core_reset_begin();
       axi_issue(across, 1'b0, ADDR_ID, .not_before(cycle + 2));
+      axi_issue(t_waits, 1'b0, ADDR_ROW_WAITS, .not_before(cycle + 2));
       wait_cycles(CORE_RESET_MIN);
       vox_expect(next_case, low_pct);
       axi_issue(t_ctrl, 1'b0, ADDR_CTRL, .not_before(release_edge));
@@ -1180,6 +1263,7 @@
       axi_issue(t_discards, 1'b0, ADDR_DISCARDS, .not_before(release_edge));
       axi_issue(t_slices, 1'b0, ADDR_SLICES, .not_before(release_edge));
       axi_issue(t_status, 1'b0, ADDR_STATUS, .not_before(release_edge));
+      axi_issue(t_waits, 1'b0, ADDR_ROW_WAITS, .not_before(release_edge));
       row_start_case(next_case, gap_pct);
       if (!rst_n || !row_valid) fail("core reset did not end with the row beat offered");
       expect_ticket(across, ID_VALUE, "read of ID across the core reset");
@@ -1240,6 +1324,8 @@
       if (status[0] != (cases[c].discards > 0)) begin
         fail($sformatf("case %s: STATUS.DISCARD %0d, expected %0d", cases[c].name, status[0], cases[c].discards > 0));
       end
+      reg_read(ADDR_ROW_WAITS, status);
+      note($sformatf("case %s: ROW_WAITS %0d", cases[c].name, status));
       note($sformatf("case %s done: %0d voxel beats, %0d slices, %0d mismatches (slice 0 to 3: %0d %0d %0d %0d)",
                      cases[c].name, vox_taken, vox_slices, vox_mismatches,
                      slice_mismatches[0], slice_mismatches[1], slice_mismatches[2], slice_mismatches[3]));
@@ -1284,7 +1370,10 @@
       c = load_case("workload");
       program_ctrl(1'b1, cases[c].shift);
       vox_expect(c);
+      row_poll_start();
       row_start_case(c);
+      wait_stream_done({"case ", cases[c].name});
+      row_poll_stop("workload");
       finish_case(c);
       report_figure(c);
     endtask
@@ -1296,8 +1385,11 @@
       vox_expect(c, 30);
       vox_stall_at = $urandom_range(cases[c].voxes * 6 / 10, cases[c].voxes / 10 + 1);
       vox_stall_len = $urandom_range(5000, 2000);
+      row_poll_start();
       row_start_case(c, 30);
       note($sformatf("stall of %0d cycles after voxel beat %0d", vox_stall_len, vox_stall_at));
+      wait_stream_done({"case ", cases[c].name});
+      row_poll_stop("back-pressure");
       finish_case(c);
       if (vox_stall_at > vox_taken) fail("the long stall was never applied");
     endtask
@@ -1373,6 +1465,60 @@
       if (row_ptr >= row_end) note("the row stream had already ended at the voxel-stream reset");
       core_reset_restart(s, 0, 10);
       finish_case(s);
+
+      row_waits_across_resets();
+    endtask
+
+    // a ROW_WAITS read at the end of each clk cycle from two before a core reset to nine after its last. CTRL.ENABLE 0
+    // holds row_ready low and the source offers one beat through the resets, so that every cycle outside them waits
+    static task automatic row_waits_across_resets();
+      logic [64:0] beats [$];
+      int tickets [$];
+      int ticket;
+      int first;
+      int last;
+      string takes;
+      bit from_first [11];
+      bit from_last [10];
+      reg_write(ADDR_CTRL, {20'd0, ctrl_model[11:8], 8'h00});
+      beats.push_back({1'b1, 64'd0});
+      wait_cycles(20);
+      row_hold_in_reset = 1'b1;
+      row_start(add_beats(beats), 1);
+      wait_cycles(20);
+
+      // the reset begins 0 to 3 cycles later against the read cadence, and lasts 8 or 9 cycles
+      for (int round = 0; round < 8; round++) begin
+        row_wait_takes.delete();
+        for (int i = 0; i < 12; i++) begin
+          axi_issue(ticket, 1'b0, ADDR_ROW_WAITS);
+          tickets.push_back(ticket);
+        end
+        wait_cycles(6 + round % 4);
+        core_reset(CORE_RESET_MIN + round / 4);
+        foreach (tickets[i]) axi_wait(tickets[i]);
+        tickets.delete();
+        first = row_reset_first;
+        last = row_reset_last;
+        takes = "";
+        foreach (row_wait_takes[i]) begin
+          takes = $sformatf("%s %0d", takes, row_wait_takes[i] - first);
+          if (row_wait_takes[i] >= first - 2 && row_wait_takes[i] <= first + 8) from_first[row_wait_takes[i] - first + 2] = 1'b1;
+          if (row_wait_takes[i] >= last && row_wait_takes[i] <= last + 9) from_last[row_wait_takes[i] - last] = 1'b1;
+        end
+        note($sformatf("core reset in cycles %0d to %0d, ROW_WAITS read at the end of its cycles%s", first, last, takes));
+        wait_cycles(10);
+      end
+      if (!row_valid || row_ptr != row_load_base) fail("the held row beat was taken or withdrawn");
+      row_hold_in_reset = 1'b0;
+      row_stop();
+
+      foreach (from_first[i]) begin
+        if (!from_first[i]) fail($sformatf("no ROW_WAITS read taken %0d cycles after the first cycle of a core reset", i - 2));
+      end
+      foreach (from_last[i]) begin
+        if (!from_last[i]) fail($sformatf("no ROW_WAITS read taken %0d cycles after the last cycle of a core reset", i));
+      end
     endtask
 
     static task automatic test_reset_axi();
@@ -1453,7 +1599,7 @@
 
     static task automatic poll_registers();
       logic [11:0] addresses [$] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_VIEWS, ADDR_DISCARDS, ADDR_SLICES,
-                                     ADDR_BANK_WAITS, 12'h01C, 12'h400, 12'hFFC};
+                                     ADDR_BANK_WAITS, ADDR_ROW_WAITS, 12'h400, 12'hFFC};
       int ticket;
       poll_running = 1'b1;
       while (poll_enable) begin
@@ -1533,7 +1679,7 @@
       logic [31:0] data;
       logic [64:0] beats [$];
       int base;
-      logic [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
+      logic [11:0] unmapped [$] = '{12'h020, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
 
       // identity and reset values
       expect_reg(ADDR_ID, ID_VALUE);
@@ -1545,6 +1691,7 @@
       expect_reg(ADDR_SLICES, 0);
       reg_read(ADDR_BANK_WAITS, data);
       if (data != 0) fail($sformatf("BANK_WAITS %0d after reset", data));
+      expect_reg(ADDR_ROW_WAITS, 0);
 
       // CTRL byte lanes
       reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
@@ -1580,6 +1727,8 @@
       expect_reg(ADDR_SLICES, 0);
       reg_write(ADDR_BANK_WAITS, 32'h1234_5678);
       expect_reg(ADDR_BANK_WAITS, 0);
+      reg_write(ADDR_ROW_WAITS, 32'h1234_5678);
+      expect_reg(ADDR_ROW_WAITS, 0);
       reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
       expect_reg(ADDR_STATUS, 0);
 
@@ -1628,6 +1777,15 @@
       wait_cycles(300);
       if (row_ptr != base) fail($sformatf("%0d row beats taken with CTRL.ENABLE 0", row_ptr - base));
 
+      // ROW_WAITS counts the held beat, and writes to it change nothing while it counts
+      reg_read(ADDR_ROW_WAITS, data);
+      if (data < 250) fail($sformatf("ROW_WAITS %0d after 300 cycles of a beat held off", data));
+      reg_write(ADDR_ROW_WAITS, 32'h0);
+      reg_read(ADDR_ROW_WAITS, data);
+      reg_write(ADDR_ROW_WAITS, 32'hFFFF_FFFF, 4'hF, 2, 0, 3);
+      reg_write(ADDR_ROW_WAITS | 12'h3, 32'h0, 4'b0001);
+      reg_read(ADDR_ROW_WAITS, data);
+
       // discard and W1C
       reg_write(ADDR_CTRL, 32'h0000_0801);
       wait_cycles(50);
@@ -1750,6 +1908,10 @@
     ctrl_model = CTRL_RESET;
     ctrl_prev = CTRL_RESET;
     vox_stall_at = -1;
+    row_hold_in_reset = 1'b0;
+    row_poll_enable = 1'b0;
+    row_poll_running = 1'b0;
+    row_wait_reads = 0;
     core_reset_left = 2 * CORE_RESET_MIN;
     axi_reset_left = 2 * AXI_RESET_MIN;
 
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -175,6 +175,49 @@
         self.assertEqual(set(voxel_pairs(result.vox)), {(-2147482649, -2147482649)})
 
 
+class RowWaits(unittest.TestCase):
+    wait = (1, 0, 1)
+    idle = (0, 0, 1)
+
+    def test_two_edges(self):
+        trace = [self.idle] * 3 + [self.wait] + [self.idle] * 6
+        self.assertEqual(bp_model.row_waits(trace), [0] * 5 + [1] * 5)
+
+    def test_handshake(self):
+        trace = [(1, 1, 1), (0, 0, 1), (0, 1, 1), (1, 0, 1)] + [self.idle] * 2
+        self.assertEqual(bp_model.row_waits(trace), [0] * 5 + [1])
+
+    def test_reset(self):
+        first, last = 10, 17
+        trace = [self.wait] * 30
+        for n in range(first, last + 1):
+            trace[n] = (1, 0, 0)
+        reads = bp_model.row_waits(trace)
+        self.assertEqual(reads[first], first - 1)
+        self.assertEqual(reads[first + 1], first)
+        self.assertEqual(reads[first + 2:last + 4], [0] * (last - first + 2))
+        self.assertEqual(reads[last + 4:last + 7], [1, 2, 3])
+
+    def test_one_cycle_reset(self):
+        trace = [self.wait] * 12
+        trace[5] = (1, 0, 0)
+        self.assertEqual(bp_model.row_waits(trace), [0, 0, 1, 2, 3, 4, 5, 0, 0, 1, 2, 3])
+
+    def test_resets_one_cycle_apart(self):
+        trace = [self.wait] * 14
+        trace[3] = trace[5] = (1, 0, 0)
+        self.assertEqual(bp_model.row_waits(trace), [0, 0, 1, 2, 3, 0, 0, 0, 0, 1, 2, 3, 4, 5])
+
+    def test_reset_clears_held_count(self):
+        trace = [self.idle] * 2 + [(0, 0, 0)] * 8 + [self.idle] * 4
+        self.assertEqual(bp_model.row_waits(trace, 77), [77] * 4 + [0] * 10)
+
+    def test_wrap(self):
+        trace = [self.wait] * 5
+        self.assertEqual(bp_model.row_waits(trace, bp_model.MASK32 - 1),
+                         [bp_model.MASK32 - 1, bp_model.MASK32 - 1, bp_model.MASK32, 0, 1])
+
+
 class Cases(unittest.TestCase):
     def test_short_case(self):
         folder = TESTS / "cases" / "short"
