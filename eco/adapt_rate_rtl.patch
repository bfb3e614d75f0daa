--- a/rtl/mds_row_ctx.sv
+++ b/rtl/mds_row_ctx.sv
@@ -112,11 +112,6 @@
     pad_flags = {count[5], count[5] | count[4]};
   endfunction
 
-  // Same flags after the counter step of an update
-  function automatic logic [1:0] stepped_pad_flags(input logic [5:0] count);
-    stepped_pad_flags = {count >= 6'd31, count >= 6'd15};
-  endfunction
-
   function automatic logic [15:0] word_flags(input logic [127:0] word);
     for (int i = 0; i < 8; i++) begin
       word_flags[2*i +: 2] = pad_flags(word[16*i+4 +: 2]);
@@ -365,14 +360,12 @@
   logic         pending_valid;
   logic [7:0]   pending_addr;
   logic [127:0] pending_data;
-  logic [15:0]  held_flags;
   logic [127:0] work_rdata;
 
   // port arbitration
   logic         write_valid;
   logic [7:0]   write_addr;
   logic [127:0] write_data;
-  logic [15:0]  write_flags;
   logic         fetch_write;
   logic         forced;
   logic         readback_issue;
@@ -519,7 +512,6 @@
   logic [1:0]   handoff_rate;
   logic [1:0]   rate_offset;
   logic [127:0] adapt_word;
-  logic [15:0]  adapt_flags;
 
   // publish and readback
   logic [8:0]  publish_count;
@@ -664,7 +656,6 @@
   assign write_valid = adapt_valid | fetch_write;
   assign write_addr  = (phase == PHASE_UPDATE) ? adapt_op.addr : average_addr;
   assign write_data  = (phase == PHASE_UPDATE) ? adapt_word : average_data;
-  assign write_flags = (phase == PHASE_UPDATE) ? adapt_flags : word_flags(average_data);
 
   // pick the own read of the phase
   always_comb begin
@@ -746,7 +737,6 @@
     if (write_valid) begin
       pending_addr <= write_addr;
       pending_data <= write_data;
-      held_flags   <= write_flags;
     end
   end
 
@@ -1219,7 +1209,11 @@
   assign adapt_down         = adapt_op.down;
   assign adapt_pad          = adapt_op.pad;
   assign adapt_in           = bypass ? pending_data : own_capture;
-  assign adapt_source_flags = bypass ? held_flags : word_flags(own_capture);
+
+  // Take the rate flags from the word as it was written back. A value update
+  // can change the counter bits of an entry that the next symbol uses as its
+  // pad, and flags kept from before that update would give it the old rate.
+  assign adapt_source_flags = word_flags(adapt_in);
 
   always_comb begin
     pad_over_15 = 1'b0;
@@ -1236,7 +1230,6 @@
   always_comb begin
     for (int i = 0; i < 8; i++) begin
       adapt_word[16*i +: 16] = adapt_entry(adapt_in[16*i +: 16], adapt_up[i], adapt_down[i], adapt_pad[i], rate_offset);
-      adapt_flags[2*i +: 2]  = adapt_pad[i] ? stepped_pad_flags(adapt_in[16*i +: 6]) : pad_flags(adapt_in[16*i+4 +: 2]);
     end
   end
 
