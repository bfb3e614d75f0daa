--- a/design.json
+++ b/design.json
@@ -39,7 +39,8 @@
       "+test=regs",
       "+test=errors",
       "+test=fctx",
-      "+test=pipeline"
+      "+test=pipeline",
+      "+test=slot_state"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -39,6 +39,23 @@
   // Edges that sample rst_n low before every port must be quiet
   localparam int RESET_SETTLE = 6;
 
+  // STATE.SLOT_FULL bounds in clk edges, for LANES = 4
+  localparam int RISE_AFTER_DONE     = 263;
+  localparam int RISE_AFTER_COST     = 263;
+  localparam int RISE_AFTER_RELEASE  = 774;
+  localparam int RISE_BEFORE_START   = 1;
+  localparam int RISE_BEFORE_READ    = 2;
+  localparam int FALL_AFTER_START    = 513;
+  localparam int FALL_BEFORE_COST    = 7;
+  localparam int RST_SLOT_CLEAR_EDGE = 5;
+  localparam int CORE_SLOT_CLEAR     = 3;
+  localparam int STATE_SAMPLE_OFFSET = -1;
+  localparam int SLOT_BOUNDS_LANES   = 4;
+
+  localparam int SLOT_EMPTY  = 0;
+  localparam int SLOT_FULL   = 1;
+  localparam int SLOT_EITHER = 2;
+
   class mds_bench;
 
     virtual mds_tb_if bus;
@@ -79,6 +96,7 @@
     int          done_countdown [4];
     longint      early_done_edge [4];
     bit          start_last [4];
+    longint      start_seen_edge [4];
     longint      start_edge [4];
     int          stall_left [4];
     bit          previous_cost_valid [4];
@@ -255,6 +273,48 @@
     int     probe_axi_write_id;
     int     probe_axi_read_id;
 
+    // Port events around each published set
+    typedef struct {
+      int     global_row;
+      int     column;
+      int     previous;
+      longint done_edge;
+      longint cost_edge;
+      longint next_start;
+      longint first_read_start;
+      longint last_read_start;
+      longint last_read_cost;
+      longint reset_edge;
+    } slot_set_t;
+
+    typedef struct {
+      longint sample;
+      longint answer;
+      bit [31:0] state;
+    } state_sample_t;
+
+    slot_set_t     slot_sets [4][$];
+    int            slot_first [4];
+    int            reader_set [4];
+    int            writer_set [4];
+    longint        last_cost_seen [4];
+    state_sample_t state_samples [$];
+    bit            slot_seen [4];
+    longint        slot_seen_edge [4];
+    bit            slot_seen_value [4];
+    bit            slot_coverage_on;
+    bit            slot_reported [18];
+    int            slot_repeats;
+    int            slot_samples_judged;
+    int            slot_coverage [4][5];
+
+    // Readers held on their first column
+    bit            hold_done_reader [4];
+    bit            done_held [4];
+
+    // First read edge after rst_n
+    longint        first_arready_edge;
+
     // Utilities
 
     function int unsigned random32();
@@ -497,6 +557,222 @@
       return value;
     endfunction
 
