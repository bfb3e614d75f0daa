--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -1981,27 +1981,153 @@ package mds_bench_pkg;
       if (interval > 800.0) note("sb_interval misses the 800-cycle target");
     endtask
 
-    // 512 two-word updates in every superblock of an 8-wide, 5-high tile: row 0
-    // hands unit 0 over to row 4, and rows 1 to 3 average and publish
-    task run_worst_case();
+    // A unit ends a superblock only between its eN_done and its next start, so
+    // SB_CYCLES can be read and cleared without losing one while every unit
+    // is either well inside a superblock or idle with UNIT_BUSY low.
+    task sb_cycles_window(output int figure);
       bit [31:0] data;
       bit [1:0] resp;
+      bit safe;
+      int ids [5];
+      bit ok;
+      longint limit;
+      limit = cycle + 40000;
+      do begin
+        reg_read(REG_STATE, data, resp);
+        safe = 1;
+        for (int n = 0; n < 4; n++) begin
+          if (engine_busy[n] && !done_sent[n] && cycle > start_edge[n] + 2
+              && (cost_index[n] < 256 || symbol_plan[n].size() - symbol_index[n] > 160)) continue;
+          if (!engine_busy[n] && !data[5 + n]) continue;
+          safe = 0;
+        end
+        if (!safe) wait_cycles(24);
+      end while (!safe && cycle < limit);
+      if (!safe) fail("no quiet cycle to read SB_CYCLES");
+
+      // Read all four, then clear
+      for (int u = 0; u < 4; u++) ids[u] = axi_issue(0, REG_SB_CYCLES0 + 12'(4 * u), 0, 0, 0, TILE_ACCEPT);
+      for (int u = 0; u < 4; u++) axi_wait(ids[u], ok);
+      ids[4] = axi_issue(1, REG_SB_CYCLES_CLEAR, 0, 0, 0, TILE_ACCEPT);
+      axi_wait(ids[4], ok);
+      figure = 0;
+      for (int u = 0; u < 4; u++) begin
+        if (int'(axi_data[ids[u]][15:0]) > figure) figure = int'(axi_data[ids[u]][15:0]);
+      end
+      foreach (sb_records[i]) begin
+        if (sb_records[i].done >= axi_addr_edge[ids[0]] - 2 && sb_records[i].done <= sb_cycles_clear_edge) begin
+          fail($sformatf("e%0d_done at edge %0d falls between the SB_CYCLES reads and the clear", sb_records[i].unit, sb_records[i].done));
+        end
+      end
+    endtask
+
+    function void add_tile(ref int widths [$], ref int heights [$], input int width, input int height);
+      widths.push_back(width);
+      heights.push_back(height);
+    endfunction
+
+    // 512 two-word updates in every superblock of a chain of tiles. The first,
+    // 8x5 from idle, hands unit 0 over to row 4 while rows 1 to 3 average and
+    // publish. Three rows on each side of a boundary give it the alignment of
+    // long tiles.
+    task run_worst_case();
+      int widths [$];
+      int heights [$];
+      int figures [$];
+      int pair_figure [9][9];
+      int single_row_figure [9];
+      int pairs_end;
+      int written;
+      int measured;
+      int figure;
       int worst;
+      int worst_tile;
+      string row;
+      bit [31:0] data;
+      bit [1:0] resp;
       longint longest;
       set_answer_at_once(512, 512, 100, 0);
       for (int n = 0; n < 4; n++) distinct_words[n] = 1;
+      watchdog_cycles = 3000000;
+
+      // Every ordered pair of widths once, in de Bruijn order
+      add_tile(widths, heights, 8, 5);
+      for (int a = 8; a >= 1; a--) begin
+        if (a < 8) add_tile(widths, heights, a, 3);
+        for (int b = a - 1; b >= 1; b--) begin
+          add_tile(widths, heights, a, 3);
+          add_tile(widths, heights, b, 3);
+        end
+      end
+      add_tile(widths, heights, 8, 3);
+      pairs_end = widths.size();
+
+      // One row of each width between an 8-wide tile and a one-column tile
+      for (int w = 1; w <= 8; w++) begin
+        add_tile(widths, heights, w, 1);
+        add_tile(widths, heights, 1, 3);
+        if (w < 8) add_tile(widths, heights, 8, 3);
+      end
+      note($sformatf("%0d tiles in the chain", widths.size()));
+
       load_context(make_context());
       wait_load_done();
       reg_write(REG_SB_CYCLES_CLEAR, 0);
-      tile_write(8, 5, TILE_ACCEPT);
-      wait_idle(200000);
+
+      // Write each tile once the queue has room; a new window at each tile's first superblock
+      written = 0;
+      measured = 1;
+      while (written < widths.size() || measured < widths.size()) begin
+        if (written < widths.size()) begin
+          reg_read(REG_STATE, data, resp);
+          if (!data[2]) begin
+            tile_write(widths[written], heights[written], TILE_ACCEPT);
+            written++;
+          end
+        end
+        if (measured < written && tile_copied.exists(measured) && tile_copied[measured]) begin
+          sb_cycles_window(figure);
+          figures.push_back(figure);
+          if (measured == 1) note($sformatf("tile 0, %0dx%0d from idle: sb_cycles %0d", widths[0], heights[0], figure));
+          else note($sformatf("tile %0d, %0dx%0d -> %0dx%0d: sb_cycles %0d", measured - 1, widths[measured - 2], heights[measured - 2],
+                              widths[measured - 1], heights[measured - 1], figure));
+          measured++;
+        end else begin
+          wait_cycles(256);
+        end
+      end
+      wait_idle(400000);
       check_rest();
+      sb_cycles_window(figure);
+      figures.push_back(figure);
+      note($sformatf("tile %0d, %0dx%0d -> %0dx%0d: sb_cycles %0d", measured - 1, widths[measured - 2], heights[measured - 2],
+                     widths[measured - 1], heights[measured - 1], figure));
+
+      // Window t holds the superblocks that ended after tile t started and before tile t+1 did
       worst = 0;
-      for (int u = 0; u < 4; u++) begin
-        reg_read(REG_SB_CYCLES0 + 12'(4 * u), data, resp);
-        note($sformatf("SB_CYCLES%0d = %0d", u, data));
-        if (int'(data[15:0]) > worst) worst = int'(data[15:0]);
-      end
+      worst_tile = 0;
+      foreach (figures[t]) begin
+        if (figures[t] > worst) begin
+          worst = figures[t];
+          worst_tile = t;
+        end
+      end
+      for (int t = 1; t < pairs_end; t++) pair_figure[widths[t - 1]][widths[t]] = figures[t];
+      for (int t = pairs_end; t < widths.size(); t++) begin
+        if (widths[t] == 1 && heights[t] == 3) single_row_figure[widths[t - 1]] = figures[t];
+      end
+      note($sformatf("start -> 8x5: %0d", figures[0]));
+      for (int a = 1; a <= 8; a++) begin
+        row = "";
+        for (int b = 1; b <= 8; b++) row = {row, $sformatf(" %0d", pair_figure[a][b])};
+        note($sformatf("%0dx3 -> 1..8 x3:%s", a, row));
+      end
+      row = "";
+      for (int w = 1; w <= 8; w++) row = {row, $sformatf(" %0d", single_row_figure[w])};
+      note($sformatf("8x3 -> 1..8 x1 -> 1x3:%s", row));
+      if (worst_tile == 0) note($sformatf("worst boundary: start -> %0dx%0d", widths[0], heights[0]));
+      else note($sformatf("worst boundary: %0dx%0d -> %0dx%0d (tile %0d)", widths[worst_tile - 1], heights[worst_tile - 1],
+                          widths[worst_tile], heights[worst_tile], worst_tile));
       longest = 0;
       foreach (sb_records[i]) begin
         if (sb_records[i].done - sb_records[i].start > longest) longest = sb_records[i].done - sb_records[i].start;
@@ -2009,7 +2135,6 @@ package mds_bench_pkg;
       note($sformatf("longest superblock from eN_start to eN_done at the ports: %0d cycles", longest));
       $display("FIGURE sb_cycles %0d", worst);
       if (worst > 3200) note("sb_cycles misses the 3,200-cycle target");
-      reg_write(REG_SB_CYCLES_CLEAR, 0);
       wait_cycles(8);
       for (int u = 0; u < 4; u++) reg_expect(REG_SB_CYCLES0 + 12'(4 * u), 0, 32'hffff_ffff, "SB_CYCLES after clear");
     endtask
