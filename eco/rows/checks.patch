diff --git a/scripts/reset_xcheck b/scripts/reset_xcheck
index 7a32ca2..dbb32be 100755
--- a/scripts/reset_xcheck
+++ b/scripts/reset_xcheck
@@ -24,8 +24,9 @@ SHARED = {
     "": ["link_hold_q", "u_pix_reset_sync.stage2", "u_pix_link_reset_sync.stage2",
          "u_link_reset_sync.stage2", "u_link_pix_reset_sync.stage2"],
     "u_config": ["valid_q", "frame_q", "ignored_q", "quiet_count", "frame_start", "bist_start",
-                 "packet_refused", "frame_refused", "enable", "budget", "shadow_enable", "shadow_budget"],
-    "u_status": ["header_busy", "word_index", "frame_count"]
+                 "packet_refused", "frame_refused", "enable", "budget", "shadow_enable", "shadow_budget",
+                 "line_q", "frame_open", "row_count", "last_rows"],
+    "u_status": ["header_busy", "word_index", "frame_count", "rows_q"]
                 + [f"g_slice[{s}].{flag}" for s in range(4)
                    for flag in ("overflow_flag", "link_reset_flag", "first_flag", "packet_flag", "refused_flag")],
     "u_mbist": ["state", "guard", "element", "phase", "address", "checkerboard", "completed", "fail"],
