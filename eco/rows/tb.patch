diff --git a/tb/README.rst b/tb/README.rst
index 3c14fb9..650d833 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,7 @@ the same folder, because the case paths are relative to it::
     build/bench/obj/bench +test=workload +period_ns=8.333
 
 The build takes about a minute and one run a few seconds. The sign-off
-command builds and runs the nine cases of ``design.json`` in the same way with
+command builds and runs the eleven cases of ``design.json`` in the same way with
 ``signoff run signoff/rawc.toml --only bench``. The four-state simulator runs
 the same files, and its command line is given in ``tools/README.rst``.
 
@@ -89,10 +89,11 @@ Output
 
 The bench prints one line per frame and lane as each frame completes or is
 cut, and one line per frame start, reset, memory fault, ``D`` and ``E`` of the
-script. Where a header's status word differs, it also prints the expected and
-received BIST result bits. A
-passing run ends with ``FIGURE cycles N`` (``clk_pix`` cycles in all) and
-``BENCH PASS``. The workload run prints ``FIGURE pixels_per_cycle`` ahead of
+script. The line of a whole frame gives its header's frame count, budget,
+rows of the last frame (H4 bits 27:16) and status bits 15:0. Where a
+header's status word differs, it also prints the expected and received BIST
+result bits. A passing run ends with ``FIGURE cycles N`` (``clk_pix``
+cycles in all) and ``BENCH PASS``. The workload run prints ``FIGURE pixels_per_cycle`` ahead of
 them. It counts the rows that arrived whole on all four lanes, and divides
 eight pixels for each valid cycle of those rows by the cycles from each row's
 first to its last valid cycle. The bench pairs the n-th frame of the script
@@ -182,7 +183,7 @@ and a frame of three rows follow, with ``link_hold`` high in about one link
 cycle of eight, and then 400 cycles of blanking. From the eighth cycle of the
 reset, the minimum reset length, to the end the bench checks that
 ``link_valid`` and ``scan_out`` are never unknown, that ``link_data`` is
-known whenever its lane is valid, and that 348 control registers are known
+known whenever its lane is valid, and that 352 control registers are known
 on every falling ``clk_pix`` edge. These are the valid, state, pointer and
 counter registers of every unit, and the reset synchronizers. The script
 lists them by unit.
diff --git a/tb/rawc_tb.sv b/tb/rawc_tb.sv
index bcebba9..3170d74 100644
--- a/tb/rawc_tb.sv
+++ b/tb/rawc_tb.sv
@@ -363,6 +363,24 @@ module rawc_tb;
     return 1'b1;
   endfunction
 
+  // Find a folder beside the bench's own source tree
+  // A patched copy of the sources keeps its cases with it, so the default
+  // folder is taken from the bench's path when that has a folder part.
+  function automatic string beside_bench(input string folder);
+    string file;
+    int slashes;
+    file = `__FILE__;
+    slashes = 0;
+    for (int i = file.len() - 1; i >= 0; i--) begin
+      if (file[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {file.substr(0, i), folder};
+      end
+    end
+    return folder;
+  endfunction
+
   // Check a header once its six words have matched
   function automatic void check_header(input int lane, input int frame);
     logic [31:0] crc;
@@ -384,7 +402,8 @@ module rawc_tb;
       return "no header";
     info = expected_word(lane, frame, 1);
     status = expected_word(lane, frame, STATUS_WORD);
-    return $sformatf("count %0d, budget %0d, status %04x", info[31:16], info[15:8], status[15:0]);
+    return $sformatf("count %0d, budget %0d, rows %0d, status %04x", info[31:16], info[15:8], status[27:16],
+                     status[15:0]);
   endfunction
 
   // Close the lane's frame after the words received
@@ -764,7 +783,7 @@ module rawc_tb;
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME");
     if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "tests/cases";
+      case_folder = beside_bench("tests/cases");
     load_drive({case_folder, "/", test_name, "/drive.txt"});
     for (int lane = 0; lane < LANES; lane++)
       load_lane(lane, $sformatf("%s/%s/lane%0d.txt", case_folder, test_name, lane));