+    // Slot flags
+
+    function longint after(longint edge_time, int count);
+      return edge_time == NEVER ? NEVER : edge_time + count;
+    endfunction
+
+    function longint min_edge(longint a, longint b);
+      return a < b ? a : b;
+    endfunction
+
+    function longint max_edge(longint a, longint b);
+      return a > b ? a : b;
+    endfunction
+
+    // Superblock of the row below that reads set (r, column) last
+    function int last_reader_column(int column, int width);
+      return column == width - 1 ? width - 1 : column - 1;
+    endfunction
+
+    function longint rise_from(int k, int i);
+      longint edge_time;
+      edge_time = max_edge(after(slot_sets[k][i].done_edge, RISE_AFTER_DONE), after(slot_sets[k][i].cost_edge, RISE_AFTER_COST));
+      if (slot_sets[k][i].previous >= 0) begin
+        edge_time = max_edge(edge_time, after(slot_sets[k][slot_sets[k][i].previous].last_read_start, RISE_AFTER_RELEASE));
+      end
+      return edge_time;
+    endfunction
+
+    function longint rise_by(int k, int i);
+      return min_edge(after(slot_sets[k][i].next_start, -RISE_BEFORE_START), after(slot_sets[k][i].first_read_start, -RISE_BEFORE_READ));
+    endfunction
+
+    function longint fall_from(int k, int i);
+      return min_edge(after(slot_sets[k][i].last_read_start, FALL_AFTER_START), slot_sets[k][i].reset_edge);
+    endfunction
+
+    function longint fall_by(int k, int i);
+      return min_edge(after(slot_sets[k][i].last_read_cost, -FALL_BEFORE_COST), slot_sets[k][i].reset_edge);
+    endfunction
+
+    function string set_name(int k, int i);
+      return $sformatf("set (%0d,%0d) of slot %0d", slot_sets[k][i].global_row, slot_sets[k][i].column, k);
+    endfunction
+
+    // A publishing superblock's eN_done adds its set
+    function void slot_publish(int n, superblock_t sb, longint when);
+      slot_set_t set;
+      if (!publishes(sb.row, sb.column, sb.width, sb.height)) return;
+      set.global_row = sb.global_row;
+      set.column = sb.column;
+      set.previous = slot_sets[n].size() > slot_first[n] ? slot_sets[n].size() - 1 : -1;
+      set.done_edge = when;
+      set.cost_edge = cost_index[n] >= 256 ? last_cost_seen[n] : NEVER;
+      set.next_start = NEVER;
+      set.first_read_start = NEVER;
+      set.last_read_start = NEVER;
+      set.last_read_cost = NEVER;
+      set.reset_edge = NEVER;
+      slot_sets[n].push_back(set);
+      writer_set[n] = cost_index[n] >= 256 ? -1 : slot_sets[n].size() - 1;
+    endfunction
+
+    // A start closes the rise window of its unit's set and opens the fall of the set it reads last
+    function void slot_start(int n, superblock_t sb);
+      int slot;
+      int column;
+      int found;
+      for (int i = slot_first[n]; i < slot_sets[n].size(); i++) begin
+        if (slot_sets[n][i].next_start == NEVER) begin
+          slot_sets[n][i].next_start = cycle;
+          check_rise_window(n, i, $sformatf("e%0d_start", n));
+        end
+      end
+      reader_set[n] = -1;
+      if (sb.row == 0) return;
+      slot = (n + 3) % 4;
+      column = above_column(sb.column, sb.width);
+      found = -1;
+      for (int i = slot_first[slot]; i < slot_sets[slot].size(); i++) begin
+        if (slot_sets[slot][i].global_row == sb.global_row - 1 && slot_sets[slot][i].column == column) found = i;
+      end
+      if (found < 0) begin
+        fail($sformatf("e%0d_start of %s with no set (%0d,%0d) published in slot %0d", n, sb_name(sb), sb.row - 1, column, slot));
+        return;
+      end
+      if (sb.column == (column > 0 ? column - 1 : 0)) begin
+        slot_sets[slot][found].first_read_start = cycle;
+        check_rise_window(slot, found, $sformatf("e%0d_start", n));
+      end
+      if (sb.column == last_reader_column(column, sb.width)) begin
+        slot_sets[slot][found].last_read_start = cycle;
+        reader_set[n] = found;
+      end
+    endfunction
+
+    // The last cost word of a writer bounds the rise, of a last reader the fall
+    function void slot_cost_end(int n, longint when);
+      last_cost_seen[n] = when;
+      if (writer_set[n] >= 0) begin
+        slot_sets[n][writer_set[n]].cost_edge = when;
+        writer_set[n] = -1;
+      end
+      if (reader_set[n] >= 0) begin
+        slot_sets[(n + 3) % 4][reader_set[n]].last_read_cost = when;
+        if (fall_by((n + 3) % 4, reader_set[n]) < fall_from((n + 3) % 4, reader_set[n])) begin
+          fail($sformatf("e%0d's last cost word at edge %0d leaves no fall window for %s", n, when, set_name((n + 3) % 4, reader_set[n])));
+        end
+        reader_set[n] = -1;
+      end
+    endfunction
+
+    function void check_rise_window(int k, int i, string event_name);
+      if (rise_by(k, i) < rise_from(k, i)) begin
+        fail($sformatf("%s at edge %0d leaves no rise window for %s (earliest %0d)", event_name, cycle, set_name(k, i), rise_from(k, i)));
+      end
+    endfunction
+
+    // A reset clears every slot at one edge
+    function void slot_reset(longint clear_edge);
+      for (int k = 0; k < 4; k++) begin
+        for (int i = slot_first[k]; i < slot_sets[k].size(); i++) begin
+          if (slot_sets[k][i].reset_edge > clear_edge) slot_sets[k][i].reset_edge = clear_edge;
+        end
+        slot_first[k] = slot_sets[k].size();
+        reader_set[k] = -1;
+        writer_set[k] = -1;
+        done_held[k] = 0;
+      end
+    endfunction
+
+    function int set_flag(int k, int i, longint when);
+      if (when < rise_from(k, i) || when >= fall_by(k, i)) return SLOT_EMPTY;
+      if (when >= fall_from(k, i) || when < rise_by(k, i)) return SLOT_EITHER;
+      return SLOT_FULL;
+    endfunction
+
+    // Flag of slot k as edge when left it, as far as the ports bound it
+    function int slot_flag(int k, longint when);
+      int flag;
+      int one;
+      flag = SLOT_EMPTY;
+      foreach (slot_sets[k][i]) begin
+        one = set_flag(k, i, when);
+        if (one == SLOT_FULL) return SLOT_FULL;
+        if (one == SLOT_EITHER) flag = SLOT_EITHER;
+      end
+      return flag;
+    endfunction
+
+    // A change between two samples needs a window of its kind between them
+    function bit slot_change_allowed(int k, bit rose, longint from_edge, longint to_edge);
+      foreach (slot_sets[k][i]) begin
+        if (rose && rise_from(k, i) <= to_edge && rise_by(k, i) > from_edge) return 1;
+        if (!rose && fall_from(k, i) <= to_edge && fall_by(k, i) > from_edge) return 1;
+      end
+      return 0;
+    endfunction
+
+    // Sort a sample into empty, being written, full, just released and writer waiting
+    function void slot_cover(int k, longint when, int flag);
+      bit [4:0] kind;
+      kind = '0;
+      kind[0] = flag == SLOT_EMPTY;
+      kind[2] = flag == SLOT_FULL;
+      foreach (slot_sets[k][i]) begin
+        if (when >= rise_from(k, i) && when < rise_by(k, i)) kind[1] = 1;
+        if (when >= fall_by(k, i) && when < fall_by(k, i) + 4 && slot_sets[k][i].reset_edge == NEVER) kind[3] = 1;
+        if (set_flag(k, i, when) == SLOT_FULL) begin
+          for (int j = i + 1; j < slot_sets[k].size(); j++) begin
+            if (when >= slot_sets[k][j].done_edge) kind[4] = 1;
+          end
+        end
+      end
+      for (int c = 0; c < 5; c++) slot_coverage[k][c] += int'(kind[c]);
+    endfunction
+
+    // Report the first error of each kind and count the rest
+    function void slot_fail(int kind, string text);
+      if (slot_reported[kind]) begin
+        slot_repeats++;
+        return;
+      end
+      slot_reported[kind] = 1;
+      fail(text);
+    endfunction
+
+    // Judge the STATE samples whose edges the bench has seen
+    function void check_state_samples();
+      state_sample_t sample;
+      bit [3:0] flags;
+      int flag;
+      while (state_samples.size() > 0 && state_samples[0].answer + 4 <= cycle) begin
+        sample = state_samples.pop_front();
+        slot_samples_judged++;
+        flags = sample.state[12:9];
+        if (sample.state[1] && flags != 0) slot_fail(16, $sformatf("STATE.SLOT_FULL reads %b with CORE_IN_RESET at edge %0d", flags, sample.sample));
+        if (!sample.state[3] && flags != 0) slot_fail(17, $sformatf("STATE.SLOT_FULL reads %b with SCHED_BUSY 0 at edge %0d", flags, sample.sample));
+        for (int k = 0; k < 4; k++) begin
+          flag = slot_flag(k, sample.sample);
+          if (flag == SLOT_FULL && !flags[k]) slot_fail(4 * k, $sformatf("STATE.SLOT_FULL[%0d] reads 0 at edge %0d with slot %0d full", k, sample.sample, k));
+          if (flag == SLOT_EMPTY && flags[k]) slot_fail(4 * k + 1, $sformatf("STATE.SLOT_FULL[%0d] reads 1 at edge %0d with slot %0d empty", k, sample.sample, k));
+          if (slot_seen[k] && flags[k] != slot_seen_value[k] && !slot_change_allowed(k, flags[k], slot_seen_edge[k], sample.sample)) begin
+            if (flags[k]) begin
+              slot_fail(4 * k + 2, $sformatf("STATE.SLOT_FULL[%0d] rose between edges %0d and %0d outside a rise window", k, slot_seen_edge[k], sample.sample));
+            end else begin
+              slot_fail(4 * k + 3, $sformatf("STATE.SLOT_FULL[%0d] fell between edges %0d and %0d outside a fall window", k, slot_seen_edge[k], sample.sample));
+            end
+          end
+          slot_seen[k] = 1;
+          slot_seen_edge[k] = sample.sample;
+          slot_seen_value[k] = flags[k];
+          if (slot_coverage_on) slot_cover(k, sample.sample, flag);
+        end
+      end
+    endfunction
+
     function void clear_counters(longint when);
       sb_finished = 0;
       tiles_finished = 0;
