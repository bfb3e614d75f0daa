--- a/tb/mds_bench_pkg.sv
+++ b/tb/mds_bench_pkg.sv
@@ -119,6 +119,11 @@ package mds_bench_pkg;
     bit distinct_words [4];
     int focus_arrays [$];
     bit [31:0] injected_symbols [4][$];
+    bit [31:0] scripted_symbols [4][$];
+    int        scripted_gap [4];
+    int        symbol_gap_fixed [4];
+    int        symbol_hold [4];
+    longint    symbol_edges [4][$];
 
     // Above-context traffic
     typedef struct {
@@ -444,6 +449,15 @@ package mds_bench_pkg;
       int tries;
       bit [31:0] symbol_word;
       symbol_plan[n].delete();
+      symbol_edges[n].delete();
+      symbol_hold[n] = 0;
+      symbol_gap_fixed[n] = 0;
+      if (scripted_symbols[n].size() > 0) begin
+        symbol_plan[n] = scripted_symbols[n];
+        symbol_gap_fixed[n] = scripted_gap[n];
+        scripted_symbols[n].delete();
+        return;
+      end
       count = random_range(symbols_min[n], symbols_max[n]);
       previous = -1;
       previous_last = -1;
@@ -1107,7 +1121,9 @@ package mds_bench_pkg;
       // Symbol return
       if (!symbol_pending[n]) begin
         bus.sym_valid[n] = 0;
-        if (symbols_phase[n] && symbol_index[n] < symbol_plan[n].size() && !chance(symbol_gap_percent[n])) begin
+        if (symbols_phase[n] && symbol_hold[n] > 0) begin
+          symbol_hold[n]--;
+        end else if (symbols_phase[n] && symbol_index[n] < symbol_plan[n].size() && !chance(symbol_gap_percent[n])) begin
           bus.sym_valid[n] = 1;
           bus.sym_data[n] = symbol_plan[n][symbol_index[n]];
         end
@@ -1115,6 +1131,8 @@ package mds_bench_pkg;
       if (bus.sym_valid[n]) begin
         if (bus.sym_ready[n] && mode == PORT_NORMAL) begin
           apply_symbol(n, bus.sym_data[n], next_edge);
+          symbol_edges[n].push_back(next_edge);
+          symbol_hold[n] = symbol_gap_fixed[n];
           symbol_index[n]++;
           symbol_pending[n] = 0;
           if (symbol_index[n] == symbol_plan[n].size()) begin
@@ -2639,6 +2657,86 @@ package mds_bench_pkg;
       for (int u = 0; u < 4; u++) begin
         for (int w = window; w <= window + 2; w++) readback(u, w);
       end
+      check_rate_handoff();
+    endtask
+
+    // Array 808 ends on entry 816, so it updates entry 815 as a value; array 807
+    // takes entry 815 as its pad. The rate of whichever symbol comes second must
+    // use entry 815 as the first one left it.
+    task check_rate_handoff();
+      localparam bit [31:0] SYMBOL_808 = 32'h0004_c328;
+      localparam bit [31:0] SYMBOL_807 = 32'h0004_8327;
+      bit [15:0] expect_808_first [10] = '{16'h7187, 16'h6658, 16'h5b14, 16'h4fd0, 16'h448d,
+                                            16'h3949, 16'h2e06, 16'h22c2, 16'h8110, 16'h802b};
+      bit [15:0] expect_807_first [10] = '{16'h735c, 16'h6803, 16'h5c90, 16'h511e, 16'h45ac,
+                                            16'h3a3a, 16'h2ec8, 16'h2356, 16'h8110, 16'h802b};
+      cdf_set context_set;
+      bit [127:0] words [3];
+      bit [31:0] data;
+      bit [1:0] resp;
+      bit [15:0] expected;
+      bit [15:0] modelled;
+      bit [15:0] entry;
+      int unit;
+      int spacing;
+      string order;
+      string spec_misses;
+      string model_misses;
+      set_answer_at_once(0, 0, 0, 0);
+      focus_arrays.delete();
+      for (int n = 0; n < 4; n++) symbol_gap_percent[n] = 0;
+
+      // Arrays 807 (values 30000 down by 3000) and 808, pads with counts 16 and 43
+      context_set = make_context();
+      for (int i = 0; i < 8; i++) context_set.entry[807 + i] = 16'(30000 - 3000 * i);
+      context_set.entry[815] = 16'h8010;
+      context_set.entry[816] = 16'h802b;
+
+      // One 1x1 tile per order and gap, each from a fresh load
+      for (int first = 0; first < 2; first++) begin
+        order = first == 0 ? "808 then 807" : "807 then 808";
+        for (int gap = 0; gap <= 5; gap++) begin
+          load_context(context_set);
+          wait_load_done();
+          unit = model.next_unit;
+          if (first == 0) scripted_symbols[unit] = '{SYMBOL_808, SYMBOL_807};
+          else scripted_symbols[unit] = '{SYMBOL_807, SYMBOL_808};
+          scripted_gap[unit] = gap;
+          tile_write(1, 1, TILE_ACCEPT);
+          wait_idle(20000);
+          if (symbol_edges[unit].size() != 2) begin
+            fail($sformatf("rate case %s, gap %0d: %0d symbols taken", order, gap, symbol_edges[unit].size()));
+            continue;
+          end
+          spacing = int'(symbol_edges[unit][1] - symbol_edges[unit][0]) - 1;
+          if (spacing != gap) fail($sformatf("rate case %s: symbols taken %0d cycles apart, planned %0d", order, spacing, gap));
+
+          // Words 100 to 102, one report per reference
+          for (int w = 0; w < 3; w++) begin
+            reg_write(REG_CTX_ADDR, 32'((unit << 8) | (100 + w)));
+            for (int lane = 0; lane < 4; lane++) begin
+              reg_read(REG_CTX_DATA0 + 12'(4 * lane), data, resp);
+              if (resp != RESP_OKAY) fail($sformatf("CTX_DATA%0d of unit %0d word %0d answered %0d", lane, unit, 100 + w, resp));
+              words[w][32 * lane +: 32] = data;
+            end
+          end
+          spec_misses = "";
+          model_misses = "";
+          for (int j = 800; j < 824; j++) begin
+            entry = words[j / 8 - 100][16 * (j % 8) +: 16];
+            modelled = model.own[unit].entry[j];
+            if (entry != modelled) model_misses = {model_misses, $sformatf(" %0d:%h/%h", j, entry, modelled)};
+            if (j < 807 || j > 816) continue;
+            expected = first == 0 ? expect_808_first[j - 807] : expect_807_first[j - 807];
+            if (entry != expected) spec_misses = {spec_misses, $sformatf(" %0d:%h/%h", j, entry, expected)};
+          end
+          if (model_misses != "") fail($sformatf("rate case %s, gap %0d, unit %0d, entry:read/model%s", order, gap, unit, model_misses));
+          if (spec_misses != "") fail($sformatf("rate case %s, gap %0d, unit %0d, entry:read/expected%s", order, gap, unit, spec_misses));
+          note($sformatf("rate case %s, gap %0d, unit %0d: entry 807 %h, entry 815 %h", order, gap, unit,
+                         words[0][127:112], words[1][127:112]));
+        end
+      end
+      check_rest();
     endtask
 
     // STATE.SLOT_FULL around publishes, waiting writers and both resets
--- a/tb/mds_ref_model.sv
+++ b/tb/mds_ref_model.sv
@@ -172,7 +172,8 @@ package mds_ref_model;
         end else begin
           v = v - (v >> rate);
         end
-        entry[first + k] = {1'b0, v[14:0]};
+        // Only bits 14:0 move: a pad that an array names as a value keeps bit 15
+        entry[first + k] = {entry[first + k][15], v[14:0]};
       end
       if (count < 32) begin
         entry[first + size - 1][5:0] = 6'(count + 1);
