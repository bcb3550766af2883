// Four-state reset check of the tracker top: control outputs must be known after reset
`timescale 1ns / 1fs

module xcheck_tb;

  localparam real CORE_HALF_PERIOD = 0.47059;
  localparam real LANE_HALF_PERIOD = 1.65;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM = 100;
  localparam int CHECK_TO = 600;
  localparam int SIGNALS = 7;

  // stimulus
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [7:0]   lane_rclk = '0;
  logic [7:0]   lane_rst_n = '0;
  logic [65:0]  phy_data [8];
  logic [127:0] scan_in = '0;
  logic [63:0]  cfg_req_data = '0;

  // outputs
  logic [127:0] scan_out;
  logic [255:0] cap_tdata;
  logic [31:0]  cap_tkeep;
  logic         cap_tlast;
  logic         cap_tvalid;
  logic [127:0] trig_data;
  logic         trig_valid;
  logic         cfg_req_ready;
  logic [63:0]  cfg_rsp_data;
  logic         cfg_rsp_valid;

  tracker dut (
    .phy_data_0    (phy_data[0]),
    .lane_rclk_0   (lane_rclk[0]),
    .lane_rst_n_0  (lane_rst_n[0]),
    .phy_data_1    (phy_data[1]),
    .lane_rclk_1   (lane_rclk[1]),
    .lane_rst_n_1  (lane_rst_n[1]),
    .phy_data_2    (phy_data[2]),
    .lane_rclk_2   (lane_rclk[2]),
    .lane_rst_n_2  (lane_rst_n[2]),
    .phy_data_3    (phy_data[3]),
    .lane_rclk_3   (lane_rclk[3]),
    .lane_rst_n_3  (lane_rst_n[3]),
    .phy_data_4    (phy_data[4]),
    .lane_rclk_4   (lane_rclk[4]),
    .lane_rst_n_4  (lane_rst_n[4]),
    .phy_data_5    (phy_data[5]),
    .lane_rclk_5   (lane_rclk[5]),
    .lane_rst_n_5  (lane_rst_n[5]),
    .phy_data_6    (phy_data[6]),
    .lane_rclk_6   (lane_rclk[6]),
    .lane_rst_n_6  (lane_rst_n[6]),
    .phy_data_7    (phy_data[7]),
    .lane_rclk_7   (lane_rclk[7]),
    .lane_rst_n_7  (lane_rst_n[7]),
    .core_clk      (core_clk),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .core_rst_n    (core_rst_n),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cap_tdata     (cap_tdata),
    .cap_tkeep     (cap_tkeep),
    .cap_tlast     (cap_tlast),
    .cap_tvalid    (cap_tvalid),
    .cap_tready    (1'b1),
    .trig_data     (trig_data),
    .trig_valid    (trig_valid),
    .trig_ready    (1'b1),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (1'b1)
  );

  // clocks
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  // Lanes 0 to 3 run from time 0 with staggered phases and carry random words, which
  // never lock. Lanes 4 to 7 keep lane_rclk at 0 for the whole run.
  for (genvar k = 0; k < 4; k++) begin : g_running_lane
    initial begin
      phy_data[k] = '0;
      #(0.4 * k);
      forever begin
        lane_rclk[k] = 1'b1;
        #0.5;
        phy_data[k] = {$urandom, $urandom, $urandom};
        #(LANE_HALF_PERIOD - 0.5);
        lane_rclk[k] = 1'b0;
        #(LANE_HALF_PERIOD);
      end
    end
  end

  for (genvar k = 4; k < 8; k++) begin : g_stopped_lane
    initial phy_data[k] = '0;
  end

  // first cycle in which each output was seen unknown, -1 while never
  int first_unknown [SIGNALS];

  function automatic string signal_name(input int index);
    case (index)
      0: return "cap_tvalid";
      1: return "cap_tlast";
      2: return "cap_tkeep";
      3: return "trig_valid";
      4: return "cfg_req_ready";
      5: return "cfg_rsp_valid";
      default: return "scan_out";
    endcase
  endfunction

  task automatic note(input int index, input logic unknown, input int cycle);
    if (unknown && first_unknown[index] < 0)
      first_unknown[index] = cycle;
  endtask

  // reset, then one sample per cycle
  // Each output gets its own $isunknown, because Icarus 13 can misreport it on a concatenation.
  initial begin
    int failures;

    for (int i = 0; i < SIGNALS; i++)
      first_unknown[i] = -1;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    lane_rst_n = '1;

    for (int cycle = 0; cycle <= CHECK_TO; cycle++) begin
      @(negedge core_clk);
      if (cycle >= CHECK_FROM) begin
        note(0, $isunknown(cap_tvalid), cycle);
        note(1, $isunknown(cap_tlast), cycle);
        note(2, $isunknown(cap_tkeep), cycle);
        note(3, $isunknown(trig_valid), cycle);
        note(4, $isunknown(cfg_req_ready), cycle);
        note(5, $isunknown(cfg_rsp_valid), cycle);
        note(6, $isunknown(scan_out), cycle);
      end
    end

    failures = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (first_unknown[i] >= 0) begin
        $display("unknown %s from cycle %0d after reset release", signal_name(i), first_unknown[i]);
        failures++;
      end
    end
    $display("checked cycles %0d to %0d after reset release, %0d of %0d outputs unknown",
             CHECK_FROM, CHECK_TO, failures, SIGNALS);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
