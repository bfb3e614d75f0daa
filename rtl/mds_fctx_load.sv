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

  logic         accept;
  logic [7:0]   word_count;
  logic         mid_load;
  logic         load_valid;
  logic [7:0]   load_addr;
  logic [127:0] load_data;
  logic         last_write;
  logic         request_valid;
  logic [7:0]   request_addr;
  logic [7:0]   unit_addr;
  logic         read_sampled;
  logic         word_valid;
  logic [127:0] snapshot_word;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] snapshot_rdata;

  assign accept = fctx_valid & fctx_ready;

  // capture the stream at the pin
  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      load_data <= fctx_data;
      load_addr <= word_count;
    end
  end

  // count accepted words
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_count <= 8'd0;
    end else if (accept) begin
      word_count <= word_count + 8'd1;
    end
  end

  // A load that has begun keeps its ready up to its last word, whatever the
  // hold. Count this cycle's word in, so the ready falls right behind word 255.
  assign mid_load = accept ? (word_count != 8'hFF) : (word_count != 8'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fctx_ready <= 1'b0;
    end else begin
      fctx_ready <= ~core_port_reset & (~snapshot_hold | mid_load);
    end
  end

  // flag the load from its first acceptance to its last write
  assign last_write = load_valid & (load_addr == 8'hFF);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loading <= 1'b0;
    end else begin
      loading <= accept | (loading & ~last_write);
    end
  end

  // register the unit request
  always_comb begin
    unit_addr = 8'd0;
    for (int k = 0; k < 4; k++) begin
      unit_addr = unit_addr | (snap_rd_addr[8*k +: 8] & {8{snap_rd_en[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |snap_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= unit_addr;
  end

  // share the RAM port
  assign ram_ce   = load_valid | request_valid;
  assign ram_addr = load_valid ? load_addr : request_addr;

  mds_sram_256x128 u_snapshot_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (load_valid),
    .addr  (ram_addr),
    .wdata (load_data),
    .rdata (snapshot_rdata)
  );

  // capture the word and send it to the units
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_sampled <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      read_sampled <= request_valid;
      word_valid   <= read_sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sampled) begin
      snapshot_word <= snapshot_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      snap_rd_data <= snapshot_word;
    end
  end

  // check that loads and copies stay apart
  single_reader: assert property (@(posedge clk) disable iff (core_reset) (snap_rd_en & (snap_rd_en - 4'd1)) == 4'd0);
  read_during_write: assert property (@(posedge clk) disable iff (core_reset) !(load_valid && request_valid));

endmodule
