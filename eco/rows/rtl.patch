diff --git a/rtl/rawc.sv b/rtl/rawc.sv
index c6051db..9a4a0a6 100644
--- a/rtl/rawc.sv
+++ b/rtl/rawc.sv
@@ -33,6 +33,7 @@ module rawc #(
   logic         bist_busy;
   logic         packet_refused;
   logic         frame_refused;
+  logic [11:0]  last_rows;
   logic [127:0] hdr_word;
   logic [3:0]   hdr_valid;
   logic [3:0]   overflow;
@@ -99,7 +100,8 @@ module rawc #(
     .qtable         (qtable),
     .bist_start     (bist_start),
     .packet_refused (packet_refused),
-    .frame_refused  (frame_refused)
+    .frame_refused  (frame_refused),
+    .last_rows      (last_rows)
   );
 
   rawc_status #(
@@ -117,6 +119,7 @@ module rawc #(
     .frame_refused  (frame_refused),
     .bist_fail      (bist_fail),
     .bist_completed (bist_completed),
+    .last_rows      (last_rows),
     .hdr_word       (hdr_word),
     .hdr_valid      (hdr_valid)
   );
diff --git a/rtl/rawc_config.sv b/rtl/rawc_config.sv
index ad2a8c5..e6f4ef7 100644
--- a/rtl/rawc_config.sv
+++ b/rtl/rawc_config.sv
@@ -17,7 +17,8 @@ module rawc_config (
   output logic [63:0] qtable,
   output logic        bist_start,
   output logic        packet_refused,
-  output logic        frame_refused
+  output logic        frame_refused,
+  output logic [11:0] last_rows
 );
 
   localparam logic [7:0]  PACKET_KEY     = 8'hA5;
@@ -29,6 +30,7 @@ module rawc_config (
   localparam logic [5:0]  RESET_BUDGET   = 6'd24;
   localparam logic [63:0] RESET_QTABLE   = 64'hDB987654_43322110;
   localparam logic [3:0]  RESET_ENABLE   = 4'hF;
+  localparam logic [11:0] ROWS_FULL      = 12'hFFF;
 
   logic        bus_ignored;
   logic [1:0]  quiet_count;
@@ -49,6 +51,9 @@ module rawc_config (
   logic [5:0]  shadow_budget;
   logic [63:0] shadow_qtable;
   logic [3:0]  shadow_enable;
+  logic        line_q;
+  logic        frame_open;
+  logic [11:0] row_count;
 
   // Ignore the bus during either reset and two cycles after it
   always_ff @(posedge clk) begin
@@ -74,6 +79,14 @@ module rawc_config (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (pix_rst) begin
+      line_q <= 1'b0;
+    end else begin
+      line_q <= pix_line;
+    end
+  end
+
   always_ff @(posedge clk) begin
     key_q     <= pix_key;
     address_q <= pix_address;
@@ -143,4 +156,23 @@ module rawc_config (
     end
   end
 
+  // Count the line marks of the accepted frame
+  // The count follows the bus to the end of the frame whatever the slices
+  // do, so a link reset, an overflow or disabled slices leave it whole.
+  always_ff @(posedge clk) begin
+    if (pix_rst) begin
+      frame_open <= 1'b0;
+      row_count  <= 12'd0;
+      last_rows  <= 12'd0;
+    end else if (frame_start) begin
+      frame_open <= 1'b1;
+      row_count  <= 12'd1;
+    end else if (frame_open && !frame_q) begin
+      frame_open <= 1'b0;
+      last_rows  <= row_count;
+    end else if (frame_open && valid_q && line_q && (row_count != ROWS_FULL)) begin
+      row_count <= row_count + 12'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/rawc_status.sv b/rtl/rawc_status.sv
index a45b9ed..e1999d1 100644
--- a/rtl/rawc_status.sv
+++ b/rtl/rawc_status.sv
@@ -15,6 +15,7 @@ module rawc_status #(
   input  logic         frame_refused,
   input  logic [19:0]  bist_fail,        // slice s in bits 5s+4:5s
   input  logic         bist_completed,
+  input  logic [11:0]  last_rows,
   output logic [127:0] hdr_word,         // slice s in bits 32s+31:32s
   output logic [3:0]   hdr_valid
 );
@@ -58,6 +59,7 @@ module rawc_status #(
   logic [15:0] frame_count;
   logic [31:0] common_word;
   logic [31:0] crc_q;
+  logic [11:0] rows_q;
 
   // Step through H0 to H5
   always_ff @(posedge clk) begin
@@ -87,13 +89,24 @@ module rawc_status #(
     end
   end
 
+  // Hold the rows of the frame before this one for its header
+  // A frame that ends within four cycles of its start would otherwise show
+  // its own count in H4.
+  always_ff @(posedge clk) begin
+    if (pix_rst) begin
+      rows_q <= 12'd0;
+    end else if (frame_start) begin
+      rows_q <= last_rows;
+    end
+  end
+
   // Build the words shared by all slices, slice fields and flags zero
   always_comb begin
     case (next_index)
       3'd1:    common_word = {frame_count, 2'b00, budget, GROUP_FIELD, 4'b0000};
       3'd2:    common_word = qtable[31:0];
       3'd3:    common_word = qtable[63:32];
-      3'd4:    common_word = {16'd0, enable, 12'd0};
+      3'd4:    common_word = {4'd0, rows_q, enable, 12'd0};
       default: common_word = SYNC_WORD;
     endcase
   end
