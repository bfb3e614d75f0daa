--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -52,6 +52,12 @@
   localparam int STATE_SAMPLE_OFFSET = -1;
   localparam int SLOT_BOUNDS_LANES   = 4;
 
+  // Traced above-context words carry this mark in bits 127:112
+  localparam bit [15:0] TRACE_MARK = 16'hac7e;
+
+  // A held superblock goes on when no unit has started one for this long
+  localparam int RELEASE_QUIET = 1500;
+
   localparam int SLOT_EMPTY  = 0;
   localparam int SLOT_FULL   = 1;
   localparam int SLOT_EITHER = 2;
@@ -317,6 +323,23 @@
     bit            hold_done_reader [4];
     bit            done_held [4];
 
+    // Above-context words traced through each superblock
+    int            trace_base [int];
+    bit            trace_open [4];
+    int            trace_reads_end [4];
+    int            trace_writes_end [4];
+    bit [127:0]    trace_last [256];
+    bit [1:0]      trace_flagged [4];
+    int            row_width_seen [int];
+
+    // Superblocks whose eN_done waits for another one to end
+    int            held_tile;
+    int            held_row;
+    int            held_first;
+    int            held_last;
+    int            release_row;
+    int            release_offset;
+
     // First read edge after rst_n
     longint        first_arready_edge;
 
@@ -859,7 +882,9 @@
         previous_cost_valid[n] = 0;
         previous_rdata_valid[n] = 0;
         stray_done_edges[n].delete();
+        trace_open[n] = 0;
       end
+      trace_last = '{default: '0};
       for (int a = 0; a < 256; a++) begin
         if (last_write_edge[a] >= when - 16) above.forget(a);
       end
@@ -962,6 +987,118 @@
 
     // Engines
 
