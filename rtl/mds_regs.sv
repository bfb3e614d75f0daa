// Register file and core-side strobes

module mds_regs #(
  parameter int LANES = 8
) (
  input  logic         ctrl_clk,
  input  logic         clk,
  input  logic         ctrl_reset,
  input  logic         ctrl_port_reset,
  input  logic         reset_request,
  input  logic         ctrl_edge,

  // AXI4-Lite slave
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // core reset
  output logic         core_reset,
  output logic         core_port_reset,

  // core strobes
  output logic         tile_cmd_valid,
  output logic [3:0]   tile_width,
  output logic [7:0]   tile_height,
  output logic [15:0]  status_clear,
  output logic         sb_cycles_clear,

  // context readback
  output logic [3:0]   ctx_req,
  output logic [7:0]   ctx_addr,
  output logic [1:0]   ctx_slice,
  input  logic [3:0]   ctx_ack,
  input  logic [127:0] ctx_rdata,

  // status and counters, core domain
  input  logic [15:0]  status_sticky,
  input  logic [15:0]  status_state,
  input  logic [31:0]  sb_count,
  input  logic [31:0]  tile_count,
  input  logic [63:0]  sb_cycles_max
);

endmodule
