// Core reset synchronizer and a registered fan-out of equal depth to every unit and lane.
// The lane pins get the second stage because each lane registers its core_rst_n once at the
// pin, so every core register in the design leaves reset in the same cycle.
module reset_fanout #(
  parameter int UNITS = 16,
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [LANES-1:0] lane_core_rst_n
);

  logic synchronized;
  logic root;

  sync u_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (synchronized)
  );

  always_ff @(posedge clk) begin
    root <= synchronized;
  end

  // Every branch and leaf register holds the same value, so each is its own process with keep
  // to stop synthesis from merging them into one register with the whole fan-out.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *) always_ff @(posedge clk) begin
      lane_core_rst_n[lane] <= root;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic branch;

    (* keep *) always_ff @(posedge clk) begin
      branch <= root;
    end

    (* keep *) always_ff @(posedge clk) begin
      unit_rst_n[unit] <= branch;
    end
  end

endmodule
