// Blocks after a relock: a first block flushes the deskew buffer, then data waits for a SYNC block
module relock_filter (
  input  logic clock,
  input  logic reset_n,
  input  logic pending,
  input  logic block_valid,
  input  logic block_control,
  input  logic block_first,
  input  logic block_sync,
  input  logic lock_lost,
  output logic flush,
  output logic write,
  output logic advance,
  output logic reseed,
  output logic synced
);

  logic taken;

  assign taken   = block_valid && !pending;
  assign flush   = pending || (taken && block_first);
  assign write   = taken && (block_control || (synced && !block_first));
  assign advance = taken && !block_control;
  assign reseed  = taken && block_sync;

  // A fall of the lock level ends the descrambler's sync at once, so blk_locked stays low through a fast relock
  // until the next SYNC block instead of showing the old sync between the relock and the first block.
  always_ff @(posedge clock)
    if (!reset_n || pending || lock_lost)
      synced <= 1'b0;
    else if (taken) begin
      if (block_sync)
        synced <= 1'b1;
      else if (block_first)
        synced <= 1'b0;
    end

endmodule
