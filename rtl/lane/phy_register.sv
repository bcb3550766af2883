// PHY word register at the pins
module phy_register (
  input  logic        clock,
  input  logic [65:0] phy_data,
  output logic [65:0] word
);

  always_ff @(posedge clock)
    word <= phy_data;

endmodule