@@ -705,6 +981,8 @@
       engine_set[n] = working;
       engine_sb[n] = sb;
       engine_busy[n] = 1;
+      slot_start(n, sb);
+      done_held[n] = hold_done_reader[n] && sb.row > 0 && sb.column == 0;
       done_sent[n] = 0;
       cost_index[n] = 0;
       symbols_phase[n] = 0;
@@ -726,6 +1004,7 @@
 
     function void finish_superblock(int n, longint when);
       model.finish(n, engine_sb[n], engine_set[n], when);
+      slot_publish(n, engine_sb[n], when);
       done_sent[n] = 1;
       if (cost_index[n] >= 256) engine_busy[n] = 0;
       sb_finished++;
@@ -762,17 +1041,18 @@
         else begin_superblock(n);
       end
       start_last[n] = bus.engine_start[n];
+      if (bus.engine_start[n]) start_seen_edge[n] = cycle;
 
       // Answer with done
       if (done_countdown[n] >= 0) begin
-        if (done_countdown[n] == 0) begin
+        if (done_countdown[n] > 0) begin
+          done_countdown[n]--;
+        end else if (!done_held[n]) begin
           bus.engine_done[n] = 1;
           done_countdown[n] = -1;
           finish_superblock(n, next_edge);
-        end else begin
-          done_countdown[n]--;
         end
