diff -ru a/rtl/rawc.sv b/rtl/rawc.sv
--- a/rtl/rawc.sv	2026-12-24 19:05:04.522535967 +0000
+++ b/rtl/rawc.sv	2026-12-24 19:25:09.561157557 +0000
@@ -43,6 +43,7 @@
   logic [19:0]  bist_fail;
   logic         bist_completed;
   logic         scan_unused;
+  logic [3:0]   row_broken;
 
   // Synchronize both resets into both clocks
   rawc_sync u_pix_reset_sync (
@@ -122,6 +123,7 @@
     .bist_fail      (bist_fail),
     .bist_completed (bist_completed),
     .last_rows      (last_rows),
+    .row_broken     (row_broken),
     .hdr_word       (hdr_word),
     .hdr_valid      (hdr_valid)
   );
@@ -171,7 +173,8 @@
       .link_hold    (link_hold),
       .link_hold_q  (link_hold_q),
       .link_data    (link_data[16*s+15:16*s]),
-      .link_valid   (link_valid[s])
+      .link_valid   (link_valid[s]),
+      .row_broken   (row_broken[s])
     );
   end
 
diff -ru a/rtl/rawc_pixel_in.sv b/rtl/rawc_pixel_in.sv
--- a/rtl/rawc_pixel_in.sv	2026-12-24 19:05:04.523381149 +0000
+++ b/rtl/rawc_pixel_in.sv	2026-12-24 19:05:04.707512363 +0000
@@ -23,7 +23,8 @@
   output logic [8:0]  pair_index,
   output logic [23:0] pair_pixels,
   output logic        frame_new,
-  output logic        running
+  output logic        running,
+  output logic        row_broken
 );
 
   localparam logic [8:0] PAIRS_PER_GROUP = 9'(GROUP_SIZE / 2);
@@ -119,6 +120,13 @@
     end
   end
 
+  // Find a cycle that breaks the row rules (release 1.3.1)
+  // Stage 0 holds the bus cycle after the pair in stage 1, so while a row
+  // runs and its pair is not the 512th, stage 0 holds the row's second to
+  // 512th cycle. Each needs pix_valid and pix_frame high and pix_line low;
+  // a line mark there is the one that the row ignores.
+  assign row_broken = !row_open && (!port_valid || !port_frame || port_line);
+
   // Take the frame only when enabled
   // The enable in force is valid from the cycle after frame_start, the cycle
   // in which pair 0 sits in stage 1, so it is sampled there. This keeps the
diff -ru a/rtl/rawc_slice.sv b/rtl/rawc_slice.sv
--- a/rtl/rawc_slice.sv	2026-12-24 19:05:04.523901523 +0000
+++ b/rtl/rawc_slice.sv	2026-12-24 19:05:04.708045972 +0000
@@ -29,7 +29,8 @@
   input  logic        link_hold,
   input  logic        link_hold_q,
   output logic [15:0] link_data,
-  output logic        link_valid
+  output logic        link_valid,
+  output logic        row_broken
 );
 
   logic        clk_slice;
@@ -187,7 +188,8 @@
     .pair_index       (pair_index),
     .pair_pixels      (pair_pixels),
     .frame_new        (frame_new),
-    .running          (running)
+    .running          (running),
+    .row_broken       (row_broken)
   );
 
   rawc_row_buffer u_row_buffer (
diff -ru a/rtl/rawc_status.sv b/rtl/rawc_status.sv
--- a/rtl/rawc_status.sv	2026-12-24 19:05:04.524219678 +0000
+++ b/rtl/rawc_status.sv	2026-12-24 21:12:26.444078738 +0000
@@ -17,6 +17,7 @@
   input  logic [19:0]  bist_fail,        // slice s in bits 5s+4:5s
   input  logic         bist_completed,
   input  logic [11:0]  last_rows,
+  input  logic [3:0]   row_broken,       // slice s in bit s
   output logic [127:0] hdr_word,         // slice s in bits 32s+31:32s
   output logic [3:0]   hdr_valid
 );
