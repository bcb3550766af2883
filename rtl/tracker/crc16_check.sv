// CRC check of a USB 3.2 header packet (x^16+x^12+x^3+x+1, seed 0xFFFF, HP0 bit 31 first)
module crc16_check (
  input  logic [31:0] hp0,
  input  logic [31:0] hp1,
  input  logic [31:0] hp2,
  input  logic [15:0] expected,
  output logic        ok
);

  // Each remainder bit is the parity of a fixed set of message bits plus the seed's own contribution.
  // Writing it that way gives balanced XOR trees, where the bit-serial form leaves long XOR chains.
  function automatic logic [15:0] remainder_of(input logic [95:0] message, input logic [15:0] seed);
    logic [15:0] remainder;
    logic        feedback;
    remainder = seed;
    for (int i = 95; i >= 0; i--) begin
      feedback = remainder[15] ^ message[i];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? 16'h100B : 16'h0000);
    end
    return remainder;
  endfunction

  function automatic logic [16*96-1:0] parity_rows();
    logic [16*96-1:0] rows;
    logic [15:0]       column;
    rows = '0;
    for (int j = 0; j < 96; j++) begin
      column = remainder_of(96'd1 << j, 16'h0000);
      for (int k = 0; k < 16; k++) begin
        rows[96*k + j] = column[k];
      end
    end
    return rows;
  endfunction

  localparam logic [16*96-1:0] ROWS = parity_rows();
  localparam logic [15:0]       SEED_REMAINDER = remainder_of(96'd0, 16'hFFFF);

  logic [95:0] message;
  logic [15:0] syndrome;

  assign message = {hp0, hp1, hp2};

  for (genvar k = 0; k < 16; k++) begin : g_syndrome
    assign syndrome[k] = ^(message & ROWS[96*k +: 96]) ^ SEED_REMAINDER[k] ^ expected[k];
  end

  assign ok = syndrome == 16'd0;

endmodule
