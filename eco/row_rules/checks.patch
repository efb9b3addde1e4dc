diff --git a/scripts/reset_xcheck b/scripts/reset_xcheck
index dbb32be..269768e 100755
--- a/scripts/reset_xcheck
+++ b/scripts/reset_xcheck
@@ -26,7 +26,7 @@ SHARED = {
     "u_config": ["valid_q", "frame_q", "ignored_q", "quiet_count", "frame_start", "bist_start",
                  "packet_refused", "frame_refused", "enable", "budget", "shadow_enable", "shadow_budget",
                  "line_q", "frame_open", "row_count", "last_rows"],
-    "u_status": ["header_busy", "word_index", "frame_count", "rows_q"]
+    "u_status": ["header_busy", "word_index", "frame_count", "rows_q", "frame_broken", "broken_q"]
                 + [f"g_slice[{s}].{flag}" for s in range(4)
                    for flag in ("overflow_flag", "link_reset_flag", "first_flag", "packet_flag", "refused_flag")],
     "u_mbist": ["state", "guard", "element", "phase", "address", "checkerboard", "completed", "fail"],
