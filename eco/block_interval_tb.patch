--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -1934,10 +1934,11 @@ package mds_bench_pkg;
 
     // Runs
 
-    // Sustained tiles 7 and 8 wide, engines answering at once
+    // Sustained 8-wide tiles with 512 two-word updates in every superblock,
+    // engines answering at once
     task run_workload();
-      int widths [4] = '{8, 8, 7, 8};
-      int heights [4] = '{4, 3, 3, 3};
+      int widths [4] = '{8, 8, 8, 8};
+      int heights [4] = '{8, 6, 6, 8};
       int frame_last [4] = '{0, 1, 0, 1};
       bit [31:0] data;
       bit [1:0] resp;
@@ -1946,8 +1947,9 @@ package mds_bench_pkg;
       int polls;
       longint span;
       real interval;
-      set_answer_at_once(120, 360, 30, 25);
+      set_answer_at_once(512, 512, 100, 0);
       set_actx_traffic(6, 4, 0, 256);
+      watchdog_cycles = 1000000;
       axi_overlap = 2;
       load_context(make_context());
       wait_load_done();
