// Run of good sync headers at one alignment, saturating at 15
module run_counter (
  input  logic       clock,
  input  logic       clear,
  input  logic       check,
  input  logic       good,
  input  logic [3:0] threshold,
  output logic       reached
);

  logic [3:0] run;

  always_ff @(posedge clock)
    if (clear)
      run <= 4'd0;
    else if (check) begin
      if (!good)
        run <= 4'd0;
      else if (run != 4'd15)
        run <= run + 4'd1;
    end

  // This header completes the run when the run before it is at least the lock count less one
  assign reached = check && good && (run >= threshold);

endmodule
