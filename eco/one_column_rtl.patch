--- a/rtl/mds_row_sched.sv
+++ b/rtl/mds_row_sched.sv
@@ -59,6 +59,9 @@
   logic [3:0] new_row;
   logic [3:0] start_ok;
   logic [3:0] start_first;
+  logic [3:0] slot_ready;
+  logic [3:0] reader_on_tag;
+  logic [3:0] slot_filling;
   logic [3:0] expected_tag [4];
   logic       row_start;
   logic       retire;
@@ -80,6 +83,13 @@
   assign overrun = tile_cmd_valid & size_ok & queued_valid;
   assign accept  = tile_cmd_valid & size_ok & ~queued_valid;
 
+  // find the readers that run on the set in their slot
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      reader_on_tag[k] = (slot_tag[4*((k + 3) % 4) +: 4] == ((row_col[k] + 4'd1 == row_width[k]) ? row_col[k] : row_col[k] + 4'd1));
+    end
+  end
+
   // Decide which units start. A unit without a row takes the next row of the
   // active tile only on its turn.
   always_comb begin
@@ -89,6 +99,9 @@
       logic [2:0] seq;
       logic       previous_done;
       logic       load_clear;
+      logic       last;
+      logic       publish;
+      logic       below_started;
 
       new_row[k] = ~row_valid[k] & active_valid & (next_seq[1:0] == 2'(k));
 
@@ -96,6 +109,7 @@
       col            = row_valid[k] ? row_col[k] : 4'd0;
       width          = row_valid[k] ? row_width[k] : active_width;
       seq            = row_valid[k] ? row_seq[k] : next_seq;
+      last           = row_valid[k] ? last_row[k] : (next_row == active_height - 8'd1);
 
       // A first row trails the previous tile's last row on unit k-1 by two
       // columns, or by that whole row where it is narrower. Another sequence
@@ -107,11 +121,24 @@
       // keep the first copy behind a load
       load_clear = ~((col == 4'd0) & fctx_loading);
 
+      // Hold a publishing superblock of a tile's first row or of a
+      // one-column tile, while the row below has not started, until slot k
+      // is empty or its reader runs the superblock that reads the set there
+      // and releases it. The row below may wait for a unit that still holds
+      // a row of an earlier tile, and the publish would then wait past the
+      // 3,200-cycle budget. A hold on every row would deadlock the ring.
+      publish       = ~last & ((col != 4'd0) | (width == 4'd1));
+      below_started = row_valid[(k + 1) % 4] & (row_seq[(k + 1) % 4] == seq + 3'd1);
+      slot_ready[k] = ~(publish & (start_first[k] | (width == 4'd1)) & ~below_started)
+                    | (~slot_filling[k] & ~slot_full[k])
+                    | (~slot_filling[k] & running[(k + 1) % 4] & unit_release[(k + 1) % 4] & reader_on_tag[(k + 1) % 4]);
+
       // A later row starts on a full slot alone. The row above fills slot k-1
       // with exactly the sets that this row reads, in order, so the tag is
       // only checked.
       start_ok[k] = ~running[k]
                   & (row_valid[k] | new_row[k])
+                  & slot_ready[k]
                   & (start_first[k] ? previous_done & load_clear : slot_full[(k + 3) % 4]);
 
       // expect set (r-1, min(c+1, W-1))
@@ -204,6 +231,16 @@
     end
   end
 
+  // A set passes two relay stages after its unit's done, so mark the slot
+  // taken until the full flag shows it
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      slot_filling <= 4'd0;
+    end else begin
+      slot_filling <= (slot_filling & ~slot_full) | (unit_done & unit_publish);
+    end
+  end
+
   // describe the superblock to the unit
   always_comb begin
     for (int k = 0; k < 4; k++) begin
