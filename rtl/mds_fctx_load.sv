// Frame-context load

module mds_fctx_load (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_port_reset,

  // load stream
  input  logic [127:0] fctx_data,
  input  logic         fctx_valid,
  output logic         fctx_ready,

  // scheduler
  input  logic         snapshot_hold,
  output logic         loading,

  // snapshot reads from the units
  input  logic [3:0]   snap_rd_en,
  input  logic [31:0]  snap_rd_addr,
  output logic [127:0] snap_rd_data
);

  // stub until the unit is written
  logic [127:0] snapshot_rdata;

  mds_sram_256x128 u_snapshot_ram (
    .clk   (clk),
    .ce    (1'b0),
    .we    (1'b0),
    .addr  (8'd0),
    .wdata (128'd0),
    .rdata (snapshot_rdata)
  );

endmodule
