// 48-bit core cycle counter in three 16-bit segments.
// Each segment's carry is decided a cycle ahead and registered, so no adder is wider than 16 bits.
module timestamp_counter (
  input  logic        clock,
  input  logic        reset_n,
  output logic [47:0] timestamp
);

  logic [15:0] low;
  logic [15:0] middle;
  logic [15:0] high;
  logic        low_carry;
  logic        middle_carry;

  always_ff @(posedge clock)
    if (!reset_n) begin
      low          <= 16'd0;
      middle       <= 16'd0;
      high         <= 16'd0;
      low_carry    <= 1'b0;
      middle_carry <= 1'b0;
    end
    else begin
      low          <= low + 16'd1;
      low_carry    <= (low == 16'hFFFE);
      middle_carry <= (low == 16'hFFFE) && (middle == 16'hFFFF);
      if (low_carry)
        middle <= middle + 16'd1;
      if (middle_carry)
        high <= high + 16'd1;
    end

  assign timestamp = {high, middle, low};

endmodule
