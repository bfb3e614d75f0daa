// Row scheduler

module mds_row_sched (
  input  logic         clk,
  input  logic         core_reset,

  // tile command
  input  logic         tile_cmd_valid,
  input  logic [3:0]   tile_width,
  input  logic [7:0]   tile_height,

  // units and slots
  input  logic [3:0]   unit_done,
  input  logic [3:0]   unit_copied,
  input  logic [3:0]   slot_full,
  input  logic [15:0]  slot_tag,
  input  logic         fctx_loading,
  output logic [3:0]   unit_start,
  output logic [7:0]   unit_mode,
  output logic [3:0]   unit_publish,
  output logic [3:0]   unit_release,
  output logic [15:0]  unit_col,
  output logic         snapshot_hold,

  // status
  input  logic [15:0]  status_clear,
  output logic         width_error,
  output logic         tile_overrun,
  output logic         tile_queued,
  output logic         busy,
  output logic [31:0]  sb_count,
  output logic [31:0]  tile_count
);

  // Widths 9 to 11 leave units waiting for their slots past the 3,200-cycle
  // budget, and 12 or more deadlocks the slot ring
  localparam int MAX_WIDTH = 8;

  // tile queue
  logic       active_valid;
  logic [3:0] active_width;
  logic [7:0] active_height;
  logic       queued_valid;
  logic [3:0] queued_width;
  logic [7:0] queued_height;
  logic [7:0] next_row;
  logic [2:0] next_seq;

  // rows held by the units
  logic [3:0] running;
  logic [3:0] row_valid;
  logic [3:0] first_row;
  logic [3:0] last_row;
  logic [3:0] row_width [4];
  logic [3:0] row_col [4];
  logic [2:0] row_seq [4];

  // start decision
  logic [3:0] new_row;
  logic [3:0] start_ok;
  logic [3:0] start_first;
  logic [3:0] expected_tag [4];
  logic       row_start;
  logic       retire;

  // commands and events
  logic       size_ok;
  logic       refused;
  logic       overrun;
  logic       accept;
  logic [1:0] hold_count;
  logic       copy_done;
  logic [3:0] tile_done;
  logic [2:0] done_total;
  logic [2:0] tile_total;

  // check the command
  assign size_ok = (tile_width != 4'd0) & (tile_width <= 4'(MAX_WIDTH)) & (tile_height != 8'd0);
  assign refused = tile_cmd_valid & ~size_ok;
  assign overrun = tile_cmd_valid & size_ok & queued_valid;
  assign accept  = tile_cmd_valid & size_ok & ~queued_valid;

  // Decide which units start. A unit without a row takes the next row of the
  // active tile only on its turn.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] col;
      logic [3:0] width;
      logic [2:0] seq;
      logic       previous_done;
      logic       load_clear;

      new_row[k] = ~row_valid[k] & active_valid & (next_seq[1:0] == 2'(k));

      start_first[k] = row_valid[k] ? first_row[k] : (next_row == 8'd0);
      col            = row_valid[k] ? row_col[k] : 4'd0;
      width          = row_valid[k] ? row_width[k] : active_width;
      seq            = row_valid[k] ? row_seq[k] : next_seq;

      // A first row trails the previous tile's last row on unit k-1 by two
      // columns, or by that whole row where it is narrower. Another sequence
      // number on unit k-1 means the row has finished.
      previous_done = (row_seq[(k + 3) % 4] != seq - 3'd1)
                    | ~row_valid[(k + 3) % 4]
                    | (row_col[(k + 3) % 4] > col + 4'd1);

      // keep the first copy behind a load
      load_clear = ~((col == 4'd0) & fctx_loading);

      // A later row starts on a full slot alone. The row above fills slot k-1
      // with exactly the sets that this row reads, in order, so the tag is
      // only checked.
      start_ok[k] = ~running[k]
                  & (row_valid[k] | new_row[k])
                  & (start_first[k] ? previous_done & load_clear : slot_full[(k + 3) % 4]);

      // expect set (r-1, min(c+1, W-1))
      expected_tag[k] = (col + 4'd1 == width) ? col : col + 4'd1;
    end
  end

  // hand the tile over when its last row starts
  assign row_start = |(start_ok & new_row);
  assign retire    = row_start & (next_row == active_height - 8'd1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_valid  <= 1'b0;
      active_width  <= 4'd0;
      active_height <= 8'd0;
      queued_valid  <= 1'b0;
      queued_width  <= 4'd0;
      queued_height <= 8'd0;
      next_row      <= 8'd0;
      next_seq      <= 3'd0;
    end else begin
      if (retire) begin
        active_valid  <= queued_valid;
        active_width  <= queued_width;
        active_height <= queued_height;
        queued_valid  <= 1'b0;
        next_row      <= 8'd0;
      end else if (row_start) begin
        next_row <= next_row + 8'd1;
      end

      if (row_start) begin
        next_seq <= next_seq + 3'd1;
      end

      // a tile goes straight to active when nothing else is left to start
      if (accept) begin
        if (~active_valid | retire) begin
          active_valid  <= 1'b1;
          active_width  <= tile_width;
          active_height <= tile_height;
        end else begin
          queued_valid  <= 1'b1;
          queued_width  <= tile_width;
          queued_height <= tile_height;
        end
      end
    end
  end

  // track each unit through its row
  always_ff @(posedge clk) begin
    if (core_reset) begin
      unit_start <= 4'd0;
      running    <= 4'd0;
      row_valid  <= 4'd0;
      first_row  <= 4'd0;
      last_row   <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        row_width[k] <= 4'd0;
        row_col[k]   <= 4'd0;
        row_seq[k]   <= 3'd0;
      end
    end else begin
      unit_start <= start_ok;
      for (int k = 0; k < 4; k++) begin
        if (start_ok[k]) begin
          running[k] <= 1'b1;
        end

        if (start_ok[k] & new_row[k]) begin
          row_valid[k] <= 1'b1;
          first_row[k] <= (next_row == 8'd0);
          last_row[k]  <= (next_row == active_height - 8'd1);
          row_width[k] <= active_width;
          row_col[k]   <= 4'd0;
          row_seq[k]   <= next_seq;
        end

        if (unit_done[k]) begin
          running[k] <= 1'b0;
          if (row_col[k] == row_width[k] - 4'd1) begin
            row_valid[k] <= 1'b0;
          end else begin
            row_col[k] <= row_col[k] + 4'd1;
          end
        end
      end
    end
  end

  // describe the superblock to the unit
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unit_mode[2*k +: 2] = {~first_row[k], row_col[k] != 4'd0};
      unit_col[4*k +: 4]  = row_col[k];
      unit_publish[k]     = ~last_row[k] & ~((row_col[k] == 4'd0) & (row_width[k] != 4'd1));
      unit_release[k]     = ~first_row[k] & ((row_width[k] == 4'd1) | (row_col[k] != row_width[k] - 4'd2));
    end
  end

  // Hold the snapshot from each accepted command until its tile's first
  // superblock has copied it. A tile's first row may still be copying when
  // the next tile goes active and a third is queued, so count up to three.
  always_comb begin
    copy_done = 1'b0;
    for (int k = 0; k < 4; k++) begin
      copy_done = copy_done | (unit_copied[k] & running[k] & first_row[k] & (row_col[k] == 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count + 2'(accept) - 2'(copy_done);
    end
  end

  // Raise the hold in the command's own cycle. One cycle later, a load could
  // begin after the tile's first superblock has already passed its check.
  assign snapshot_hold = (hold_count != 2'd0) | accept;

  // count superblocks and tiles
  always_comb begin
    done_total = 3'd0;
    tile_total = 3'd0;
    for (int k = 0; k < 4; k++) begin
      tile_done[k] = unit_done[k] & last_row[k] & (row_col[k] == row_width[k] - 4'd1);
      done_total   = done_total + 3'(unit_done[k]);
      tile_total   = tile_total + 3'(tile_done[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sb_count   <= 32'd0;
      tile_count <= 32'd0;
    end else begin
      sb_count   <= sb_count + 32'(done_total);
      tile_count <= tile_count + 32'(tile_total);
    end
  end

  // keep sticky errors until cleared; a new event wins
  always_ff @(posedge clk) begin
    if (core_reset) begin
      width_error  <= 1'b0;
      tile_overrun <= 1'b0;
    end else begin
      width_error  <= (width_error & ~status_clear[8]) | refused;
      tile_overrun <= (tile_overrun & ~status_clear[9]) | overrun;
    end
  end

  assign tile_queued = queued_valid;
  assign busy        = active_valid | queued_valid | (|row_valid);

  // check the slot at each start and the done pulses
  for (genvar k = 0; k < 4; k++) begin : g_check
    slot_holds_set: assert property (@(posedge clk) disable iff (core_reset)
      !start_ok[k] || start_first[k] || (slot_tag[4*((k + 3) % 4) +: 4] == expected_tag[k]));
    done_while_running: assert property (@(posedge clk) disable iff (core_reset)
      !unit_done[k] || running[k]);
  end

endmodule
