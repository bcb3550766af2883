// HEC check of a USB4 transport header (CRC-8, x^8+x^2+x+1, seed 0, over bits 31 down to 8)
module hec_check (
  input  logic [31:0] header,
  output logic        ok
);

  // Each remainder bit is the parity of a fixed set of header bits. Writing it that way gives balanced XOR
  // trees, where the bit-serial form leaves synthesis with long XOR chains.
  function automatic logic [8*24-1:0] parity_rows();
    logic [8*24-1:0] rows;
    logic [7:0]      remainder;
    logic            feedback;
    rows = '0;
    for (int j = 0; j < 24; j++) begin
      remainder = 8'd0;
      for (int i = 23; i >= 0; i--) begin
        feedback = remainder[7] ^ (i == j);
        remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      for (int k = 0; k < 8; k++) begin
        rows[24*k + j] = remainder[k];
      end
    end
    return rows;
  endfunction

  localparam logic [8*24-1:0] ROWS = parity_rows();

  logic [7:0] syndrome;

  for (genvar k = 0; k < 8; k++) begin : g_syndrome
    assign syndrome[k] = ^(header[31:8] & ROWS[24*k +: 24]) ^ header[k];
  end

  assign ok = syndrome == 8'd0;

endmodule