+    // A first row starts only once every row of an earlier tile still running
+    // has been answered at column min(c+1, W'-1)
+    function void check_earlier_rows(int n, superblock_t sb);
+      int row;
+      int column;
+      longint key;
+      for (int j = 1; j < 4; j++) begin
+        row = sb.global_row - j;
+        if (row < 0 || !row_width_seen.exists(row)) break;
+        column = above_column(sb.column, row_width_seen[row]);
+        key = model.key(row, column);
+        if (!model.done_cycle.exists(key) || model.done_cycle[key] >= cycle) begin
+          fail($sformatf("e%0d_start of %s before column %0d of row %0d, %0d rows earlier on unit %0d, was answered", n, sb_name(sb),
+                         column, row, j, (n + 4 - j) % 4));
+        end
+      end
+    endfunction
+
+    // Tag an above-context word with the superblock that writes it
+    function bit [127:0] trace_word(superblock_t sb, int address);
+      return {TRACE_MARK, 16'(sb.tile), 16'(sb.row), 16'(sb.column), 16'(sb.global_row), 16'(address), random32()};
+    endfunction
+
+    function string trace_origin(bit [127:0] data);
+      if (data[127:112] != TRACE_MARK) return "no traced superblock";
+      return $sformatf("tile %0d (%0d,%0d)", data[111:96], data[95:80], data[79:64]);
+    endfunction
+
+    // Read the words of the own column and of the next column of the tile
+    function void trace_reads(int n, superblock_t sb);
+      actx_request_t request;
+      int first;
+      int columns;
+      first = 4 * (trace_base[sb.tile] + sb.column);
+      columns = (sb.column + 1 < sb.width) ? 2 : 1;
+      request.data = '0;
+      request.not_before = 0;
+      for (int a = first; a < first + 4 * columns; a++) begin
+        request.address = a;
+        actx_read_queue[n].push_back(request);
+      end
+      trace_open[n] = 1;
+      trace_flagged[n] = 0;
+      trace_reads_end[n] = actx_reads_done[n] + 4 * columns;
+      trace_writes_end[n] = -1;
+    endfunction
+
+    // Keep eN_done back until the reads are in, a held superblock is
+    // released and the own column is written
+    function bit trace_holds_done(int n);
+      actx_request_t request;
+      superblock_t sb;
+      longint key;
+      int first;
+      if (!trace_open[n]) return 0;
+      sb = engine_sb[n];
+      if (actx_reads_done[n] < trace_reads_end[n]) return 1;
+      if (trace_writes_end[n] < 0) begin
+
+        // Release on the awaited end, or once every other unit has stopped
+        if (sb.tile == held_tile && sb.row == held_row && sb.column >= held_first && sb.column <= held_last) begin
+          key = model.key(release_row, sb.column + release_offset);
+          if (!model.done_cycle.exists(key) && cycle < all_starts[$] + RELEASE_QUIET) return 1;
+          note($sformatf("e%0d releases %s, %s", n, sb_name(sb), model.done_cycle.exists(key) ?
+                         "the awaited superblock has ended" : $sformatf("no start for %0d cycles", RELEASE_QUIET)));
+          if (sb.column == held_last) held_tile = -1;
+        end
+
+        first = 4 * (trace_base[sb.tile] + sb.column);
+        request.not_before = 0;
+        for (int a = first; a < first + 4; a++) begin
+          request.address = a;
+          request.data = trace_word(sb, a);
+          actx_write_queue[n].push_back(request);
+        end
+        trace_writes_end[n] = actx_writes_done[n] + 4;
+        return 1;
+      end
+      if (actx_writes_done[n] < trace_writes_end[n]) return 1;
+      trace_open[n] = 0;
+      return 0;
+    endfunction
+
+    // A later row reads what the row above wrote, and a first row no later tile's word
+    function void check_trace_read(int n, int address, bit [127:0] data);
+      superblock_t sb;
+      string wanted;
+      bit good;
+      sb = engine_sb[n];
+      if (sb.row > 0) begin
+        good = data[127:112] == TRACE_MARK && int'(data[111:96]) == sb.tile && int'(data[95:80]) == sb.row - 1
+               && int'(data[47:32]) == address;
+        wanted = $sformatf("tile %0d (%0d,%0d)", sb.tile, sb.row - 1, address / 4 - trace_base[sb.tile]);
+      end else begin
+        good = data[127:112] != TRACE_MARK || int'(data[111:96]) < sb.tile;
+        wanted = "an earlier tile";
+      end
+      if (!good && !trace_flagged[n][0]) begin
+        trace_flagged[n][0] = 1;
+        fail($sformatf("e%0d: %s reads word %0d written by %s, expected %s", n, sb_name(sb), address, trace_origin(data), wanted));
+      end
+    endfunction
+
+    // An earlier tile never writes over a later tile's word
+    function void check_trace_write(int n, int address, bit [127:0] data);
+      if (trace_last[address][127:112] == TRACE_MARK && trace_last[address][111:96] > data[111:96] && !trace_flagged[n][1]) begin
+        trace_flagged[n][1] = 1;
+        fail($sformatf("e%0d: %s writes word %0d over the word of %s", n, sb_name(engine_sb[n]), address, trace_origin(trace_last[address])));
+      end
+      trace_last[address] = data;
+    endfunction
+
     function void begin_superblock(int n);
       superblock_t sb;
       longint dependency_key;
@@ -979,6 +1116,8 @@
                          dependency_key / 16, dependency_key % 16));
         end
       end
+      if (sb.row == 0) check_earlier_rows(n, sb);
+      row_width_seen[sb.global_row] = sb.width;
       if (sb.row == 0 && sb.column == 0) begin
         if (fctx_in_progress) fail($sformatf("e%0d_start of %s while a frame-context load is in progress", n, sb_name(sb)));
         tile_copied[sb.tile] = 1;
@@ -1009,6 +1148,7 @@
         early_done_edge[n] = cycle + random_range(2, 300);
         symbol_plan[n].delete();
       end
