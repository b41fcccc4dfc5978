diff -ru a/rtl/bp_axi_regs.sv b/rtl/bp_axi_regs.sv
--- a/rtl/bp_axi_regs.sv
+++ b/rtl/bp_axi_regs.sv
@@ -38,7 +38,8 @@
   input  logic [31:0] views,
   input  logic [31:0] discards,
   input  logic [31:0] slices,
-  input  logic [31:0] bank_waits
+  input  logic [31:0] bank_waits,
+  input  logic [31:0] row_waits
 );
 
   localparam logic [31:0] ID = {8'h42, 8'h50, 8'(TILE), 8'(WINDOW)};
@@ -50,6 +51,7 @@
   localparam logic [9:0] REG_DISCARDS = 10'd4;
   localparam logic [9:0] REG_SLICES = 10'd5;
   localparam logic [9:0] REG_BANK_WAITS = 10'd6;
+  localparam logic [9:0] REG_ROW_WAITS = 10'd7;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -70,7 +72,7 @@
   assign s_axi_wready = write_ready;
   assign write_take = s_axi_awvalid && s_axi_wvalid && write_ready;
   assign write_reg = s_axi_awaddr[11:2];
-  assign write_hit = write_reg <= REG_BANK_WAITS;
+  assign write_hit = write_reg <= REG_ROW_WAITS;
 
   always_ff @(posedge axi_clk) begin
     if (!rst_n) begin
@@ -110,6 +112,7 @@
       REG_DISCARDS: read_word = discards;
       REG_SLICES: read_word = slices;
       REG_BANK_WAITS: read_word = bank_waits;
+      REG_ROW_WAITS: read_word = row_waits;
       default: read_hit = 1'b0;
     endcase
   end
diff -ru a/rtl/bp_engine.sv b/rtl/bp_engine.sv
--- a/rtl/bp_engine.sv
+++ b/rtl/bp_engine.sv
@@ -56,6 +56,8 @@
   logic [31:0]      discards;
   logic [31:0]      slices;
   logic [31:0]      bank_waits;
+  logic             row_waited;
+  logic [31:0]      row_waits;
 
   logic             row_out_valid;
   logic             row_out_ready;
@@ -152,6 +154,7 @@
     .row_ready (row_ready),
     .row_data  (row_data),
     .row_last  (row_last),
+    .row_wait  (row_waited),
     .out_valid (row_out_valid),
     .out_ready (row_out_ready),
     .out_data  (row_out_data),
@@ -541,7 +544,8 @@
     .views          (views),
     .discards       (discards),
     .slices         (slices),
-    .bank_waits     (bank_waits)
+    .bank_waits     (bank_waits),
+    .row_waits      (row_waits)
   );
 
   bp_engine_counter u_views_counter (
@@ -572,4 +576,12 @@
     .value (bank_waits)
   );
 
+  // reset with the row port registers that it watches
+  bp_engine_counter u_row_waits_counter (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .count (row_waited),
+    .value (row_waits)
+  );
+
 endmodule
diff -ru a/rtl/bp_row_skid.sv b/rtl/bp_row_skid.sv
--- a/rtl/bp_row_skid.sv
+++ b/rtl/bp_row_skid.sv
@@ -8,6 +8,7 @@
   output logic        row_ready,
   input  logic [63:0] row_data,
   input  logic        row_last,
+  output logic        row_wait,
 
   output logic        out_valid,
   input  logic        out_ready,
@@ -44,6 +45,7 @@
   end
 
   assign push = in_valid && ready_seen;
+  assign row_wait = in_valid && !ready_seen;
   assign pop = out_valid && out_ready;
 
   bp_engine_fifo #(
