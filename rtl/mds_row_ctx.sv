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

  // sizes
  localparam int PASSES     = 8 / LANES;
  localparam int COST_BITS  = 13;
  localparam int WORD_COSTS = 8 * COST_BITS;
  localparam int LANE_COSTS = LANES * COST_BITS;
  localparam int QUEUE_DEPTH  = 2;
  localparam int SYMBOL_DEPTH  = 4;

  // Words in flight between a fetch read and the engine never exceed what the
  // average stage, the three lane stages and the output queue can park, so the
  // RAM capture never stalls. A LANES = 4 word spreads over two lane stages.
  localparam int CREDITS = (LANES == 8) ? QUEUE_DEPTH + 4 : QUEUE_DEPTH + 3;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("mds_row_ctx supports LANES of 4 or 8");
  end

  // phases
  localparam logic [1:0] PHASE_IDLE    = 2'd0;
  localparam logic [1:0] PHASE_FETCH   = 2'd1;
  localparam logic [1:0] PHASE_UPDATE  = 2'd2;
  localparam logic [1:0] PHASE_PUBLISH = 2'd3;

  // working-set sources
  localparam logic [1:0] MODE_SNAPSHOT = 2'd0;
  localparam logic [1:0] MODE_OWN      = 2'd1;
  localparam logic [1:0] MODE_COPY     = 2'd2;
  localparam logic [1:0] MODE_AVERAGE  = 2'd3;

  // read kinds
  localparam logic [1:0] READ_FETCH   = 2'd0;
  localparam logic [1:0] READ_UPDATE  = 2'd1;
  localparam logic [1:0] READ_PUBLISH = 2'd2;
  localparam logic [1:0] READ_CONTEXT     = 2'd3;

  // one word of an update
  typedef struct packed {
    logic       handoff;
    logic       base;
    logic [7:0] pad;
    logic [7:0] down;
    logic [7:0] up;
    logic [7:0] addr;
  } word_op_t;

  // Bit 1 flags a pad counter over 31 and bit 0 a counter over 15
  function automatic logic [1:0] pad_flags(input logic [5:4] count);
    pad_flags = {count[5], count[5] | count[4]};
  endfunction

  // Same flags after the counter step of an update
  function automatic logic [1:0] stepped_pad_flags(input logic [5:0] count);
    stepped_pad_flags = {count >= 6'd31, count >= 6'd15};
  endfunction

  function automatic logic [15:0] word_flags(input logic [127:0] word);
    for (int i = 0; i < 8; i++) begin
      word_flags[2*i +: 2] = pad_flags(word[16*i+4 +: 2]);
    end
  endfunction

  function automatic logic [15:0] average_entry(input logic [15:0] own, input logic [14:0] published);
    logic [16:0] sum;
    sum = {2'b00, own[14:0]} + {1'b0, own[14:0], 1'b0} + {2'b00, published} + 17'd2;
    if (own[15]) begin
      average_entry = own;
    end else begin
      average_entry = {1'b0, 15'(sum >> 2)};
    end
  endfunction

  // Rate offset is the rate less 4, from 0 to 3
  function automatic logic [15:0] adapt_entry(
    input logic [15:0] entry,
    input logic        up,
    input logic        down,
    input logic        pad,
    input logic [1:0]  rate_offset
  );
    logic [14:0] value;
    logic [15:0] room;
    logic [11:0] rise;
    logic [10:0] fall;
    value = entry[14:0];
    room  = 16'd32768 - {1'b0, value};
    rise  = 12'(room >> 4) >> rate_offset;
    fall  = value[14:4] >> rate_offset;
    if (pad) begin
      adapt_entry = {entry[15:6], entry[5:0] + {5'd0, ~entry[5]}};
    end else if (up) begin
      adapt_entry = {entry[15], value + {3'd0, rise}};
    end else if (down) begin
      adapt_entry = {entry[15], value - {4'd0, fall}};
    end else begin
      adapt_entry = entry;
    end
  endfunction

  // Cost lane stage 1 gives {shift, p}
  function automatic logic [18:0] cost_probability(input logic [15:0] previous_entry, input logic [15:0] current_entry);
    logic [17:0] previous_value;
    logic [17:0] current_value;
    logic [17:0] diff;
    logic [14:0] p;
    logic [3:0]  msb;
    previous_value = previous_entry[15] ? 18'd32768 : {3'd0, previous_entry[14:0]};
    current_value  = current_entry[15] ? 18'd0 : {3'd0, current_entry[14:0]};
    diff           = previous_value - current_value;
    if (diff[17] || diff == 18'd0) begin
      p = 15'd1;
    end else if (diff[15]) begin
      p = 15'd32767;
    end else begin
      p = diff[14:0];
    end
    msb = 4'd0;
    for (int b = 1; b < 15; b++) begin
      if (p[b]) begin
        msb = 4'(b);
      end
    end
    cost_probability = {4'd14 - msb, p};
  endfunction

  // Cost lane stage 2 gives the table index q - 128
  function automatic logic [6:0] cost_index(input logic [14:0] p, input logic [3:0] shift);
    logic [14:0] normalized;
    logic [8:0]  rounded;
    logic [7:0]  q;
    normalized = p << shift;
    rounded    = 9'(({1'b0, normalized} + 16'd64) >> 7);
    q          = rounded[8] ? 8'd255 : rounded[7:0];
    cost_index = 7'(q - 8'd128);
  endfunction

  // Symbol cost table of libaom (av1_prob_cost), generated by scripts/gen_prob_cost.py
  function automatic logic [9:0] prob_cost(input logic [6:0] index);
    case (index)
      7'd0:   prob_cost = 10'd512;
      7'd1:   prob_cost = 10'd506;
      7'd2:   prob_cost = 10'd501;
      7'd3:   prob_cost = 10'd495;
      7'd4:   prob_cost = 10'd489;
      7'd5:   prob_cost = 10'd484;
      7'd6:   prob_cost = 10'd478;
      7'd7:   prob_cost = 10'd473;
      7'd8:   prob_cost = 10'd467;
      7'd9:   prob_cost = 10'd462;
      7'd10:  prob_cost = 10'd456;
      7'd11:  prob_cost = 10'd451;
      7'd12:  prob_cost = 10'd446;
      7'd13:  prob_cost = 10'd441;
      7'd14:  prob_cost = 10'd435;
      7'd15:  prob_cost = 10'd430;
      7'd16:  prob_cost = 10'd425;
      7'd17:  prob_cost = 10'd420;
      7'd18:  prob_cost = 10'd415;
      7'd19:  prob_cost = 10'd410;
      7'd20:  prob_cost = 10'd405;
      7'd21:  prob_cost = 10'd400;
      7'd22:  prob_cost = 10'd395;
      7'd23:  prob_cost = 10'd390;
      7'd24:  prob_cost = 10'd385;
      7'd25:  prob_cost = 10'd380;
      7'd26:  prob_cost = 10'd375;
      7'd27:  prob_cost = 10'd371;
      7'd28:  prob_cost = 10'd366;
      7'd29:  prob_cost = 10'd361;
      7'd30:  prob_cost = 10'd356;
      7'd31:  prob_cost = 10'd352;
      7'd32:  prob_cost = 10'd347;
      7'd33:  prob_cost = 10'd343;
      7'd34:  prob_cost = 10'd338;
      7'd35:  prob_cost = 10'd333;
      7'd36:  prob_cost = 10'd329;
      7'd37:  prob_cost = 10'd324;
      7'd38:  prob_cost = 10'd320;
      7'd39:  prob_cost = 10'd316;
      7'd40:  prob_cost = 10'd311;
      7'd41:  prob_cost = 10'd307;
      7'd42:  prob_cost = 10'd302;
      7'd43:  prob_cost = 10'd298;
      7'd44:  prob_cost = 10'd294;
      7'd45:  prob_cost = 10'd289;
      7'd46:  prob_cost = 10'd285;
      7'd47:  prob_cost = 10'd281;
      7'd48:  prob_cost = 10'd277;
      7'd49:  prob_cost = 10'd273;
      7'd50:  prob_cost = 10'd268;
      7'd51:  prob_cost = 10'd264;
      7'd52:  prob_cost = 10'd260;
      7'd53:  prob_cost = 10'd256;
      7'd54:  prob_cost = 10'd252;
      7'd55:  prob_cost = 10'd248;
      7'd56:  prob_cost = 10'd244;
      7'd57:  prob_cost = 10'd240;
      7'd58:  prob_cost = 10'd236;
      7'd59:  prob_cost = 10'd232;
      7'd60:  prob_cost = 10'd228;
      7'd61:  prob_cost = 10'd224;
      7'd62:  prob_cost = 10'd220;
      7'd63:  prob_cost = 10'd216;
      7'd64:  prob_cost = 10'd212;
      7'd65:  prob_cost = 10'd209;
      7'd66:  prob_cost = 10'd205;
      7'd67:  prob_cost = 10'd201;
      7'd68:  prob_cost = 10'd197;
      7'd69:  prob_cost = 10'd194;
      7'd70:  prob_cost = 10'd190;
      7'd71:  prob_cost = 10'd186;
      7'd72:  prob_cost = 10'd182;
      7'd73:  prob_cost = 10'd179;
      7'd74:  prob_cost = 10'd175;
      7'd75:  prob_cost = 10'd171;
      7'd76:  prob_cost = 10'd168;
      7'd77:  prob_cost = 10'd164;
      7'd78:  prob_cost = 10'd161;
      7'd79:  prob_cost = 10'd157;
      7'd80:  prob_cost = 10'd153;
      7'd81:  prob_cost = 10'd150;
      7'd82:  prob_cost = 10'd146;
      7'd83:  prob_cost = 10'd143;
      7'd84:  prob_cost = 10'd139;
      7'd85:  prob_cost = 10'd136;
      7'd86:  prob_cost = 10'd132;
      7'd87:  prob_cost = 10'd129;
      7'd88:  prob_cost = 10'd125;
      7'd89:  prob_cost = 10'd122;
      7'd90:  prob_cost = 10'd119;
      7'd91:  prob_cost = 10'd115;
      7'd92:  prob_cost = 10'd112;
      7'd93:  prob_cost = 10'd109;
      7'd94:  prob_cost = 10'd105;
      7'd95:  prob_cost = 10'd102;
      7'd96:  prob_cost = 10'd99;
      7'd97:  prob_cost = 10'd95;
      7'd98:  prob_cost = 10'd92;
      7'd99:  prob_cost = 10'd89;
      7'd100: prob_cost = 10'd86;
      7'd101: prob_cost = 10'd82;
      7'd102: prob_cost = 10'd79;
      7'd103: prob_cost = 10'd76;
      7'd104: prob_cost = 10'd73;
      7'd105: prob_cost = 10'd70;
      7'd106: prob_cost = 10'd66;
      7'd107: prob_cost = 10'd63;
      7'd108: prob_cost = 10'd60;
      7'd109: prob_cost = 10'd57;
      7'd110: prob_cost = 10'd54;
      7'd111: prob_cost = 10'd51;
      7'd112: prob_cost = 10'd48;
      7'd113: prob_cost = 10'd45;
      7'd114: prob_cost = 10'd42;
      7'd115: prob_cost = 10'd38;
      7'd116: prob_cost = 10'd35;
      7'd117: prob_cost = 10'd32;
      7'd118: prob_cost = 10'd29;
      7'd119: prob_cost = 10'd26;
      7'd120: prob_cost = 10'd23;
      7'd121: prob_cost = 10'd20;
      7'd122: prob_cost = 10'd18;
      7'd123: prob_cost = 10'd15;
      7'd124: prob_cost = 10'd12;
      7'd125: prob_cost = 10'd9;
      7'd126: prob_cost = 10'd6;
      7'd127: prob_cost = 10'd3;
    endcase
  endfunction

  // superblock control
  logic [1:0]  phase;
  logic [1:0]  mode;
  logic        publish_enable;
  logic        release_enable;
  logic        start_accept;
  logic        fetch_finish;
  logic        update_finish;
  logic        publish_finish;

  // engine handshake
  logic        engine_start_last;
  logic        outstanding;
  logic        answer_ok;
  logic        done_q;
  logic        done_event;
  logic        done_seen;
  logic [15:0] cycle_count;

  // pin registers
  logic        cost_ready_q;
  logic [31:0] sym_data_q;
  logic        sym_valid_q;
  logic        sym_ready_last;
  logic        ctx_req_q;

  // front end
  logic         req_ce;
  logic         req_we;
  logic [7:0]   req_addr;
  logic [127:0] req_wdata;
  logic         pending_valid;
  logic [7:0]   pending_addr;
  logic [127:0] pending_data;
  logic [15:0]  held_flags;
  logic [127:0] work_rdata;

  // port arbitration
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [15:0]  write_flags;
  logic         fetch_write;
  logic         forced;
  logic         readback_issue;
  logic         own_request;
  logic [7:0]   own_addr;
  logic [1:0]   own_kind;
  logic         own_grant;
  logic         drain;
  logic         port_read;
  logic         port_write;
  logic [7:0]   port_addr;

  // read pipeline
  logic         ram_read;
  logic [1:0]   ram_read_kind;
  logic         ram_return;
  logic [1:0]   ram_return_kind;
  logic [7:0]   ram_return_addr;
  logic         forward_request;
  logic         forward_pending;
  logic [127:0] forwarded;
  logic         capture_valid;
  logic [1:0]   capture_kind;
  logic [7:0]   capture_addr;
  logic [127:0] own_capture;
  logic [127:0] slot_capture;
  logic         slot_wait;
  logic [3:0]   snapshot_wait;
  logic         fetch_captured;

  // fetch
  logic [8:0]   fetch_count;
  logic [8:0]   accept_count;
  logic [3:0]   credits;
  logic         fetch_open;
  logic         fetch_want;
  logic         fetch_own;
  logic         snapshot_issue;
  logic         copy_issue;
  logic         fetch_read;
  logic         fetch_issue;
  logic         fetch_last;
  logic         source_last;

  // average stage
  logic         average_valid;
  logic         average_fresh;
  logic         average_second;
  logic         average_half;
  logic [7:0]   average_addr;
  logic [127:0] average_data;
  logic [127:0] average_next;
  logic [15:0]  last_entry;
  logic [143:0] lane_source;
  logic         average_last_pass;
  logic         average_take;
  logic         average_done;

  // cost lanes
  logic                  stage1_valid;
  logic                  stage1_last;
  logic                  stage1_move;
  logic                  stage1_accept;
  logic                  stage2_valid;
  logic                  stage2_last;
  logic                  stage2_move;
  logic                  stage2_accept;
  logic                  stage3_valid;
  logic                  stage3_last;
  logic                  stage3_move;
  logic                  stage3_accept;
  logic [LANE_COSTS-1:0] stage3_word;
  logic [WORD_COSTS-1:0] queue_word;

  // output queue
  logic [WORD_COSTS-1:0] cost_queue [QUEUE_DEPTH];
  logic [2:0]            queue_count;
  logic [2:0]            queue_slot;
  logic                  queue_push;
  logic                  queue_accept;
  logic                  shown;
  logic                  taken;
  logic [WORD_COSTS-1:0] shown_costs;

  // symbol queue
  logic        symbol_taken;
  logic [10:0] field_entry;
  logic [3:0]  field_symbol;
  logic [4:0]  field_size;
  logic        symbol_bad;
  logic        symbol_push;
  logic        symbol_pop;
  logic [19:0] symbol_queue [SYMBOL_DEPTH];
  logic [1:0]  symbol_write_pointer;
  logic [1:0]  symbol_read_pointer;
  logic [2:0]  symbol_count;
  logic [2:0]  symbol_count_next;
  logic        symbol_window;
  logic        symbol_room;

  // head decode
  logic [19:0] head;
  logic [2:0]  head_position;
  logic [3:0]  head_symbol;
  logic [4:0]  head_size;
  logic [7:0]  head_word;
  logic [4:0]  head_end;
  logic [4:0]  head_up_end;
  logic [15:0] head_up;
  logic [15:0] head_down;
  logic [15:0] head_pad;
  logic        head_spans;
  logic        high_done;
  logic        load_high;

  // word ops
  word_op_t    next_op;
  logic        next_valid;
  logic        next_free;
  logic        next_load;
  logic        next_skip;
  logic        op_request;
  logic        issue_op;
  logic        last_held;
  logic [7:0]  last_addr;
  word_op_t    read_op;
  logic        read_valid;
  word_op_t    return_op;
  logic        return_valid;
  word_op_t    adapt_op;
  logic        adapt_valid;
  logic        op_in_flight;

  // adapt stage
  logic [7:0]   adapt_up;
  logic [7:0]   adapt_down;
  logic [7:0]   adapt_pad;
  logic         bypass;
  logic [127:0] adapt_in;
  logic [15:0]  adapt_source_flags;
  logic         pad_over_15;
  logic         pad_over_31;
  logic [1:0]   own_rate;
  logic [1:0]   handoff_rate;
  logic [1:0]   rate_offset;
  logic [127:0] adapt_word;
  logic [15:0]  adapt_flags;

  // publish and readback
  logic [8:0]  publish_count;
  logic        publish_started;
  logic        publish_open;
  logic        readback_busy;

  // step through the phases
  assign start_accept = sb_start & (phase == PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_accept) begin
            phase <= PHASE_FETCH;
          end
        end
        PHASE_FETCH: begin
          if (fetch_finish) begin
            phase <= PHASE_UPDATE;
          end
        end
        PHASE_UPDATE: begin
          if (update_finish) begin
            phase <= publish_enable ? PHASE_PUBLISH : PHASE_IDLE;
          end
        end
        default: begin
          if (publish_finish) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = phase != PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode           <= MODE_SNAPSHOT;
      publish_enable <= 1'b0;
      release_enable <= 1'b0;
      pub_col        <= 4'd0;
    end else if (start_accept) begin
      mode           <= sb_mode;
      publish_enable <= sb_publish;
      release_enable <= sb_release;
      pub_col        <= sb_col;
    end
  end

  // register the pins
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cost_ready_q <= 1'b0;
      sym_valid_q  <= 1'b0;
      done_q       <= 1'b0;
      ctx_req_q    <= 1'b0;
    end else begin
      cost_ready_q <= cost_ready;
      sym_valid_q  <= sym_valid;
      done_q       <= engine_done;
      ctx_req_q    <= ctx_req;
    end
  end

  always_ff @(posedge clk) begin
    sym_data_q <= sym_data;
  end

  // start the engine
  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      engine_start <= 1'b0;
    end else begin
      engine_start <= start_accept;
    end
  end

  // A done sampled while the start pulse is still on the pins, or in the
  // cycle after it, was driven before the engine could see the start.
  assign answer_ok  = outstanding & ~engine_start & ~engine_start_last;
  assign done_event = done_q & answer_ok;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_start_last <= 1'b0;
      outstanding       <= 1'b0;
      done_seen         <= 1'b0;
      done_error        <= 1'b0;
    end else begin
      engine_start_last <= engine_start;
      if (start_accept) begin
        outstanding <= 1'b1;
      end else if (done_event) begin
        outstanding <= 1'b0;
      end
      if (start_accept) begin
        done_seen <= 1'b0;
      end else if (done_event) begin
        done_seen <= 1'b1;
      end
      if (done_q & ~answer_ok) begin
        done_error <= 1'b1;
      end else if (done_error_clear) begin
        done_error <= 1'b0;
      end
    end
  end

  assign engine_idle = ~outstanding;

  // count superblock cycles
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycle_count   <= 16'd0;
      sb_cycles_max <= 16'd0;
    end else begin
      if (start_accept) begin
        cycle_count <= 16'd0;
      end else if (busy && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (sb_done) begin
        sb_cycles_max <= (sb_cycles_clear || cycle_count > sb_cycles_max) ? cycle_count : sb_cycles_max;
      end else if (sb_cycles_clear) begin
        sb_cycles_max <= 16'd0;
      end
    end
  end

  // With four lanes the fetch reads come every other cycle, and the new word
  // is written in its second cycle in the average stage. Its commit then never
  // lands on the edge of the next read.
  assign fetch_write = ((PASSES == 1) ? average_fresh : average_second) & (mode != MODE_OWN);

  // Select the write source by phase, because adapt_valid already drives a large load
  assign write_valid = adapt_valid | fetch_write;
  assign write_addr  = (phase == PHASE_UPDATE) ? adapt_op.addr : average_addr;
  assign write_data  = (phase == PHASE_UPDATE) ? adapt_word : average_data;
  assign write_flags = (phase == PHASE_UPDATE) ? adapt_flags : word_flags(average_data);

  // pick the own read of the phase
  always_comb begin
    case (phase)
      PHASE_FETCH: begin
        own_request = fetch_own;
        own_addr    = fetch_count[7:0];
        own_kind    = READ_FETCH;
      end
      PHASE_UPDATE: begin
        own_request = op_request;
        own_addr    = next_op.addr;
        own_kind    = READ_UPDATE;
      end
      PHASE_PUBLISH: begin
        own_request = publish_open;
        own_addr    = publish_count[7:0];
        own_kind    = READ_PUBLISH;
      end
      default: begin
        own_request = 1'b0;
        own_addr    = 8'd0;
        own_kind    = READ_FETCH;
      end
    endcase
  end

  // Port priority: forced commit, readback, own read, idle drain. The drain
  // waits while word ops are in flight, because an op issued without a read
  // relies on the held word staying in the pending register.
  assign op_in_flight   = next_valid | read_valid | return_valid | adapt_valid;
  assign forced         = write_valid & pending_valid & (pending_addr != write_addr);
  assign readback_issue = ctx_req_q & ~ctx_ack & ~readback_busy & ~forced;
  assign own_grant      = own_request & ~forced & ~readback_issue;
  assign drain          = pending_valid & ~write_valid & ~readback_issue & ~own_grant & ~op_in_flight;
  assign port_read      = readback_issue | own_grant;
  assign port_write     = forced | drain;
  assign port_addr      = port_write ? pending_addr : (readback_issue ? ctx_addr : own_addr);

  // register the RAM inputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_ce <= 1'b0;
      req_we <= 1'b0;
    end else begin
      req_ce <= port_read | port_write;
      req_we <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read | port_write) begin
      req_addr <= port_addr;
    end
    if (port_write) begin
      req_wdata <= pending_data;
    end
  end

  mds_sram_256x128 u_work_ram (
    .clk   (clk),
    .ce    (req_ce),
    .we    (req_we),
    .addr  (req_addr),
    .wdata (req_wdata),
    .rdata (work_rdata)
  );

  // hold the pending write
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid | (pending_valid & ~drain);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_addr <= write_addr;
      pending_data <= write_data;
      held_flags   <= write_flags;
    end
  end

  // tag the reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ram_read      <= 1'b0;
      ram_return    <= 1'b0;
      capture_valid <= 1'b0;
      pub_valid     <= 1'b0;
    end else begin
      ram_read      <= port_read;
      ram_return    <= ram_read;
      capture_valid <= ram_return;
      pub_valid     <= ram_return & (ram_return_kind == READ_PUBLISH);
    end
  end

  always_ff @(posedge clk) begin
    ram_read_kind   <= readback_issue ? READ_CONTEXT : own_kind;
    ram_return_kind <= ram_read_kind;
    ram_return_addr <= req_addr;
    capture_kind    <= ram_return_kind;
    capture_addr    <= ram_return_addr;
  end

  // capture with forwarding
  assign forward_request = req_ce & req_we & (req_addr == ram_return_addr);
  assign forward_pending = pending_valid & (pending_addr == ram_return_addr);
  // Take the pending write ahead of req: req only ever holds an older copy.
  assign forwarded       = forward_pending ? pending_data : (forward_request ? req_wdata : work_rdata);

  always_ff @(posedge clk) begin
    if (ram_return) begin
      own_capture <= forwarded;
    end
  end

  // capture the slot and snapshot words
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_wait     <= 1'b0;
      snapshot_wait <= 4'd0;
    end else begin
      slot_wait     <= slot_rd_en;
      snapshot_wait <= {snapshot_wait[2:0], snap_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_wait) begin
      slot_capture <= slot_rd_data;
    end else if (snapshot_wait[3]) begin
      slot_capture <= snap_rd_data;
    end
  end

  // issue fetch reads against credits
  assign fetch_open     = (phase == PHASE_FETCH) & ~fetch_count[8];
  assign fetch_want     = fetch_open & ((credits != 4'(CREDITS)) | taken) & ~((PASSES == 2) & fetch_last);
  assign fetch_own      = fetch_want & ((mode == MODE_OWN) | (mode == MODE_AVERAGE));
  assign snapshot_issue = fetch_want & (mode == MODE_SNAPSHOT);
  assign copy_issue     = fetch_want & (mode == MODE_COPY);
  assign fetch_read     = own_grant & (phase == PHASE_FETCH);
  assign fetch_issue    = snapshot_issue | copy_issue | fetch_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_count  <= 9'd0;
      accept_count <= 9'd0;
      credits      <= 4'd0;
      fetch_last   <= 1'b0;
      snap_rd_en   <= 1'b0;
      slot_rd_en   <= 1'b0;
    end else begin
      if (start_accept) begin
        fetch_count <= 9'd0;
      end else if (fetch_issue) begin
        fetch_count <= fetch_count + 9'd1;
      end
      if (start_accept) begin
        accept_count <= 9'd0;
      end else if (taken) begin
        accept_count <= accept_count + 9'd1;
      end
      credits    <= credits + {3'd0, fetch_issue} - {3'd0, taken};
      fetch_last <= fetch_issue;
      snap_rd_en <= snapshot_issue;
      slot_rd_en <= copy_issue | (fetch_read & (mode == MODE_AVERAGE));
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_issue) begin
      snap_rd_addr <= fetch_count[7:0];
    end
    if (copy_issue | fetch_read) begin
      slot_rd_addr <= fetch_count[7:0];
    end
  end

  assign fetch_finish = (phase == PHASE_FETCH) & taken & (accept_count == 9'd255);

  // report the copy and release the slot
  assign source_last = (snap_rd_en & (snap_rd_addr == 8'hFF))
                     | (slot_rd_en & (slot_rd_addr == 8'hFF))
                     | (ram_read & (ram_read_kind == READ_FETCH) & (mode == MODE_OWN) & (req_addr == 8'hFF));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sb_copied    <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      sb_copied    <= source_last;
      slot_release <= source_last & release_enable;
    end
  end

  // build the new word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_captured <= 1'b0;
    end else begin
      fetch_captured <= (slot_wait & (mode == MODE_COPY)) | snapshot_wait[3] | (ram_return & (ram_return_kind == READ_FETCH));
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (mode)
        MODE_AVERAGE: average_next[16*i +: 16] = average_entry(own_capture[16*i +: 16], slot_capture[16*i +: 15]);
        MODE_OWN:     average_next[16*i +: 16] = own_capture[16*i +: 16];
        default:      average_next[16*i +: 16] = slot_capture[16*i +: 16];
      endcase
    end
  end

  // hold the new word for the lanes
  assign average_last_pass = (PASSES == 1) | average_half;
  assign average_take      = average_valid & stage1_accept;
  assign average_done      = average_take & average_last_pass;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      average_valid  <= 1'b0;
      average_fresh  <= 1'b0;
      average_second <= 1'b0;
      average_half   <= 1'b0;
      average_addr   <= 8'hFF;
      last_entry     <= 16'h8000;
    end else begin
      average_valid  <= fetch_captured | (average_valid & ~average_done);
      average_fresh  <= fetch_captured;
      average_second <= average_fresh;
      if (fetch_captured) begin
        average_half <= 1'b0;
      end else if (average_take) begin
        average_half <= (PASSES == 2) & ~average_half;
      end
      if (start_accept) begin
        average_addr <= 8'hFF;
      end else if (fetch_captured) begin
        average_addr <= average_addr + 8'd1;
      end
      if (start_accept) begin
        last_entry <= 16'h8000;
      end else if (average_done) begin
        last_entry <= average_data[127:112];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_captured) begin
      average_data <= average_next;
    end
  end

  // advance the lane stages
  assign stage3_move   = stage3_valid & (~stage3_last | queue_accept);
  assign stage3_accept = ~stage3_valid | stage3_move;
  assign stage2_move   = stage2_valid & stage3_accept;
  assign stage2_accept = ~stage2_valid | stage2_move;
  assign stage1_move   = stage1_valid & stage2_accept;
  assign stage1_accept = ~stage1_valid | stage1_move;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= average_take | (stage1_valid & ~stage1_move);
      stage2_valid <= stage1_move | (stage2_valid & ~stage2_move);
      stage3_valid <= stage2_move | (stage3_valid & ~stage3_move);
    end
  end

  always_ff @(posedge clk) begin
    if (average_take) begin
      stage1_last <= average_last_pass;
    end
    if (stage1_move) begin
      stage2_last <= stage1_last;
    end
    if (stage2_move) begin
      stage3_last <= stage2_last;
    end
  end

  // compute the costs
  assign lane_source = {average_data, last_entry};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]          previous_entry;
    logic [15:0]          current_entry;
    logic [18:0]          probability;
    logic [14:0]          stage1_p;
    logic [3:0]           stage1_shift;
    logic [6:0]           stage2_index;
    logic [3:0]           stage2_shift;
    logic [COST_BITS-1:0] stage3_cost;

    if (LANES == 8) begin : g_whole
      assign previous_entry = lane_source[16*lane +: 16];
      assign current_entry  = lane_source[16*lane+16 +: 16];
    end else begin : g_halves
      assign previous_entry = average_half ? lane_source[16*(lane+LANES) +: 16] : lane_source[16*lane +: 16];
      assign current_entry  = average_half ? lane_source[16*(lane+LANES)+16 +: 16] : lane_source[16*lane+16 +: 16];
    end

    assign probability = cost_probability(previous_entry, current_entry);

    always_ff @(posedge clk) begin
      if (average_take) begin
        stage1_p     <= probability[14:0];
        stage1_shift <= probability[18:15];
      end
      if (stage1_move) begin
        stage2_index <= cost_index(stage1_p, stage1_shift);
        stage2_shift <= stage1_shift;
      end
      if (stage2_move) begin
        stage3_cost <= {stage2_shift, 9'd0} + {3'd0, prob_cost(stage2_index)};
      end
    end

    assign stage3_word[COST_BITS*lane +: COST_BITS] = stage3_cost;
  end

  // assemble cost words
  if (LANES == 8) begin : g_assemble_whole
    assign queue_word = stage3_word;
  end else begin : g_assemble_halves
    logic [LANE_COSTS-1:0] low_half;

    always_ff @(posedge clk) begin
      if (stage3_move & ~stage3_last) begin
        low_half <= stage3_word;
      end
    end

    assign queue_word = {stage3_word, low_half};
  end

  // The ready pin is registered, so a transfer is known a cycle late. The pins
  // show the second entry while the head that was just taken is being removed.
  assign taken        = shown & cost_ready_q;
  assign queue_push   = stage3_move & stage3_last;
  assign queue_accept = (queue_count != 3'(QUEUE_DEPTH)) | taken;
  assign queue_slot   = queue_count - {2'd0, taken};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_push && queue_slot == 3'(slot)) begin
        cost_queue[slot] <= queue_word;
      end else if (taken) begin
        cost_queue[slot] <= cost_queue[(slot + 1 < QUEUE_DEPTH) ? slot + 1 : slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      queue_count <= 3'd0;
      shown       <= 1'b0;
    end else begin
      queue_count <= queue_count - {2'd0, taken} + {2'd0, queue_push};
      shown       <= cost_valid;
    end
  end

  assign cost_valid  = taken ? (queue_count > 3'd1) : (queue_count != 3'd0);
  assign shown_costs = taken ? cost_queue[1] : cost_queue[0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cost_data[16*i +: 16] = {3'd0, shown_costs[COST_BITS*i +: COST_BITS]};
    end
  end

  // check the symbol
  assign symbol_taken = sym_valid_q & sym_ready_last;
  assign field_entry  = sym_data_q[10:0];
  assign field_symbol = sym_data_q[14:11];
  assign field_size   = sym_data_q[19:15];
  assign symbol_bad   = (|sym_data_q[31:20])
                      | ({1'b0, field_symbol} >= field_size)
                      | (field_size < 5'd2)
                      | (field_size > 5'd16)
                      | ({3'd0, field_entry[2:0]} + {1'b0, field_size} > 6'd16)
                      | ({1'b0, field_entry} + {7'd0, field_size} > 12'd2048);
  assign symbol_push  = symbol_taken & ~symbol_bad;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sym_error <= 1'b0;
    end else if (symbol_taken & symbol_bad) begin
      sym_error <= 1'b1;
    end else if (sym_error_clear) begin
      sym_error <= 1'b0;
    end
  end

  // queue the symbols
  always_ff @(posedge clk) begin
    if (symbol_push) begin
      symbol_queue[symbol_write_pointer] <= sym_data_q[19:0];
    end
  end

  assign symbol_count_next = symbol_count + {2'd0, symbol_push} - {2'd0, symbol_pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbol_write_pointer <= 2'd0;
      symbol_read_pointer  <= 2'd0;
      symbol_count         <= 3'd0;
    end else begin
      if (symbol_push) begin
        symbol_write_pointer <= symbol_write_pointer + 2'd1;
      end
      if (symbol_pop) begin
        symbol_read_pointer <= symbol_read_pointer + 2'd1;
      end
      symbol_count <= symbol_count_next;
    end
  end

  // Ready leaves room for the transfer of this edge and the next, since the
  // unit sees each transfer a cycle after it happens.
  assign symbol_window = ((phase == PHASE_UPDATE) | fetch_finish) & ~done_seen & ~done_event;
  assign symbol_room   = ({1'b0, symbol_count_next} + {3'd0, sym_ready} + 4'd1) <= 4'(SYMBOL_DEPTH);

  always_ff @(posedge clk) begin
    if (core_port_reset) begin
      sym_ready      <= 1'b0;
      sym_ready_last <= 1'b0;
    end else begin
      sym_ready      <= symbol_window & symbol_room;
      sym_ready_last <= sym_ready;
    end
  end

  // decode the symbol at the head
  assign head          = symbol_queue[symbol_read_pointer];
  assign head_position = head[2:0];
  assign head_symbol   = head[14:11];
  assign head_size     = head[19:15];
  assign head_word     = head[10:3];
  assign head_end      = {2'd0, head_position} + head_size;
  assign head_up_end   = {2'd0, head_position} + {1'b0, head_symbol};
  assign head_spans    = head_end > 5'd8;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      head_pad[g]  = 5'(g) == head_end - 5'd1;
      head_up[g]   = (5'(g) >= {2'd0, head_position}) && (5'(g) < head_up_end);
      head_down[g] = (5'(g) >= head_up_end) && (5'(g) < head_end - 5'd1);
    end
  end

  // The word that holds the pad goes first, so that its counter gives the
  // rate for the low word of a two-word array.
  assign load_high  = head_spans & ~high_done;
  assign next_free  = ~next_valid | issue_op;
  assign next_load  = next_free & (symbol_count != 3'd0);
  assign symbol_pop = next_load & ~load_high;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_valid <= 1'b0;
      high_done  <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~issue_op);
      if (next_load) begin
        high_done <= load_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_op.handoff <= head_spans & ~load_high;
      next_op.base    <= head_size >= 5'd4;
      next_op.pad     <= load_high ? head_pad[15:8] : head_pad[7:0];
      next_op.down    <= load_high ? head_down[15:8] : head_down[7:0];
      next_op.up      <= load_high ? head_up[15:8] : head_up[7:0];
      next_op.addr    <= load_high ? head_word + 8'd1 : head_word;
    end
  end

  // An op on the word of the op before it skips the read and takes the held word.
  assign next_skip  = last_held & (last_addr == next_op.addr);
  assign op_request = next_valid & ~next_skip;
  assign issue_op   = next_valid & (next_skip | own_grant);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_held <= 1'b0;
    end else if (start_accept | drain) begin
      last_held <= 1'b0;
    end else if (issue_op) begin
      last_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_op) begin
      last_addr <= next_op.addr;
    end
  end

  // move ops through read, return and adapt
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid   <= 1'b0;
      return_valid <= 1'b0;
      adapt_valid  <= 1'b0;
    end else begin
      read_valid   <= issue_op;
      return_valid <= read_valid;
      adapt_valid  <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_op) begin
      read_op <= next_op;
    end
    return_op <= read_op;
    adapt_op  <= return_op;
  end

  // Decide the held-word bypass a cycle early, which keeps the address compare
  // out of the update loop. Only the op in adapt writes the pending register
  // during updates, and the drain waits while ops are in flight.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bypass <= 1'b0;
    end else if (adapt_valid) begin
      bypass <= adapt_op.addr == return_op.addr;
    end else begin
      bypass <= pending_valid & (pending_addr == return_op.addr);
    end
  end

  // adapt the word, taking the held word when it is pending
  assign adapt_up           = adapt_op.up;
  assign adapt_down         = adapt_op.down;
  assign adapt_pad          = adapt_op.pad;
  assign adapt_in           = bypass ? pending_data : own_capture;
  assign adapt_source_flags = bypass ? held_flags : word_flags(own_capture);

  always_comb begin
    pad_over_15 = 1'b0;
    pad_over_31 = 1'b0;
    for (int i = 0; i < 8; i++) begin
      pad_over_15 = pad_over_15 | (adapt_pad[i] & adapt_source_flags[2*i]);
      pad_over_31 = pad_over_31 | (adapt_pad[i] & adapt_source_flags[2*i+1]);
    end
  end

  assign own_rate    = {1'b0, adapt_op.base} + {1'b0, pad_over_15} + {1'b0, pad_over_31};
  assign rate_offset = adapt_op.handoff ? handoff_rate : own_rate;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      adapt_word[16*i +: 16] = adapt_entry(adapt_in[16*i +: 16], adapt_up[i], adapt_down[i], adapt_pad[i], rate_offset);
      adapt_flags[2*i +: 2]  = adapt_pad[i] ? stepped_pad_flags(adapt_in[16*i +: 6]) : pad_flags(adapt_in[16*i+4 +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_valid & ~adapt_op.handoff) begin
      handoff_rate <= own_rate;
    end
  end

  assign update_finish = (phase == PHASE_UPDATE) & done_seen & ~sym_ready & ~sym_ready_last
                       & (symbol_count == 3'd0) & ~op_in_flight;

  // publish the set
  assign publish_open = (phase == PHASE_PUBLISH) & ~publish_count[8] & (publish_started | ~pub_full);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      publish_count   <= 9'd0;
      publish_started <= 1'b0;
    end else if (start_accept) begin
      publish_count   <= 9'd0;
      publish_started <= 1'b0;
    end else if (own_grant & (phase == PHASE_PUBLISH)) begin
      publish_count   <= publish_count + 9'd1;
      publish_started <= 1'b1;
    end
  end

  assign pub_addr       = capture_addr;
  assign pub_data       = own_capture;
  assign publish_finish = pub_valid & (capture_addr == 8'hFF);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sb_done <= 1'b0;
    end else begin
      sb_done <= (update_finish & ~publish_enable) | publish_finish;
    end
  end

  // serve the readback
  always_ff @(posedge clk) begin
    if (core_reset) begin
      readback_busy <= 1'b0;
      ctx_ack       <= 1'b0;
      ctx_rdata     <= 32'd0;
    end else begin
      if (readback_issue) begin
        readback_busy <= 1'b1;
      end else if (capture_valid & (capture_kind == READ_CONTEXT)) begin
        readback_busy <= 1'b0;
      end
      if (capture_valid & (capture_kind == READ_CONTEXT) & ctx_req_q) begin
        ctx_ack   <= 1'b1;
        ctx_rdata <= own_capture[32*ctx_slice +: 32];
      end else if (~ctx_req_q) begin
        ctx_ack <= 1'b0;
      end
    end
  end

endmodule
