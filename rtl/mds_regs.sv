// Register block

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

  // word addresses, byte offset divided by four
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CTRL            = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h002;
  localparam logic [9:0] WORD_STATE           = 10'h003;
  localparam logic [9:0] WORD_TILE            = 10'h004;
  localparam logic [9:0] WORD_SB_COUNT        = 10'h008;
  localparam logic [9:0] WORD_TILE_COUNT      = 10'h009;
  localparam logic [9:0] WORD_SB_CYCLES_CLEAR = 10'h00A;
  localparam logic [9:0] WORD_SB_CYCLES0      = 10'h00C;
  localparam logic [9:0] WORD_SB_CYCLES1      = 10'h00D;
  localparam logic [9:0] WORD_SB_CYCLES2      = 10'h00E;
  localparam logic [9:0] WORD_SB_CYCLES3      = 10'h00F;
  localparam logic [9:0] WORD_CTX_ADDR        = 10'h010;

  // CTX_DATA0 to CTX_DATA3, words 0x14 to 0x17
  localparam logic [7:0] GROUP_CTX_DATA       = 8'h05;

  localparam logic [1:0] RESP_OKAY            = 2'b00;
  localparam logic [1:0] RESP_SLVERR          = 2'b10;

  localparam logic [31:0] ID_VALUE            = {16'h4D44, 8'd1, 8'(LANES)};

  // register state
  logic         ctrl_core_reset;
  logic [9:0]   ctx_select;
  logic [9:0]   write_addr;
  logic [15:0]  write_data;
  logic         write_offer;
  logic [9:0]   read_addr;
  logic         read_offer;
  logic         read_is_ctx;
  logic [31:0]  read_value;

  // readback state
  logic         ctx_pending;
  logic [1:0]   ctx_unit;
  logic         ctx_answered;
  logic         ctx_refused;
  logic         core_in_reset;
  logic [31:0]  ctx_word;

  // core reset and commands
  logic         core_reset_early;
  logic         tile_command;
  logic [9:0]   status_command;
  logic         sb_cycles_command;
  logic [9:0]   status_clear_pulse;

  assign axi_bresp = RESP_OKAY;

  // latch address and data once both are offered, then raise both readies
  assign write_offer = axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;

  always_ff @(posedge ctrl_clk) begin
    if (write_offer) begin
      write_addr <= axi_awaddr[11:2];
      write_data <= axi_wdata[15:0];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_port_reset) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      axi_awready <= write_offer;
      axi_wready  <= write_offer;
      axi_bvalid  <= axi_awready | (axi_bvalid & ~axi_bready);
    end
  end

  // update registers on the write handshake
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      ctrl_core_reset <= 1'b0;
      tile_width      <= '0;
      tile_height     <= '0;
      ctx_select      <= '0;
    end else if (axi_awready) begin
      if (write_addr == WORD_CTRL) begin
        ctrl_core_reset <= write_data[0];
      end
      if (write_addr == WORD_TILE) begin
        tile_width  <= write_data[3:0];
        tile_height <= write_data[15:8];
      end
      if (write_addr == WORD_CTX_ADDR) begin
        ctx_select <= write_data[9:0];
      end
    end
  end

  // hold core commands for the control cycle after the handshake
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      tile_command      <= 1'b0;
      status_command    <= '0;
      sb_cycles_command <= 1'b0;
    end else begin
      tile_command      <= axi_awready & (write_addr == WORD_TILE);
      status_command    <= write_data[9:0] & {10{axi_awready & (write_addr == WORD_STATUS)}};
      sb_cycles_command <= axi_awready & (write_addr == WORD_SB_CYCLES_CLEAR);
    end
  end

  // delay the datapath reset one cycle behind the port reset
  always_ff @(posedge clk) begin
    core_reset_early <= reset_request | ctrl_core_reset;
    core_reset       <= core_reset_early;
  end

  assign core_port_reset = core_reset_early | core_reset;

  // Sample each command on the first core edge after the handshake only. The
  // command lasts a whole control cycle, and the strobe must last one core cycle.
  always_ff @(posedge clk) begin
    tile_cmd_valid     <= tile_command & ~ctrl_edge;
    status_clear_pulse <= status_command & {10{~ctrl_edge}};
    sb_cycles_clear    <= sb_cycles_command & ~ctrl_edge;
  end

  assign status_clear = {6'd0, status_clear_pulse};

  // latch the read address one control cycle ahead of the handshake
  assign read_offer = axi_arvalid & ~axi_arready & ~axi_rvalid & ~ctx_pending;

  always_ff @(posedge ctrl_clk) begin
    if (read_offer) begin
      read_addr <= axi_araddr[11:2];
    end
  end

  assign read_is_ctx = (read_addr[9:2] == GROUP_CTX_DATA);

  // select the register value
  always_comb begin
    case (read_addr)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CTRL:       read_value = {31'd0, ctrl_core_reset};
      WORD_STATUS:     read_value = {16'd0, status_sticky};
      WORD_STATE:      read_value = {16'd0, status_state};
      WORD_TILE:       read_value = {16'd0, tile_height, 4'd0, tile_width};
      WORD_SB_COUNT:   read_value = sb_count;
      WORD_TILE_COUNT: read_value = tile_count;
      WORD_SB_CYCLES0: read_value = {16'd0, sb_cycles_max[15:0]};
      WORD_SB_CYCLES1: read_value = {16'd0, sb_cycles_max[31:16]};
      WORD_SB_CYCLES2: read_value = {16'd0, sb_cycles_max[47:32]};
      WORD_SB_CYCLES3: read_value = {16'd0, sb_cycles_max[63:48]};
      WORD_CTX_ADDR:   read_value = {22'd0, ctx_select};
      default:         read_value = '0;
    endcase
  end

  // treat a set CORE_RESET bit as reset before core_reset follows it
  assign core_in_reset = ctrl_core_reset | core_reset;

  assign ctx_answered = |(ctx_req & ctx_ack);
  assign ctx_refused  = core_in_reset & (ctx_pending | (axi_arready & read_is_ctx));

  // pick the acknowledging unit's slice
  always_comb begin
    ctx_word = '0;
    for (int unit = 0; unit < 4; unit++) begin
      ctx_word = ctx_word | (ctx_rdata[32*unit +: 32] & {32{ctx_req[unit]}});
    end
  end

  // capture the word and unit at the handshake
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      ctx_addr  <= '0;
      ctx_unit  <= '0;
      ctx_slice <= '0;
    end else if (axi_arready & read_is_ctx) begin
      ctx_addr  <= ctx_select[7:0];
      ctx_unit  <= ctx_select[9:8];
      ctx_slice <= read_addr[1:0];
    end
  end

  // raise the request only after the previous acknowledge has fallen
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      ctx_pending <= 1'b0;
      ctx_req     <= '0;
    end else begin
      if (axi_arready & read_is_ctx & ~core_in_reset) begin
        ctx_pending <= 1'b1;
      end else if (ctx_refused | ctx_answered) begin
        ctx_pending <= 1'b0;
      end
      if (ctx_refused | ctx_answered) begin
        ctx_req <= '0;
      end else if (ctx_pending & ~|ctx_ack) begin
        ctx_req <= 4'b0001 << ctx_unit;
      end
    end
  end

  // read response
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_port_reset) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      axi_arready <= read_offer;
      axi_rvalid  <= (axi_arready & ~read_is_ctx) | ctx_refused | ctx_answered | (axi_rvalid & ~axi_rready);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (ctx_refused) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_SLVERR;
    end else if (axi_arready) begin
      axi_rdata <= read_value;
      axi_rresp <= RESP_OKAY;
    end else if (ctx_answered) begin
      axi_rdata <= ctx_word;
      axi_rresp <= RESP_OKAY;
    end
  end

endmodule