+      if (trace_base.exists(sb.tile)) trace_reads(n, sb);
       all_starts.push_back(cycle);
       if (unit_last_record[n] >= 0) sb_records[unit_last_record[n]].next_start = cycle;
       sb_records.push_back('{unit: n, start: cycle, done: NEVER, next_start: NEVER});
@@ -1061,12 +1201,13 @@
       if (done_countdown[n] >= 0) begin
         if (done_countdown[n] > 0) begin
           done_countdown[n]--;
-        end else if (!done_held[n]) begin
+        end else if (!done_held[n] && !trace_holds_done(n)) begin
           bus.engine_done[n] = 1;
           done_countdown[n] = -1;
           finish_superblock(n, next_edge);
         end
-      end else if (engine_busy[n] && !done_sent[n] && next_edge >= early_done_edge[n] && !symbols_phase[n] && !done_held[n]) begin
+      end else if (engine_busy[n] && !done_sent[n] && next_edge >= early_done_edge[n] && !symbols_phase[n] && !done_held[n]
+                   && !trace_holds_done(n)) begin
         bus.engine_done[n] = 1;
         finish_superblock(n, next_edge);
       end else if (!engine_busy[n] && stray_done_edges[n].size() > 0 && stray_done_edges[n][0] <= next_edge) begin
@@ -1192,6 +1333,7 @@
           fail($sformatf("e%0d_actx_rdata for word %0d read at edge %0d: got %h, expected%s", n, read_address[n],
                          read_accept_edge[n], bus.actx_rdata[n], seen));
         end
+        if (trace_open[n]) check_trace_read(n, read_address[n], bus.actx_rdata[n]);
         read_outstanding[n] = 0;
         actx_reads_done[n]++;
       end
@@ -1244,6 +1386,7 @@
       end
       if (bus.actx_wr_valid[n]) begin
         if (bus.actx_wr_ready[n] && mode == PORT_NORMAL) begin
+          if (trace_open[n]) check_trace_write(n, int'(bus.actx_wr_addr[n]), bus.actx_wr_data[n]);
           edge_write_engines.push_back(n);
           actx_writes_done[n]++;
           write_pending[n] = 0;
@@ -2241,6 +2384,55 @@
       wait_cycles(8);
       status_expect();
       for (int u = 0; u < 4; u++) readback(u, random_range(0, 255));
+      run_earlier_rows();
+    endtask
+
+    // Hold the done of columns first to last of a row, each until the same
+    // column plus an offset of a later row has ended
+    function void hold_until(int tile, int row, int first, int last, int later_row, int offset);
+      held_tile = tile;
+      held_row = row;
+      held_first = first;
+      held_last = last;
+      release_row = later_row;
+      release_offset = offset;
+    endfunction
+
+    // Write each tile as soon as the queue has room, at its first superblock column
+    task trace_chain(int widths [3], int heights [3], int bases [3]);
+      for (int t = 0; t < 3; t++) begin
+        wait_tile_slot();
+        trace_base[model.tiles] = bases[t];
+        tile_write(widths[t], heights[t], TILE_ACCEPT);
+      end
+      wait_idle(60000);
+      if (held_tile >= 0) fail($sformatf("tile %0d (%0d,%0d) was never held", held_tile, held_row, held_last));
+      held_tile = -1;
+    endtask
+
+    // First rows after a narrow tile, with the engines reading and writing
+    // the above context of every superblock
+    task run_earlier_rows();
+      longint first_cycle;
+      first_cycle = cycle;
+      set_answer_at_once(1, 8, 30, 20);
+
+      // Tile 0's (1,5) held until tile 2's (0,7) has ended
+      note("earlier rows: 8x2, 2x1, 8x2");
+      hold_until(model.tiles, 1, 5, 5, model.global_rows + 3, 2);
+      trace_chain('{8, 2, 8}, '{2, 1, 2}, '{0, 8, 0});
+
+      // Tile 0's (0,c) held until tile 2's (0,c) has ended, for c from 2 to 5
+      for (int narrow = 1; narrow <= 2; narrow++) begin
+        note($sformatf("earlier rows: 8x1, %0dx1, 8x2", narrow));
+        hold_until(model.tiles, 0, 2, 5, model.global_rows + 2, 0);
+        trace_chain('{8, narrow, 8}, '{1, 1, 2}, '{0, 8, 0});
+      end
+
+      set_answer_at_once(2, 12, 30, 20);
+      trace_base.delete();
+      check_rest();
+      note($sformatf("earlier rows: %0d cycles", cycle - first_cycle));
     endtask
 
     // Reset by rst_n in mid-traffic, then an access on every port after it
@@ -3184,7 +3376,10 @@
         actx_writes_done[n] = 0;
         unit_last_record[n] = -1;
         engine_set[n] = null;
+        trace_open[n] = 0;
       end
+      trace_last = '{default: '0};
+      held_tile = -1;
       for (int a = 0; a < 256; a++) begin
         last_write_edge[a] = -100;
         last_write_engine[a] = -1;
