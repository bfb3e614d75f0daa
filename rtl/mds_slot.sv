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

  logic         relay_valid;
  logic [7:0]   relay_addr;
  logic [127:0] relay_data;
  logic [3:0]   relay_col;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [3:0]   write_col;
  logic         last_write;
  logic         ram_ce;
  logic [7:0]   ram_addr;

  // Two register stages on the write side. The writer of slots 1 and 3 sits
  // on the far side of the die, and the slot itself stays beside its reader.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      relay_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      relay_valid <= wr_valid;
      write_valid <= relay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      relay_addr <= wr_addr;
      relay_data <= wr_data;
      relay_col  <= wr_col;
    end
  end

  always_ff @(posedge clk) begin
    if (relay_valid) begin
      write_addr <= relay_addr;
      write_data <= relay_data;
      write_col  <= relay_col;
    end
  end

  // share the RAM port
  assign ram_ce   = write_valid | rd_en;
  assign ram_addr = write_valid ? write_addr : rd_addr;

  mds_sram_256x128 u_slot_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_valid),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (rd_data)
  );

  // track the held set
  assign last_write = write_valid & (write_addr == 8'hFF);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      full <= 1'b0;
      tag  <= 4'd0;
    end else if (last_write) begin
      full <= 1'b1;
      tag  <= write_col;
    end else if (release_slot) begin
      full <= 1'b0;
    end
  end

  // check the slot protocol
  write_while_full: assert property (@(posedge clk) disable iff (core_reset) !(write_valid && full));
  read_while_empty: assert property (@(posedge clk) disable iff (core_reset) !(rd_en && !full));

endmodule
