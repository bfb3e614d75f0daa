// Above-context store

module mds_actx (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_port_reset,

  // engine ports, engine n in slice n
  input  logic [31:0]  rd_addr,
  input  logic [3:0]   rd_valid,
  output logic [3:0]   rd_ready,
  output logic [511:0] rdata,
  output logic [3:0]   rdata_valid,
  input  logic [3:0]   rdata_ready,
  input  logic [31:0]  wr_addr,
  input  logic [511:0] wr_data,
  input  logic [3:0]   wr_valid,
  output logic [3:0]   wr_ready
);

  // stub until the unit is written
  logic [127:0] actx_rdata;

  mds_sram_256x128 u_actx_ram (
    .clk   (clk),
    .ce    (1'b0),
    .we    (1'b0),
    .addr  (8'd0),
    .wdata (128'd0),
    .rdata (actx_rdata)
  );

endmodule
