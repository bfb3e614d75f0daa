// Clock divider and reset synchronizer

module mds_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic ctrl_clk,
  output logic ctrl_phase,
  output logic ctrl_edge,
  output logic reset_request,
  output logic ctrl_reset,
  output logic ctrl_port_reset
);

  logic rst_n_sync;
  logic reset_delay;
  logic divider_enable;

  // synchronize the port reset
  mds_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset_request = ~rst_n_sync;

  // delay the control-domain reset two core cycles behind the request
  always_ff @(posedge clk) begin
    reset_delay <= reset_request;
    ctrl_reset  <= reset_delay;
  end

  // hold readies in reset from the request until the logic is released
  assign ctrl_port_reset = reset_request | ctrl_reset;

  // divide by two; the gate stays open until the control domain leaves reset
  always_ff @(posedge clk) begin
    if (ctrl_reset) begin
      divider_enable <= 1'b1;
    end else begin
      divider_enable <= ~divider_enable;
    end
  end

  assign ctrl_edge = divider_enable;

  // copy the phase to the port from its own flop
  always_ff @(posedge clk) begin
    if (ctrl_reset) begin
      ctrl_phase <= 1'b1;
    end else begin
      ctrl_phase <= ~divider_enable;
    end
  end

  mds_icg u_icg (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

endmodule
