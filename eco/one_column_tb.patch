--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -2038,6 +2038,13 @@
       int figures [$];
       int pair_figure [9][9];
       int single_row_figure [9];
+      int groups [$];
+      int group_figure [5];
+      string group_names [5] = '{"every width, 1 to 4 rows, and 8x12 into 1x5",
+                                  "8x1..3 -> 1x1..2 -> 3x3 or 8x3, and 8x1 -> 2x1 -> 8x3",
+                                  "8x1 -> two of 1x1 and 1x2 -> 8x3",
+                                  "24 tiles of random size",
+                                  "unused"};
       int pairs_end;
       int written;
       int measured;
@@ -2050,7 +2057,7 @@
       longint longest;
       set_answer_at_once(512, 512, 100, 0);
       for (int n = 0; n < 4; n++) distinct_words[n] = 1;
-      watchdog_cycles = 3000000;
+      watchdog_cycles = 6000000;
 
       // Every ordered pair of widths once, in de Bruijn order
       add_tile(widths, heights, 8, 5);
@@ -2070,6 +2077,51 @@
         add_tile(widths, heights, 1, 3);
         if (w < 8) add_tile(widths, heights, 8, 3);
       end
+
+      // The tiles so far form no group
+      while (groups.size() < widths.size()) groups.push_back(-1);
+
+      // Tiles of every width into a one-column tile of five rows, whose first
+      // three rows publish into slots that the tile before can still hold
+      for (int w = 1; w <= 8; w++) begin
+        for (int h = 1; h <= 4; h++) begin
+          add_tile(widths, heights, w, h);
+          add_tile(widths, heights, 1, 5);
+        end
+      end
+      add_tile(widths, heights, 8, 12);
+      add_tile(widths, heights, 1, 5);
+      while (groups.size() < widths.size()) groups.push_back(0);
+
+      // A short one-column tile lets the next tile's first row run ahead of
+      // an 8-wide row of the tile before
+      for (int above = 1; above <= 3; above++) begin
+        for (int rows = 1; rows <= 2; rows++) begin
+          for (int w = 3; w <= 8; w += 5) begin
+            add_tile(widths, heights, 8, above);
+            add_tile(widths, heights, 1, rows);
+            add_tile(widths, heights, w, 3);
+          end
+        end
+      end
+      add_tile(widths, heights, 8, 1);
+      add_tile(widths, heights, 2, 1);
+      add_tile(widths, heights, 8, 3);
+      while (groups.size() < widths.size()) groups.push_back(1);
+
+      // Two short tiles between 8-wide tiles
+      for (int first = 1; first <= 2; first++) begin
+        for (int second = 1; second <= 2; second++) begin
+          add_tile(widths, heights, 8, 1);
+          add_tile(widths, heights, 1, first);
+          add_tile(widths, heights, 1, second);
+          add_tile(widths, heights, 8, 3);
+        end
+      end
+      while (groups.size() < widths.size()) groups.push_back(2);
+
+      for (int t = 0; t < 24; t++) add_tile(widths, heights, random_range(1, 8), random_range(1, 6));
+      while (groups.size() < widths.size()) groups.push_back(3);
       note($sformatf("%0d tiles in the chain", widths.size()));
 
       load_context(make_context());
@@ -2116,7 +2168,8 @@
       end
       for (int t = 1; t < pairs_end; t++) pair_figure[widths[t - 1]][widths[t]] = figures[t];
       for (int t = pairs_end; t < widths.size(); t++) begin
-        if (widths[t] == 1 && heights[t] == 3) single_row_figure[widths[t - 1]] = figures[t];
+        if (groups[t] < 0 && widths[t] == 1 && heights[t] == 3) single_row_figure[widths[t - 1]] = figures[t];
+        if (groups[t] >= 0 && figures[t] > group_figure[groups[t]]) group_figure[groups[t]] = figures[t];
       end
       note($sformatf("start -> 8x5: %0d", figures[0]));
       for (int a = 1; a <= 8; a++) begin
@@ -2127,6 +2180,7 @@
       row = "";
       for (int w = 1; w <= 8; w++) row = {row, $sformatf(" %0d", single_row_figure[w])};
       note($sformatf("8x3 -> 1..8 x1 -> 1x3:%s", row));
+      for (int g = 0; g < 4; g++) note($sformatf("%s: %0d", group_names[g], group_figure[g]));
       if (worst_tile == 0) note($sformatf("worst boundary: start -> %0dx%0d", widths[0], heights[0]));
       else note($sformatf("worst boundary: %0dx%0d -> %0dx%0d (tile %0d)", widths[worst_tile - 1], heights[worst_tile - 1],
                           widths[worst_tile], heights[worst_tile], worst_tile));
@@ -2136,7 +2190,7 @@
       end
       note($sformatf("longest superblock from eN_start to eN_done at the ports: %0d cycles", longest));
       $display("FIGURE sb_cycles %0d", worst);
-      if (worst > 3200) note("sb_cycles misses the 3,200-cycle target");
+      if (worst > 3200) fail($sformatf("sb_cycles %0d misses the 3,200-cycle target", worst));
       wait_cycles(8);
       for (int u = 0; u < 4; u++) reg_expect(REG_SB_CYCLES0 + 12'(4 * u), 0, 32'hffff_ffff, "SB_CYCLES after clear");
     endtask
