--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -2038,6 +2038,9 @@
       int figures [$];
       int pair_figure [9][9];
       int single_row_figure [9];
+      int one_column_pairs;
+      int column_heights [7] = '{1, 2, 3, 4, 5, 8, 12};
+      int column_figure [9][7];
       int pairs_end;
       int written;
       int measured;
@@ -2050,7 +2053,7 @@
       longint longest;
       set_answer_at_once(512, 512, 100, 0);
       for (int n = 0; n < 4; n++) distinct_words[n] = 1;
-      watchdog_cycles = 3000000;
+      watchdog_cycles = 8000000;
 
       // Every ordered pair of widths once, in de Bruijn order
       add_tile(widths, heights, 8, 5);
@@ -2070,6 +2073,17 @@
         add_tile(widths, heights, 1, 3);
         if (w < 8) add_tile(widths, heights, 8, 3);
       end
+
+      // Every width and height of tile into a one-column tile of five rows,
+      // whose first three rows publish into slots that the tile before can
+      // still hold
+      one_column_pairs = widths.size();
+      for (int w = 1; w <= 8; w++) begin
+        foreach (column_heights[h]) begin
+          add_tile(widths, heights, w, column_heights[h]);
+          add_tile(widths, heights, 1, 5);
+        end
+      end
       note($sformatf("%0d tiles in the chain", widths.size()));
 
       load_context(make_context());
@@ -2116,7 +2130,12 @@
       end
       for (int t = 1; t < pairs_end; t++) pair_figure[widths[t - 1]][widths[t]] = figures[t];
       for (int t = pairs_end; t < widths.size(); t++) begin
-        if (widths[t] == 1 && heights[t] == 3) single_row_figure[widths[t - 1]] = figures[t];
+        if (t < one_column_pairs && widths[t] == 1 && heights[t] == 3) single_row_figure[widths[t - 1]] = figures[t];
+      end
+      for (int t = one_column_pairs + 1; t < widths.size(); t += 2) begin
+        foreach (column_heights[h]) begin
+          if (heights[t - 1] == column_heights[h]) column_figure[widths[t - 1]][h] = figures[t];
+        end
       end
       note($sformatf("start -> 8x5: %0d", figures[0]));
       for (int a = 1; a <= 8; a++) begin
@@ -2127,6 +2146,11 @@
       row = "";
       for (int w = 1; w <= 8; w++) row = {row, $sformatf(" %0d", single_row_figure[w])};
       note($sformatf("8x3 -> 1..8 x1 -> 1x3:%s", row));
+      for (int w = 1; w <= 8; w++) begin
+        row = "";
+        foreach (column_heights[h]) row = {row, $sformatf(" %0d", column_figure[w][h])};
+        note($sformatf("%0dx1,2,3,4,5,8,12 -> 1x5:%s", w, row));
+      end
       if (worst_tile == 0) note($sformatf("worst boundary: start -> %0dx%0d", widths[0], heights[0]));
       else note($sformatf("worst boundary: %0dx%0d -> %0dx%0d (tile %0d)", widths[worst_tile - 1], heights[worst_tile - 1],
                           widths[worst_tile], heights[worst_tile], worst_tile));
@@ -2136,7 +2160,7 @@
       end
       note($sformatf("longest superblock from eN_start to eN_done at the ports: %0d cycles", longest));
       $display("FIGURE sb_cycles %0d", worst);
-      if (worst > 3200) note("sb_cycles misses the 3,200-cycle target");
+      if (worst > 3200) fail($sformatf("sb_cycles %0d misses the 3,200-cycle target", worst));
       wait_cycles(8);
       for (int u = 0; u < 4; u++) reg_expect(REG_SB_CYCLES0 + 12'(4 * u), 0, 32'hffff_ffff, "SB_CYCLES after clear");
     endtask
