--- a/rtl/mds_row_sched.sv
+++ b/rtl/mds_row_sched.sv
@@ -97,7 +97,7 @@
       logic [3:0] col;
       logic [3:0] width;
       logic [2:0] seq;
-      logic       previous_done;
+      logic       earlier_done;
       logic       load_clear;
       logic       last;
       logic       publish;
@@ -111,12 +111,18 @@
       seq            = row_valid[k] ? row_seq[k] : next_seq;
       last           = row_valid[k] ? last_row[k] : (next_row == active_height - 8'd1);
 
-      // A first row trails the previous tile's last row on unit k-1 by two
-      // columns, or by that whole row where it is narrower. Another sequence
-      // number on unit k-1 means the row has finished.
-      previous_done = (row_seq[(k + 3) % 4] != seq - 3'd1)
-                    | ~row_valid[(k + 3) % 4]
-                    | (row_col[(k + 3) % 4] > col + 4'd1);
+      // A first row trails every row of an earlier tile that still runs by
+      // two columns, or by that whole row where it is narrower. Rows seq-1
+      // to seq-3 sit on units k-1 to k-3, and another sequence number on a
+      // unit means that row has finished. A narrow tile of one or two rows
+      // leaves rows of the tile before it on units k-2 and k-3.
+      earlier_done = 1'b1;
+      for (int j = 1; j < 4; j++) begin
+        earlier_done = earlier_done
+                     & ((row_seq[(k + 4 - j) % 4] != seq - 3'(j))
+                      | ~row_valid[(k + 4 - j) % 4]
+                      | (row_col[(k + 4 - j) % 4] > col + 4'd1));
+      end
 
       // keep the first copy behind a load
       load_clear = ~((col == 4'd0) & fctx_loading);
@@ -139,7 +145,7 @@
       start_ok[k] = ~running[k]
                   & (row_valid[k] | new_row[k])
                   & slot_ready[k]
-                  & (start_first[k] ? previous_done & load_clear : slot_full[(k + 3) % 4]);
+                  & (start_first[k] ? earlier_done & load_clear : slot_full[(k + 3) % 4]);
 
       // expect set (r-1, min(c+1, W-1))
       expected_tag[k] = (col + 4'd1 == width) ? col : col + 4'd1;
