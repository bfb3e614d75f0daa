// Publish slot

module mds_slot (
  input  logic         clk,
  input  logic         core_reset,

  // writer
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic [3:0]   wr_col,

  // reader
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         release_slot,

  // state
  output logic         full,
  output logic [3:0]   tag
);

  // stub until the unit is written
  logic [127:0] slot_rdata;

  mds_sram_256x128 u_slot_ram (
    .clk   (clk),
    .ce    (1'b0),
    .we    (1'b0),
    .addr  (8'd0),
    .wdata (128'd0),
    .rdata (slot_rdata)
  );

endmodule
