// Row context unit

module mds_row_ctx #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_port_reset,

  // scheduler
  input  logic         sb_start,
  input  logic [1:0]   sb_mode,
  input  logic         sb_publish,
  input  logic         sb_release,
  input  logic [3:0]   sb_col,
  output logic         sb_done,
  output logic         sb_copied,

  // engine
  output logic [127:0] cost_data,
  output logic         cost_valid,
  input  logic         cost_ready,
  input  logic [31:0]  sym_data,
  input  logic         sym_valid,
  output logic         sym_ready,
  output logic         engine_start,
  input  logic         engine_done,

  // slot of the row above
  output logic         slot_rd_en,
  output logic [7:0]   slot_rd_addr,
  input  logic [127:0] slot_rd_data,
  output logic         slot_release,

  // own slot
  input  logic         pub_full,
  output logic         pub_valid,
  output logic [7:0]   pub_addr,
  output logic [127:0] pub_data,
  output logic [3:0]   pub_col,

  // snapshot
  output logic         snap_rd_en,
  output logic [7:0]   snap_rd_addr,
  input  logic [127:0] snap_rd_data,

  // context readback
  input  logic         ctx_req,
  input  logic [7:0]   ctx_addr,
  input  logic [1:0]   ctx_slice,
  output logic         ctx_ack,
  output logic [31:0]  ctx_rdata,

  // status
  input  logic         done_error_clear,
  input  logic         sym_error_clear,
  input  logic         sb_cycles_clear,
  output logic         done_error,
  output logic         sym_error,
  output logic [15:0]  sb_cycles_max,
  output logic         engine_idle,
  output logic         busy
);

  // stub until the unit is written
  logic [127:0] work_rdata;

  mds_sram_256x128 u_work_ram (
    .clk   (clk),
    .ce    (1'b0),
    .we    (1'b0),
    .addr  (8'd0),
    .wdata (128'd0),
    .rdata (work_rdata)
  );

endmodule
