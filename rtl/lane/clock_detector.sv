// Clock-present detector: a lane_rclk toggle seen in core_clk, lost after 32 quiet core cycles
module clock_detector (
  input  logic lane_clock,
  input  logic lane_reset_n,
  input  logic core_clock,
  input  logic core_reset_n,
  output logic present
);

  logic       toggle;
  logic       toggle_synced;
  logic       toggle_last;
  logic [4:0] quiet_cycles;

  // The lane reset holds the toggle still, so a lane reset longer than the timeout also reads as no clock
  always_ff @(posedge lane_clock)
    if (!lane_reset_n)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;

  sync u_toggle_sync (
    .clk (core_clock),
    .d   (toggle),
    .q   (toggle_synced)
  );

  always_ff @(posedge core_clock)
    toggle_last <= toggle_synced;

  always_ff @(posedge core_clock)
    if (!core_reset_n) begin
      present      <= 1'b0;
      quiet_cycles <= 5'd0;
    end
    else if (toggle_synced != toggle_last) begin
      present      <= 1'b1;
      quiet_cycles <= 5'd0;
    end
    else if (quiet_cycles == 5'd31)
      present <= 1'b0;
    else
      quiet_cycles <= quiet_cycles + 5'd1;

endmodule
