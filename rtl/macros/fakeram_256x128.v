// Simulation model of the ASAP7 fakeram_256x128 macro, pins as in its LEF and Liberty
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];

  // single read-write port
  // A write replaces the whole word and leaves rd_out as it was. The read data is
  // registered at clk and holds until the next read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
