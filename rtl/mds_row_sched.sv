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

endmodule