@@ -52,6 +53,9 @@
 
   localparam logic [31:0] CRC_AFTER_SYNC = crc_word(CRC_INIT, SYNC_WORD);
 
+  // What H4 bit 11 adds to the CRC of a header, by the CRC's linearity
+  localparam logic [31:0] ROW_RULES_TERM = crc_word(32'd0, 32'h00000800);
+
   logic        header_busy;
   logic [2:0]  word_index;
   logic [2:0]  next_index;
@@ -63,6 +67,13 @@
   logic [11:0] rows_q;
   logic        clk_header;
   logic        header_enable;
+  logic        frame_broken;
+  logic        broken_q;
+  logic        row_rules_set;
+
+  // The CRC's next state without H4 bit 11, kept as a net of its own so
+  // that an ECO joins bit 11 to it with one XOR a bit (release 1.3.1)
+  (* keep *) logic [31:0] crc_plain;
 
   // Gate the header registers between headers
   assign header_enable = pix_rst || frame_start || header_busy;
@@ -113,6 +124,25 @@
     end
   end
 
+  // Note a break of the row rules in the accepted frame, and hold the
+  // note of the frame before for its header (release 1.3.1)
+  // A slice reports a break from the second to the 512th cycle of each row
+  // that it follows. The cycle of a frame start opens the new frame's note.
+  always_ff @(posedge clk) begin
+    if (pix_rst) begin
+      frame_broken <= 1'b0;
+      broken_q     <= 1'b0;
+    end else if (frame_start) begin
+      frame_broken <= 1'b0;
+      broken_q     <= frame_broken;
+    end else begin
+      frame_broken <= frame_broken || (row_broken != 4'd0);
+    end
+  end
+
+  // H4 is loaded in this cycle and the CRC takes it, with bit 11 set
+  assign row_rules_set = status_carry && !frame_start && broken_q;
+
   // Build the words shared by all slices, slice fields and flags zero
   always_comb begin
     case (next_index)
@@ -125,14 +155,14 @@
   end
 
   // Run the shared CRC over H0 to H4
+  // The common words leave H4 bit 11 at 0, and its term is added when the
+  // CRC takes H4.
+  assign crc_plain = pix_rst ? CRC_INIT :
+                     frame_start ? CRC_AFTER_SYNC :
+                     (header_busy && (word_index <= 3'd3)) ? crc_word(crc_q, common_word) : crc_q;
+
   always_ff @(posedge clk_header) begin
-    if (pix_rst) begin
-      crc_q <= CRC_INIT;
-    end else if (frame_start) begin
-      crc_q <= CRC_AFTER_SYNC;
-    end else if (header_busy && (word_index <= 3'd3)) begin
-      crc_q <= crc_word(crc_q, common_word);
-    end
+    crc_q <= crc_plain ^ ((row_rules_set && !pix_rst) ? ROW_RULES_TERM : 32'd0);
   end
 
   for (genvar s = 0; s < 4; s++) begin : g_slice
@@ -147,6 +177,7 @@
     logic [10:0] status_bits;
     logic [31:0] word_q;
     logic [31:0] word_next;
+    (* keep *) logic word_11;
 
     // Keep sticky flags until a header carries them
     assign carried = status_carry && enable[s];
@@ -182,12 +213,22 @@
       endcase
     end
 
+    // H4 bit 11 is the same on every lane (release 1.3.1)
+    // The common word leaves it at 0 in H4, so it joins the bit's next
+    // state, kept as a net of its own, with one OR.
+    assign word_11 = header_load ? word_next[11] : word_q[11];
+
     always_ff @(posedge clk_header) begin
       if (header_load) begin
-        word_q <= word_next;
+        word_q[31:12] <= word_next[31:12];
+        word_q[10:0]  <= word_next[10:0];
       end
     end
 
+    always_ff @(posedge clk_header) begin
+      word_q[11] <= word_11 || row_rules_set;
+    end
+
     assign hdr_word[32*s+31:32*s] = word_q;
     assign hdr_valid[s]           = header_busy && enable[s];
   end
