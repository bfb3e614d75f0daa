// Psephite-MDS top level

module mds #(
  parameter int LANES = 4
) (
  // clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  output logic         ctrl_phase,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // frame-context load
  input  logic [127:0] fctx_data,
  input  logic         fctx_valid,
  output logic         fctx_ready,

  // registers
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

  // engine 0
  output logic [127:0] e0_cost_data,
  output logic         e0_cost_valid,
  input  logic         e0_cost_ready,
  input  logic [31:0]  e0_sym_data,
  input  logic         e0_sym_valid,
  output logic         e0_sym_ready,
  input  logic [7:0]   e0_actx_rd_addr,
  input  logic         e0_actx_rd_valid,
  output logic         e0_actx_rd_ready,
  output logic [127:0] e0_actx_rdata,
  output logic         e0_actx_rdata_valid,
  input  logic         e0_actx_rdata_ready,
  input  logic [7:0]   e0_actx_wr_addr,
  input  logic [127:0] e0_actx_wr_data,
  input  logic         e0_actx_wr_valid,
  output logic         e0_actx_wr_ready,
  output logic         e0_start,
  input  logic         e0_done,

  // engine 1
  output logic [127:0] e1_cost_data,
  output logic         e1_cost_valid,
  input  logic         e1_cost_ready,
  input  logic [31:0]  e1_sym_data,
  input  logic         e1_sym_valid,
  output logic         e1_sym_ready,
  input  logic [7:0]   e1_actx_rd_addr,
  input  logic         e1_actx_rd_valid,
  output logic         e1_actx_rd_ready,
  output logic [127:0] e1_actx_rdata,
  output logic         e1_actx_rdata_valid,
  input  logic         e1_actx_rdata_ready,
  input  logic [7:0]   e1_actx_wr_addr,
  input  logic [127:0] e1_actx_wr_data,
  input  logic         e1_actx_wr_valid,
  output logic         e1_actx_wr_ready,
  output logic         e1_start,
  input  logic         e1_done,

  // engine 2
  output logic [127:0] e2_cost_data,
  output logic         e2_cost_valid,
  input  logic         e2_cost_ready,
  input  logic [31:0]  e2_sym_data,
  input  logic         e2_sym_valid,
  output logic         e2_sym_ready,
  input  logic [7:0]   e2_actx_rd_addr,
  input  logic         e2_actx_rd_valid,
  output logic         e2_actx_rd_ready,
  output logic [127:0] e2_actx_rdata,
  output logic         e2_actx_rdata_valid,
  input  logic         e2_actx_rdata_ready,
  input  logic [7:0]   e2_actx_wr_addr,
  input  logic [127:0] e2_actx_wr_data,
  input  logic         e2_actx_wr_valid,
  output logic         e2_actx_wr_ready,
  output logic         e2_start,
  input  logic         e2_done,

  // engine 3
  output logic [127:0] e3_cost_data,
  output logic         e3_cost_valid,
  input  logic         e3_cost_ready,
  input  logic [31:0]  e3_sym_data,
  input  logic         e3_sym_valid,
  output logic         e3_sym_ready,
  input  logic [7:0]   e3_actx_rd_addr,
  input  logic         e3_actx_rd_valid,
  output logic         e3_actx_rd_ready,
  output logic [127:0] e3_actx_rdata,
  output logic         e3_actx_rdata_valid,
  input  logic         e3_actx_rdata_ready,
  input  logic [7:0]   e3_actx_wr_addr,
  input  logic [127:0] e3_actx_wr_data,
  input  logic         e3_actx_wr_valid,
  output logic         e3_actx_wr_ready,
  output logic         e3_start,
  input  logic         e3_done
);

  // clocks and resets
  logic ctrl_clk;
  logic ctrl_edge;
  logic reset_request;
  logic ctrl_reset;
  logic ctrl_port_reset;
  logic core_reset;
  logic core_port_reset;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  mds_clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctrl_clk        (ctrl_clk),
    .ctrl_phase      (ctrl_phase),
    .ctrl_edge       (ctrl_edge),
    .reset_request   (reset_request),
    .ctrl_reset      (ctrl_reset),
    .ctrl_port_reset (ctrl_port_reset)
  );

  // register strobes and status
  logic         tile_cmd_valid;
  logic [3:0]   tile_width;
  logic [7:0]   tile_height;
  logic [15:0]  status_clear;
  logic         sb_cycles_clear;
  logic [15:0]  status_sticky;
  logic [15:0]  status_state;
  logic [31:0]  sb_count;
  logic [31:0]  tile_count;
  logic [63:0]  sb_cycles_max;
  logic [3:0]   ctx_req;
  logic [7:0]   ctx_addr;
  logic [1:0]   ctx_slice;
  logic [3:0]   ctx_ack;
  logic [127:0] ctx_rdata;

  // scheduler to units
  logic [3:0]   unit_start;
  logic [7:0]   unit_mode;
  logic [3:0]   unit_publish;
  logic [3:0]   unit_release;
  logic [15:0]  unit_col;
  logic [3:0]   unit_done;
  logic [3:0]   unit_copied;
  logic [3:0]   unit_done_error;
  logic [3:0]   unit_sym_error;
  logic [3:0]   unit_engine_idle;
  logic [3:0]   unit_busy;
  logic         width_error;
  logic         tile_overrun;
  logic         tile_queued;
  logic         sched_busy;

  // slots
  logic [3:0]   slot_full;
  logic [15:0]  slot_tag;
  logic [3:0]   slot_rd_en;
  logic [31:0]  slot_rd_addr;
  logic [511:0] slot_rd_data;
  logic [3:0]   slot_release;
  logic [3:0]   pub_valid;
  logic [31:0]  pub_addr;
  logic [511:0] pub_data;
  logic [15:0]  pub_col;

  // snapshot
  logic         snapshot_hold;
  logic         fctx_loading;
  logic [3:0]   snap_rd_en;
  logic [31:0]  snap_rd_addr;
  logic [127:0] snap_rd_data;

  mds_regs #(
    .LANES (LANES)
  ) u_regs (
    .ctrl_clk        (ctrl_clk),
    .clk             (clk),
    .ctrl_reset      (ctrl_reset),
    .ctrl_port_reset (ctrl_port_reset),
    .reset_request   (reset_request),
    .ctrl_edge       (ctrl_edge),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .tile_cmd_valid  (tile_cmd_valid),
    .tile_width      (tile_width),
    .tile_height     (tile_height),
    .status_clear    (status_clear),
    .sb_cycles_clear (sb_cycles_clear),
    .ctx_req         (ctx_req),
    .ctx_addr        (ctx_addr),
    .ctx_slice       (ctx_slice),
    .ctx_ack         (ctx_ack),
    .ctx_rdata       (ctx_rdata),
    .status_sticky   (status_sticky),
    .status_state    (status_state),
    .sb_count        (sb_count),
    .tile_count      (tile_count),
    .sb_cycles_max   (sb_cycles_max)
  );

  // status assembly
  assign status_sticky = {6'd0, tile_overrun, width_error, unit_sym_error, unit_done_error};
  assign status_state  = {7'd0, unit_busy, fctx_loading, sched_busy, tile_queued, core_reset, &unit_engine_idle};

  mds_row_sched u_sched (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_width     (tile_width),
    .tile_height    (tile_height),
    .unit_done      (unit_done),
    .unit_copied    (unit_copied),
    .slot_full      (slot_full),
    .slot_tag       (slot_tag),
    .fctx_loading   (fctx_loading),
    .unit_start     (unit_start),
    .unit_mode      (unit_mode),
    .unit_publish   (unit_publish),
    .unit_release   (unit_release),
    .unit_col       (unit_col),
    .snapshot_hold  (snapshot_hold),
    .status_clear   (status_clear),
    .width_error    (width_error),
    .tile_overrun   (tile_overrun),
    .tile_queued    (tile_queued),
    .busy           (sched_busy),
    .sb_count       (sb_count),
    .tile_count     (tile_count)
  );

  mds_fctx_load u_fctx (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .fctx_data       (fctx_data),
    .fctx_valid      (fctx_valid),
    .fctx_ready      (fctx_ready),
    .snapshot_hold   (snapshot_hold),
    .loading         (fctx_loading),
    .snap_rd_en      (snap_rd_en),
    .snap_rd_addr    (snap_rd_addr),
    .snap_rd_data    (snap_rd_data)
  );

  mds_actx u_actx (
    .clk              (clk),
    .core_reset       (core_reset),
    .core_port_reset  (core_port_reset),
    .rd_addr          ({e3_actx_rd_addr, e2_actx_rd_addr, e1_actx_rd_addr, e0_actx_rd_addr}),
    .rd_valid         ({e3_actx_rd_valid, e2_actx_rd_valid, e1_actx_rd_valid, e0_actx_rd_valid}),
    .rd_ready         ({e3_actx_rd_ready, e2_actx_rd_ready, e1_actx_rd_ready, e0_actx_rd_ready}),
    .rdata            ({e3_actx_rdata, e2_actx_rdata, e1_actx_rdata, e0_actx_rdata}),
    .rdata_valid      ({e3_actx_rdata_valid, e2_actx_rdata_valid, e1_actx_rdata_valid, e0_actx_rdata_valid}),
    .rdata_ready      ({e3_actx_rdata_ready, e2_actx_rdata_ready, e1_actx_rdata_ready, e0_actx_rdata_ready}),
    .wr_addr          ({e3_actx_wr_addr, e2_actx_wr_addr, e1_actx_wr_addr, e0_actx_wr_addr}),
    .wr_data          ({e3_actx_wr_data, e2_actx_wr_data, e1_actx_wr_data, e0_actx_wr_data}),
    .wr_valid         ({e3_actx_wr_valid, e2_actx_wr_valid, e1_actx_wr_valid, e0_actx_wr_valid}),
    .wr_ready         ({e3_actx_wr_ready, e2_actx_wr_ready, e1_actx_wr_ready, e0_actx_wr_ready})
  );

  // unit 0 reads slot 3 and writes slot 0
  mds_slot u_slot0 (
    .clk          (clk),
    .core_reset   (core_reset),
    .wr_valid     (pub_valid[0]),
    .wr_addr      (pub_addr[7:0]),
    .wr_data      (pub_data[127:0]),
    .wr_col       (pub_col[3:0]),
    .rd_en        (slot_rd_en[1]),
    .rd_addr      (slot_rd_addr[15:8]),
    .rd_data      (slot_rd_data[255:128]),
    .release_slot (slot_release[1]),
    .full         (slot_full[0]),
    .tag          (slot_tag[3:0])
  );

  mds_row_ctx #(
    .LANES (LANES)
  ) u_unit0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .sb_start        (unit_start[0]),
    .sb_mode         (unit_mode[1:0]),
    .sb_publish      (unit_publish[0]),
    .sb_release      (unit_release[0]),
    .sb_col          (unit_col[3:0]),
    .sb_done         (unit_done[0]),
    .sb_copied       (unit_copied[0]),
    .cost_data       (e0_cost_data),
    .cost_valid      (e0_cost_valid),
    .cost_ready      (e0_cost_ready),
    .sym_data        (e0_sym_data),
    .sym_valid       (e0_sym_valid),
    .sym_ready       (e0_sym_ready),
    .engine_start    (e0_start),
    .engine_done     (e0_done),
    .slot_rd_en      (slot_rd_en[0]),
    .slot_rd_addr    (slot_rd_addr[7:0]),
    .slot_rd_data    (slot_rd_data[127:0]),
    .slot_release    (slot_release[0]),
    .pub_full        (slot_full[0]),
    .pub_valid       (pub_valid[0]),
    .pub_addr        (pub_addr[7:0]),
    .pub_data        (pub_data[127:0]),
    .pub_col         (pub_col[3:0]),
    .snap_rd_en      (snap_rd_en[0]),
    .snap_rd_addr    (snap_rd_addr[7:0]),
    .snap_rd_data    (snap_rd_data),
    .ctx_req         (ctx_req[0]),
    .ctx_addr        (ctx_addr),
    .ctx_slice       (ctx_slice),
    .ctx_ack         (ctx_ack[0]),
    .ctx_rdata       (ctx_rdata[31:0]),
    .done_error_clear(status_clear[0]),
    .sym_error_clear (status_clear[4]),
    .sb_cycles_clear (sb_cycles_clear),
    .done_error      (unit_done_error[0]),
    .sym_error       (unit_sym_error[0]),
    .sb_cycles_max   (sb_cycles_max[15:0]),
    .engine_idle     (unit_engine_idle[0]),
    .busy            (unit_busy[0])
  );

  // unit 1 reads slot 0 and writes slot 1
  mds_slot u_slot1 (
    .clk          (clk),
    .core_reset   (core_reset),
    .wr_valid     (pub_valid[1]),
    .wr_addr      (pub_addr[15:8]),
    .wr_data      (pub_data[255:128]),
    .wr_col       (pub_col[7:4]),
    .rd_en        (slot_rd_en[2]),
    .rd_addr      (slot_rd_addr[23:16]),
    .rd_data      (slot_rd_data[383:256]),
    .release_slot (slot_release[2]),
    .full         (slot_full[1]),
    .tag          (slot_tag[7:4])
  );

  mds_row_ctx #(
    .LANES (LANES)
  ) u_unit1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .sb_start        (unit_start[1]),
    .sb_mode         (unit_mode[3:2]),
    .sb_publish      (unit_publish[1]),
    .sb_release      (unit_release[1]),
    .sb_col          (unit_col[7:4]),
    .sb_done         (unit_done[1]),
    .sb_copied       (unit_copied[1]),
    .cost_data       (e1_cost_data),
    .cost_valid      (e1_cost_valid),
    .cost_ready      (e1_cost_ready),
    .sym_data        (e1_sym_data),
    .sym_valid       (e1_sym_valid),
    .sym_ready       (e1_sym_ready),
    .engine_start    (e1_start),
    .engine_done     (e1_done),
    .slot_rd_en      (slot_rd_en[1]),
    .slot_rd_addr    (slot_rd_addr[15:8]),
    .slot_rd_data    (slot_rd_data[255:128]),
    .slot_release    (slot_release[1]),
    .pub_full        (slot_full[1]),
    .pub_valid       (pub_valid[1]),
    .pub_addr        (pub_addr[15:8]),
    .pub_data        (pub_data[255:128]),
    .pub_col         (pub_col[7:4]),
    .snap_rd_en      (snap_rd_en[1]),
    .snap_rd_addr    (snap_rd_addr[15:8]),
    .snap_rd_data    (snap_rd_data),
    .ctx_req         (ctx_req[1]),
    .ctx_addr        (ctx_addr),
    .ctx_slice       (ctx_slice),
    .ctx_ack         (ctx_ack[1]),
    .ctx_rdata       (ctx_rdata[63:32]),
    .done_error_clear(status_clear[1]),
    .sym_error_clear (status_clear[5]),
    .sb_cycles_clear (sb_cycles_clear),
    .done_error      (unit_done_error[1]),
    .sym_error       (unit_sym_error[1]),
    .sb_cycles_max   (sb_cycles_max[31:16]),
    .engine_idle     (unit_engine_idle[1]),
    .busy            (unit_busy[1])
  );

  // unit 2 reads slot 1 and writes slot 2
  mds_slot u_slot2 (
    .clk          (clk),
    .core_reset   (core_reset),
    .wr_valid     (pub_valid[2]),
    .wr_addr      (pub_addr[23:16]),
    .wr_data      (pub_data[383:256]),
    .wr_col       (pub_col[11:8]),
    .rd_en        (slot_rd_en[3]),
    .rd_addr      (slot_rd_addr[31:24]),
    .rd_data      (slot_rd_data[511:384]),
    .release_slot (slot_release[3]),
    .full         (slot_full[2]),
    .tag          (slot_tag[11:8])
  );

  mds_row_ctx #(
    .LANES (LANES)
  ) u_unit2 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .sb_start        (unit_start[2]),
    .sb_mode         (unit_mode[5:4]),
    .sb_publish      (unit_publish[2]),
    .sb_release      (unit_release[2]),
    .sb_col          (unit_col[11:8]),
    .sb_done         (unit_done[2]),
    .sb_copied       (unit_copied[2]),
    .cost_data       (e2_cost_data),
    .cost_valid      (e2_cost_valid),
    .cost_ready      (e2_cost_ready),
    .sym_data        (e2_sym_data),
    .sym_valid       (e2_sym_valid),
    .sym_ready       (e2_sym_ready),
    .engine_start    (e2_start),
    .engine_done     (e2_done),
    .slot_rd_en      (slot_rd_en[2]),
    .slot_rd_addr    (slot_rd_addr[23:16]),
    .slot_rd_data    (slot_rd_data[383:256]),
    .slot_release    (slot_release[2]),
    .pub_full        (slot_full[2]),
    .pub_valid       (pub_valid[2]),
    .pub_addr        (pub_addr[23:16]),
    .pub_data        (pub_data[383:256]),
    .pub_col         (pub_col[11:8]),
    .snap_rd_en      (snap_rd_en[2]),
    .snap_rd_addr    (snap_rd_addr[23:16]),
    .snap_rd_data    (snap_rd_data),
    .ctx_req         (ctx_req[2]),
    .ctx_addr        (ctx_addr),
    .ctx_slice       (ctx_slice),
    .ctx_ack         (ctx_ack[2]),
    .ctx_rdata       (ctx_rdata[95:64]),
    .done_error_clear(status_clear[2]),
    .sym_error_clear (status_clear[6]),
    .sb_cycles_clear (sb_cycles_clear),
    .done_error      (unit_done_error[2]),
    .sym_error       (unit_sym_error[2]),
    .sb_cycles_max   (sb_cycles_max[47:32]),
    .engine_idle     (unit_engine_idle[2]),
    .busy            (unit_busy[2])
  );

  // unit 3 reads slot 2 and writes slot 3
  mds_slot u_slot3 (
    .clk          (clk),
    .core_reset   (core_reset),
    .wr_valid     (pub_valid[3]),
    .wr_addr      (pub_addr[31:24]),
    .wr_data      (pub_data[511:384]),
    .wr_col       (pub_col[15:12]),
    .rd_en        (slot_rd_en[0]),
    .rd_addr      (slot_rd_addr[7:0]),
    .rd_data      (slot_rd_data[127:0]),
    .release_slot (slot_release[0]),
    .full         (slot_full[3]),
    .tag          (slot_tag[15:12])
  );

  mds_row_ctx #(
    .LANES (LANES)
  ) u_unit3 (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .sb_start        (unit_start[3]),
    .sb_mode         (unit_mode[7:6]),
    .sb_publish      (unit_publish[3]),
    .sb_release      (unit_release[3]),
    .sb_col          (unit_col[15:12]),
    .sb_done         (unit_done[3]),
    .sb_copied       (unit_copied[3]),
    .cost_data       (e3_cost_data),
    .cost_valid      (e3_cost_valid),
    .cost_ready      (e3_cost_ready),
    .sym_data        (e3_sym_data),
    .sym_valid       (e3_sym_valid),
    .sym_ready       (e3_sym_ready),
    .engine_start    (e3_start),
    .engine_done     (e3_done),
    .slot_rd_en      (slot_rd_en[3]),
    .slot_rd_addr    (slot_rd_addr[31:24]),
    .slot_rd_data    (slot_rd_data[511:384]),
    .slot_release    (slot_release[3]),
    .pub_full        (slot_full[3]),
    .pub_valid       (pub_valid[3]),
    .pub_addr        (pub_addr[31:24]),
    .pub_data        (pub_data[511:384]),
    .pub_col         (pub_col[15:12]),
    .snap_rd_en      (snap_rd_en[3]),
    .snap_rd_addr    (snap_rd_addr[31:24]),
    .snap_rd_data    (snap_rd_data),
    .ctx_req         (ctx_req[3]),
    .ctx_addr        (ctx_addr),
    .ctx_slice       (ctx_slice),
    .ctx_ack         (ctx_ack[3]),
    .ctx_rdata       (ctx_rdata[127:96]),
    .done_error_clear(status_clear[3]),
    .sym_error_clear (status_clear[7]),
    .sb_cycles_clear (sb_cycles_clear),
    .done_error      (unit_done_error[3]),
    .sym_error       (unit_sym_error[3]),
    .sb_cycles_max   (sb_cycles_max[63:48]),
    .engine_idle     (unit_engine_idle[3]),
    .busy            (unit_busy[3])
  );

endmodule
