diff -ru a/rtl/mds.sv b/rtl/mds.sv
--- a/rtl/mds.sv
+++ b/rtl/mds.sv
@@ -240,7 +240,7 @@
 
   // status assembly
   assign status_sticky = {6'd0, tile_overrun, width_error, unit_sym_error, unit_done_error};
-  assign status_state  = {7'd0, unit_busy, fctx_loading, sched_busy, tile_queued, core_reset, &unit_engine_idle};
+  assign status_state  = {3'd0, slot_full, unit_busy, fctx_loading, sched_busy, tile_queued, core_reset, &unit_engine_idle};
 
   mds_row_sched u_sched (
     .clk            (clk),
diff -ru a/rtl/mds_regs.sv b/rtl/mds_regs.sv
--- a/rtl/mds_regs.sv
+++ b/rtl/mds_regs.sv
@@ -76,7 +76,7 @@
   localparam logic [1:0] RESP_OKAY            = 2'b00;
   localparam logic [1:0] RESP_SLVERR          = 2'b10;
 
-  localparam logic [31:0] ID_VALUE            = {16'h4D44, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE            = {16'h4D44, 8'd2, 8'(LANES)};
 
   // register state
   logic         ctrl_core_reset;