-      end else if (engine_busy[n] && !done_sent[n] && next_edge >= early_done_edge[n] && !symbols_phase[n]) begin
+      end else if (engine_busy[n] && !done_sent[n] && next_edge >= early_done_edge[n] && !symbols_phase[n] && !done_held[n]) begin
         bus.engine_done[n] = 1;
         finish_superblock(n, next_edge);
       end else if (!engine_busy[n] && stray_done_edges[n].size() > 0 && stray_done_edges[n][0] <= next_edge) begin
@@ -817,6 +1097,7 @@
         word_built(n, cost_index[n], next_edge);
         cost_index[n]++;
         if (cost_index[n] == 256) begin
+          slot_cost_end(n, next_edge);
           if (done_sent[n]) engine_busy[n] = 0;
           else if (symbol_plan[n].size() > 0) symbols_phase[n] = 1;
           else done_countdown[n] = random_range(0, done_delay_max[n]);
@@ -1154,6 +1435,9 @@
           axi_data[request.id] = bus.axi_rdata;
           axi_resp_edge[request.id] = control_edge;
           axi_done[request.id] = 1;
+          if (request.address == REG_STATE && bus.axi_rresp == RESP_OKAY) begin
+            state_samples.push_back('{sample: axi_addr_edge[request.id] + STATE_SAMPLE_OFFSET, answer: control_edge, state: bus.axi_rdata});
+          end
         end
         if (ar_taken && axi_read_presenting) begin
           axi_read_presenting = 0;
@@ -1563,6 +1847,73 @@
       return last_control_edge + 2 * control_cycles;
     endfunction
 
+    // Read STATE back to back
+    task poll_slots(int cycles);
+      bit [31:0] data;
+      bit [1:0] resp;
+      longint end_edge;
+      end_edge = cycle + cycles;
+      while (cycle < end_edge) reg_read(REG_STATE, data, resp);
+    endtask
+
+    task poll_slots_until_done(int global_row, int column, int limit_cycles);
+      bit [31:0] data;
+      bit [1:0] resp;
+      longint limit;
+      limit = cycle + limit_cycles;
+      while (!model.done_cycle.exists(model.key(global_row, column)) && cycle < limit) reg_read(REG_STATE, data, resp);
+      if (!model.done_cycle.exists(model.key(global_row, column))) begin
+        fail($sformatf("row %0d column %0d not done within %0d cycles", global_row, column, limit_cycles));
+      end
+    endtask
+
+    task slot_expect(bit [3:0] expected, string name);
+      bit [31:0] data;
+      bit [1:0] resp;
+      reg_read(REG_STATE, data, resp);
+      if (resp != RESP_OKAY) fail($sformatf("read of STATE %s answered %0d", name, resp));
+      else if (data[12:9] != expected) fail($sformatf("STATE.SLOT_FULL %s reads %b, expected %b", name, data[12:9], expected));
+    endtask
+
+    // Read STATE so that it samples the latest edge up to a target, or the earliest from it
+    task state_read_near(longint target, bit from_target, int read_latency, output longint sample, output bit [31:0] data);
+      int id;
+      bit ok;
+      longint present;
+      present = last_control_edge + 2;
+      while (present + read_latency + STATE_SAMPLE_OFFSET + 2 <= target) present += 2;
+      if (from_target && present + read_latency + STATE_SAMPLE_OFFSET < target) present += 2;
+      id = axi_issue(0, REG_STATE, 0, present, 0, TILE_ACCEPT);
+      axi_wait(id, ok);
+      sample = axi_addr_edge[id] + STATE_SAMPLE_OFFSET;
+      data = axi_data[id];
+      if (axi_addr_edge[id] != present + read_latency) begin
+        fail($sformatf("STATE read taken at edge %0d, planned for %0d", axi_addr_edge[id], present + read_latency));
+      end
+      if (!from_target && sample > target) fail($sformatf("STATE read for edge %0d could only sample edge %0d", target, sample));
+    endtask
+
+    // Write CTRL.CORE_RESET at a control edge and read ID on the next one
+    task core_reset_write(bit value, longint present, int write_latency, int read_latency, output longint write_edge);
+      int write_id;
+      int read_id;
+      bit ok;
+      string name;
+      name = "released";
+      if (value) name = "set";
+      write_id = axi_issue(1, REG_CTRL, 32'(value), present, 0, TILE_ACCEPT);
+      read_id = axi_issue(0, REG_ID, 0, present + write_latency + 2 - read_latency, 0, TILE_ACCEPT);
+      axi_wait(write_id, ok);
+      axi_wait(read_id, ok);
+      write_edge = axi_addr_edge[write_id];
+      if (axi_addr_edge[read_id] != write_edge + 2) begin
+        fail($sformatf("ID read after CORE_RESET %s taken at edge %0d, write at %0d", name, axi_addr_edge[read_id], write_edge));
+      end
+      if (axi_resp[read_id] != RESP_OKAY || axi_data[read_id][31:8] != 24'h4D4402) begin
+        fail($sformatf("ID after CORE_RESET %s answered %0d with %h", name, axi_resp[read_id], axi_data[read_id]));
+      end
+    endtask
+
     // Runs
 
     // Sustained tiles 7 and 8 wide, engines answering at once
@@ -1742,7 +2093,7 @@
         axi_wait(probe_axi_write_id, ok);
         if (!ok) fail("AXI write presented across reset was lost");
         axi_wait(probe_axi_read_id, ok);
-        if (!ok || axi_data[probe_axi_read_id][31:8] != 24'h4D4401) fail($sformatf("ID read across reset gave %h", axi_data[probe_axi_read_id]));
+        if (!ok || axi_data[probe_axi_read_id][31:8] != 24'h4D4402) fail($sformatf("ID read across reset gave %h", axi_data[probe_axi_read_id]));
       end
       reg_expect(REG_CTX_ADDR, 32'h1a5, 32'hffff_ffff, "CTX_ADDR written across reset");
       reg_expect(REG_CTRL, 0, 32'hffff_ffff, "CTRL after reset");
@@ -1811,7 +2162,7 @@
       reg_expect(REG_STATE, 32'h3, 32'hffff_ffff, "STATE during core reset");
       reg_expect(REG_SB_COUNT, 0, 32'hffff_ffff, "SB_COUNT during core reset");
       reg_expect(REG_TILE_COUNT, 0, 32'hffff_ffff, "TILE_COUNT during core reset");
-      reg_expect(REG_ID, 32'h4D44_0100, 32'hffff_ff00, "ID during core reset");
+      reg_expect(REG_ID, 32'h4D44_0200, 32'hffff_ff00, "ID during core reset");
       status_expect();
       reg_write(REG_CTX_ADDR, 32'h0000_0105);
       reg_read(REG_CTX_DATA0, data, resp);
@@ -1891,7 +2242,7 @@
         ids[4] = axi_issue(0, REG_ID, 0, 0, 0, TILE_ACCEPT);
         ids[5] = axi_issue(0, 12'h014, 0, 0, 0, TILE_ACCEPT);
         foreach (ids[k]) axi_wait(ids[k], ok);
-        if (axi_data[ids[2]][31:8] != 24'h4D4401 || axi_data[ids[3]] != 0 || axi_data[ids[4]][31:8] != 24'h4D4401 || axi_data[ids[5]] != 0) begin
+        if (axi_data[ids[2]][31:8] != 24'h4D4402 || axi_data[ids[3]] != 0 || axi_data[ids[4]][31:8] != 24'h4D4402 || axi_data[ids[5]] != 0) begin
           fail($sformatf("burst reads gave %h %h %h %h", axi_data[ids[2]], axi_data[ids[3]], axi_data[ids[4]], axi_data[ids[5]]));
         end
         reg_expect(REG_CTX_ADDR, 32'h0000_0300 | 32'(i), 32'hffff_ffff, "CTX_ADDR after a burst");
@@ -1985,7 +2336,7 @@
 
       // Reset values
       note("reset values");
-      reg_expect(REG_ID, 32'h4D44_0100, 32'hffff_ff00, "ID");
+      reg_expect(REG_ID, 32'h4D44_0200, 32'hffff_ff00, "ID");
       reg_read(REG_ID, data, resp);
       if (data[7:0] < 4 || data[7:0] > 8) fail($sformatf("ID.LANES is %0d", data[7:0]));
       reg_expect(REG_CTRL, 0, 32'hffff_ffff, "CTRL");
@@ -2009,7 +2360,7 @@
       reg_write(REG_SB_CYCLES0, 32'hffff_ffff);
       reg_write(REG_CTX_DATA0, 32'hffff_ffff);
       foreach (unmapped[i]) reg_expect(unmapped[i], 0, 32'hffff_ffff, $sformatf("unmapped %h after write", unmapped[i]));
-      reg_expect(REG_ID, 32'h4D44_0100, 32'hffff_ff00, "ID after write");
+      reg_expect(REG_ID, 32'h4D44_0200, 32'hffff_ff00, "ID after write");
       reg_expect(REG_STATE, 32'h1, 32'hffff_ffff, "STATE after write");
       reg_expect(REG_SB_COUNT, 0, 32'hffff_ffff, "SB_COUNT after write");
       reg_expect(REG_SB_CYCLES0, 0, 32'hffff_ffff, "SB_CYCLES0 after write");
@@ -2290,6 +2641,208 @@
       end
     endtask
 
+    // STATE.SLOT_FULL around publishes, waiting writers and both resets
+    task run_slot_state();
+      string kinds [5] = '{"empty", "being written", "full", "at the end of its fall window", "with its writer waiting"};
+      int base_row;
+      int reader;
+      int write_id;
+      int read_id;
+      int write_latency;
+      int read_latency;
+      int gap;
+      bit ok;
+      longint present;
+      longint write_edge;
+      longint done_edge;
+      longint reader_start;
+      longint last_present;
+      longint sample;
+      int writer;
+      bit [31:0] data;
+      bit [1:0] resp;
+      set_answer_at_once(8, 24, 30, 20);
+      load_context(make_context());
+      wait_load_done();
+      slot_expect(4'b0000, "before the first publish");
+      reg_read(REG_ID, data, resp);
+      if (data[7:0] != SLOT_BOUNDS_LANES) begin
+        fail($sformatf("ID.LANES is %0d, and the SLOT_FULL bounds hold for LANES = %0d", data[7:0], SLOT_BOUNDS_LANES));
+      end
+
+      // Measure the AXI latencies for reads and writes placed on chosen edges
+      present = future_control_edge(4);
+      write_id = axi_issue(1, REG_CTRL, 0, present, 0, TILE_ACCEPT);
+      axi_wait(write_id, ok);
+      write_latency = int'(axi_addr_edge[write_id] - present);
+      present = future_control_edge(4);
+      read_id = axi_issue(0, REG_ID, 0, present, 0, TILE_ACCEPT);
+      axi_wait(read_id, ok);
+      read_latency = int'(axi_addr_edge[read_id] - present);
+
+      // Hold the first column of every reading row, so that each writer waits in turn
+      note("writers waiting on full slots");
+      slot_coverage_on = 1;
+      for (int n = 0; n < 4; n++) hold_done_reader[n] = 1;
+      base_row = model.global_rows;
+      tile_write(4, 5, TILE_ACCEPT);
+      for (int k = 0; k < 4; k++) begin
+        reader = (k + 1) % 4;
+        poll_slots_until_done(base_row + k, 3, 40000);
+        poll_slots(300);
+        if (!done_held[reader]) fail($sformatf("engine %0d is not holding its first column", reader));
+        slot_expect(4'(1 << k), $sformatf("with writer %0d waiting", k));
+        note($sformatf("writer %0d waits on slot %0d, engine %0d answers", k, k, reader));
+
+        // The reader's next superblock reads the held set last, half of them with the cost stream stopped
+        hold_cost[reader] = k % 2 == 0;
+        hold_done_reader[reader] = 0;
+        done_held[reader] = 0;
+        while (!(engine_busy[reader] && engine_sb[reader].column == 1)) poll_slots(1);
+        if (hold_cost[reader]) begin
+          poll_slots(200);
+          slot_expect(4'(1 << k), $sformatf("with writer %0d waiting and e%0d_cost_ready low", k, reader));
+        end
+
+        // Sample the last edge before the fall window opens
+        state_read_near(start_edge[reader] + FALL_AFTER_START - 1, 0, read_latency, sample, data);
+        note($sformatf("STATE.SLOT_FULL[%0d] at edge %0d reads %0b, e%0d_start at %0d", k, sample, data[9 + k], reader, start_edge[reader]));
+        if (!data[9 + k]) begin
+          fail($sformatf("STATE.SLOT_FULL[%0d] reads 0 at edge %0d, %0d after e%0d_start of the last reader", k, sample,
+                         sample - start_edge[reader], reader));
+        end
+        if (hold_cost[reader]) begin
+          poll_slots(300);
+          hold_cost[reader] = 0;
+        end
+
+        // Sample the first edge after the fall window of the writer's last set
+        while (!(engine_busy[reader] && engine_sb[reader].column == 3)) poll_slots(1);
+        state_read_near(start_edge[reader] + FALL_AFTER_START, 1, read_latency, sample, data);
+        while (engine_busy[reader] && cost_index[reader] < 256) wait_cycles(1);
+        note($sformatf("STATE.SLOT_FULL[%0d] at edge %0d reads %0b, e%0d_start at %0d, last cost word at %0d", k, sample, data[9 + k], reader,
+                       start_edge[reader], last_cost_seen[reader]));
+        if (sample < last_cost_seen[reader] - FALL_BEFORE_COST) begin
+          fail($sformatf("STATE read at edge %0d came before the end of the fall window at %0d", sample, last_cost_seen[reader] - FALL_BEFORE_COST));
+        end else if (data[9 + k]) begin
+          fail($sformatf("STATE.SLOT_FULL[%0d] reads 1 at edge %0d, %0d before the last cost word of its last reader on e%0d", k, sample,
+                         last_cost_seen[reader] - sample, reader));
+        end
+      end
+      while (model.pending_count() > 0 || !engines_idle()) poll_slots(200);
+      poll_slots(400);
+      slot_expect(4'b0000, "idle after the tile");
+      wait_idle(100000);
+      check_rest();
+      slot_coverage_on = 0;
+      for (int k = 0; k < 4; k++) begin
+        note($sformatf("slot %0d samples: %0d empty, %0d being written, %0d full, %0d at the end of a fall window, %0d with the writer waiting", k,
+                       slot_coverage[k][0], slot_coverage[k][1], slot_coverage[k][2], slot_coverage[k][3], slot_coverage[k][4]));
+        for (int c = 0; c < 5; c++) begin
+          if (slot_coverage[k][c] == 0) fail($sformatf("STATE never sampled slot %0d %s", k, kinds[c]));
+        end
+      end
+
+      // Core reset with the slots empty, ID on the control edge after each write
+      note("core reset with the slots empty");
+      core_reset_write(1, future_control_edge(4), write_latency, read_latency, write_edge);
+      slot_expect(4'b0000, "in core reset");
+      core_reset_write(0, future_control_edge(4), write_latency, read_latency, write_edge);
+      slot_expect(4'b0000, "after core reset");
+
+      // Measure from the writer's done to the reader's start with no symbols
+      note("rise window of a single-column tile");
+      set_answer_at_once(0, 0, 0, 0);
+      base_row = model.global_rows;
+      tile_write(1, 2, TILE_ACCEPT);
+      wait_idle(20000);
+      gap = int'(start_seen_edge[(base_row + 1) % 4] - model.done_cycle[model.key(base_row, 0)]);
+      note($sformatf("e%0d_start %0d cycles after e%0d_done", (base_row + 1) % 4, gap, base_row % 4));
+      check_rest();
+
+      // Sample the last edge before the rise window, then the first edge after it
+      for (int trial = 0; trial < 2; trial++) begin
+        base_row = model.global_rows;
+        writer = base_row % 4;
+        reader = (base_row + 1) % 4;
+        tile_write(1, 2, TILE_ACCEPT);
+        poll_slots_until_done(base_row, 0, 20000);
+        done_edge = model.done_cycle[model.key(base_row, 0)];
+        if (trial == 0) state_read_near(done_edge + RISE_AFTER_DONE - 1, 0, read_latency, sample, data);
+        else state_read_near(done_edge + gap - RISE_BEFORE_READ, 1, read_latency, sample, data);
+        wait_idle(20000);
+        note($sformatf("STATE.SLOT_FULL[%0d] at edge %0d reads %0b, e%0d_done at %0d, e%0d_start at %0d", writer, sample, data[9 + writer],
+                       writer, done_edge, reader, start_seen_edge[reader]));
+        if (trial == 0 && data[9 + writer]) begin
+          fail($sformatf("STATE.SLOT_FULL[%0d] reads 1 at edge %0d, %0d after e%0d_done", writer, sample, sample - done_edge, writer));
+        end
+        if (trial == 1 && sample < start_seen_edge[reader] - RISE_BEFORE_READ) begin
+          fail($sformatf("STATE read at edge %0d came before the end of the rise window at %0d", sample,
+                         start_seen_edge[reader] - RISE_BEFORE_READ));
+        end else if (trial == 1 && !data[9 + writer]) begin
+          fail($sformatf("STATE.SLOT_FULL[%0d] reads 0 at edge %0d, %0d before e%0d_start", writer, sample,
+                         start_seen_edge[reader] - sample, reader));
+        end
+        check_rest();
+      end
+
+      // Reset the core on the last control edges before the reader would start. The
+      // reset holds eN_start low from E+2, so the reader never starts and every
+      // engine stays idle, as a core reset requires.
+      note("core reset while a set is published");
+      for (int trial = 0; trial < 4; trial++) begin
+        base_row = model.global_rows;
+        reader = (base_row + 1) % 4;
+        reader_start = start_seen_edge[reader];
+        tile_write(1, 2, TILE_ACCEPT);
+        poll_slots_until_done(base_row, 0, 20000);
+        done_edge = model.done_cycle[model.key(base_row, 0)];
+        last_present = done_edge + gap - 2 - 2 * trial - write_latency;
+        present = last_control_edge + 2;
+        while (present + 2 <= last_present) present += 2;
+        if (present <= last_control_edge) fail("core reset trial found no control edge before the reader starts");
+        core_reset_write(1, present, write_latency, read_latency, write_edge);
+        note($sformatf("trial %0d: e%0d_done at %0d, CORE_RESET at %0d", trial, base_row % 4, done_edge, write_edge));
+        if (start_seen_edge[reader] != reader_start) begin
+          fail($sformatf("e%0d_start at %0d came before the core reset at %0d", reader, start_seen_edge[reader], write_edge));
+        end
+        slot_expect(4'b0000, "in core reset");
+        wait_cycles(40);
+        core_reset_write(0, future_control_edge(4), write_latency, read_latency, write_edge);
+        slot_expect(4'b0000, "after core reset");
+      end
+
+      // rst_n with writer 0 waiting on slot 0
+      note("rst_n with a writer waiting");
+      set_answer_at_once(8, 24, 30, 20);
+      hold_done_reader[1] = 1;
+      base_row = model.global_rows;
+      tile_write(4, 2, TILE_ACCEPT);
+      poll_slots_until_done(base_row, 3, 40000);
+      poll_slots(300);
+      slot_expect(4'b0001, "with writer 0 waiting");
+      hold_done_reader[1] = 0;
+      pulse_rst_n(12, 0.37);
+      read_id = axi_issue(0, REG_ID, 0, 0, 0, TILE_ACCEPT);
+      axi_wait(read_id, ok);
+      note($sformatf("rst_n released, ID taken at edge %0d, AXI ready from %0d", axi_addr_edge[read_id], first_arready_edge));
+      if (axi_addr_edge[read_id] != first_arready_edge) begin
+        fail($sformatf("ID read after rst_n taken at edge %0d, the port was ready at %0d", axi_addr_edge[read_id], first_arready_edge));
+      end
+      if (!ok || axi_resp[read_id] != RESP_OKAY || axi_data[read_id][31:8] != 24'h4D4402) begin
+        fail($sformatf("ID after rst_n answered %0d with %h", axi_resp[read_id], axi_data[read_id]));
+      end
+      slot_expect(4'b0000, "after rst_n");
+
+      // The slots fill and empty again
+      set_answer_at_once(4, 12, 30, 20);
+      tile_write(3, 3, TILE_ACCEPT);
+      while (model.pending_count() > 0 || !engines_idle()) poll_slots(200);
+      wait_idle(100000);
+      check_rest();
+      note($sformatf("%0d STATE samples judged, %0d repeated SLOT_FULL errors not printed", slot_samples_judged, slot_repeats));
+    endtask
+
     // Start and end of a run
 
     task bench_init();
@@ -2332,6 +2885,7 @@
         done_countdown[n] = -1;
         early_done_edge[n] = NEVER;
         start_last[n] = 0;
+        start_seen_edge[n] = -1;
         start_edge[n] = 0;
         stall_left[n] = 0;
         previous_cost_valid[n] = 0;
@@ -2401,6 +2955,23 @@
       probe_context = null;
       probe_axi_write_id = -1;
       probe_axi_read_id = -1;
+      for (int k = 0; k < 4; k++) begin
+        slot_sets[k].delete();
+        slot_first[k] = 0;
+        reader_set[k] = -1;
+        writer_set[k] = -1;
+        last_cost_seen[k] = NEVER;
+        slot_seen[k] = 0;
+        hold_done_reader[k] = 0;
+        done_held[k] = 0;
+        for (int c = 0; c < 5; c++) slot_coverage[k][c] = 0;
+      end
+      state_samples.delete();
+      slot_coverage_on = 0;
+      slot_reported = '{default: 0};
+      slot_repeats = 0;
+      slot_samples_judged = 0;
+      first_arready_edge = NEVER;
       model = new();
       above = new();
       set_engine_defaults();
@@ -2429,6 +3000,8 @@
         // End traffic when a reset holds the logic
         if (register_mode == PORT_FORBIDDEN && !port_abort_done) begin
           port_abort_done = 1;
+          slot_reset(cycle - rst_low_edges + RST_SLOT_CLEAR_EDGE);
+          first_arready_edge = NEVER;
           abort_core_traffic(cycle);
           abort_axi();
           install_probes(1);
@@ -2436,6 +3009,7 @@
         if (bus.rst_n) port_abort_done = 0;
         if (core_reset_on_edge >= 0 && cycle + 1 >= core_reset_on_edge + 4 && !core_abort_done) begin
           core_abort_done = 1;
+          slot_reset(core_reset_on_edge + CORE_SLOT_CLEAR);
           abort_core_traffic(core_reset_on_edge);
           install_probes(0);
         end
@@ -2449,6 +3023,8 @@
         end
         actx_commit();
         fctx_step(core_port_mode);
+        check_state_samples();
+        if (bus.rst_n && bus.ctrl_phase && bus.axi_arready && first_arready_edge == NEVER) first_arready_edge = cycle + 1;
         if (cycle > watchdog_cycles && !finishing) begin
           fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
           finishing = 1;
@@ -2496,6 +3072,7 @@
         "errors":        run_engine_errors();
         "fctx":          run_frame_context();
         "pipeline":      run_pipeline();
+        "slot_state":    run_slot_state();
         default:         fail($sformatf("unknown run %s", test_name));
       endcase
       wait_cycles(20);
