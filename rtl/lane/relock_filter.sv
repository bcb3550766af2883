// Blocks after a relock: a first block flushes the deskew buffer, then data waits for a SYNC block
module relock_filter (
  input  logic clock,
  input  logic reset_n,
  input  logic pending,
  input  logic block_valid,
  input  logic block_control,
  input  logic block_first,
  input  logic block_sync,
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

  always_ff @(posedge clock)
    if (!reset_n || pending)
      synced <= 1'b0;
    else if (taken) begin
      if (block_sync)
        synced <= 1'b1;
      else if (block_first)
        synced <= 1'b0;
    end

endmodule
