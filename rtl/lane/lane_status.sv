// Lock and overflow status seen from core_clk
module lane_status (
  input  logic       core_clock,
  input  logic       core_reset_n,
  input  logic       pending,
  input  logic       synced,
  input  logic       lane_locked,
  input  logic       lane_overflow,
  output logic       blk_locked,
  output logic       lock_lost,
  output logic       sts_overflow,
  output logic [7:0] sts_lock_losses
);

  logic locked_synced;
  logic overflow_synced;
  logic lock_level;
  logic lock_level_last;

  sync #(.WIDTH(2)) u_status_sync (
    .clk (core_clock),
    .d   ({lane_locked, lane_overflow}),
    .q   ({locked_synced, overflow_synced})
  );

  // A pending restart masks the lane side, which may be frozen or cleared behind it
  assign lock_level = locked_synced && !pending;
  assign lock_lost = lock_level_last && !lock_level;

  always_ff @(posedge core_clock)
    if (!core_reset_n) begin
      lock_level_last <= 1'b0;
      blk_locked      <= 1'b0;
      sts_overflow    <= 1'b0;
      sts_lock_losses <= 8'd0;
    end
    else begin
      lock_level_last <= lock_level;
      blk_locked      <= lock_level && synced;

      if (pending)
        sts_overflow <= 1'b0;
      else if (overflow_synced)
        sts_overflow <= 1'b1;

      if (lock_lost && (sts_lock_losses != 8'hFF))
        sts_lock_losses <= sts_lock_losses + 8'd1;
    end

endmodule
