// Shift mode, run at the end of +test=directed: scan_mode and scan_en at 1 and scan_clk at its 10 ns, while core_clk
// and every lane_rclk keep their own periods. scan_mode gives every clock root scan_clk (interface, Top ports), so
// no output of the top may change except just after a rising edge of scan_clk. The eight lanes are one partition
// with no parameters, so on the one clock and with the same inputs they must also behave alike, cycle for cycle.
//
// Every lane gets the same scan_in bits. Where chains are stitched, the lanes' scan_out bits must then agree once
// the chains are flushed (500 flops at most). The RTL has no chains and ties scan_out low, and its functional logic
// simply runs on scan_clk with every clock gate open. There every lane also gets the same line of SYNC blocks, on
// which it locks. A lane settings write then restarts all eight lanes at once, and their status is read back to
// back while they relock, eight reads in a row with the lanes in a rotated order. Over eight rotations and four
// start delays each lane is read in each of 32 consecutive cycles around its relock, and the lanes must read alike
// in each of them.
localparam int SCAN_ROOT_RESET = 8;
localparam int SCAN_ROOT_OFFSET = 5;
localparam int SCAN_ROOT_DELAYS = 4;
localparam int SCAN_ROOT_READ_GAP = 4;
localparam int SCAN_ROOT_FLUSH = 500;
localparam int SCAN_ROOT_PROBE = 600;

bit scan_root_clocks;
longint scan_root_cycle;
logic [620:0] scan_root_settled;
prng scan_root_random;

// Two words carry one block, so the line repeats every second word
function automatic logic [65:0] scan_root_word(longint index);
  logic [131:0] block;
  logic [131:0] line;
  block = {SYNC_PAYLOAD, HEADER_CONTROL};
  line = (block << SCAN_ROOT_OFFSET) | (block >> (132 - SCAN_ROOT_OFFSET));
  return (index % 2 == 0) ? line[65:0] : line[131:66];
endfunction

function automatic logic [620:0] scan_root_outputs();
  return {cfg_req_ready, cfg_rsp_valid, cfg_rsp_data, trig_valid, trig_data, cap_tvalid, cap_tlast, cap_tkeep,
          cap_tdata, scan_out};
endfunction

// One scan_clk cycle from a falling edge: the inputs for the next rising edge, the next line word after it, and the
// outputs checked from just after that edge to just before the one after
task automatic scan_root_step(logic reset_n, logic req_valid, logic [63:0] req_data);
  logic [11:0] chain_bits;
  core_rst_n = reset_n;
  foreach (lane_rst_n[k])
    lane_rst_n[k] = reset_n;
  cfg_req_valid = req_valid;
  cfg_req_data = req_data;
  chain_bits = 12'(scan_root_random.next());
  scan_in = {{3{chain_bits}}, chain_bits[3:0], {8{chain_bits}}};
  #(4.0);
  if (scan_root_outputs() != scan_root_settled)
    fail_now("scan roots: an output changed between rising edges of scan_clk in shift mode");
  @(posedge scan_clk);
  scan_root_cycle++;
  #(PHY_DELAY);
  foreach (phy_data[k])
    phy_data[k] = scan_root_word(scan_root_cycle);
  #(1.0);
  scan_root_settled = scan_root_outputs();
  @(negedge scan_clk);
  if (scan_root_outputs() != scan_root_settled)
    fail_now("scan roots: an output changed at a falling edge of scan_clk in shift mode");
endtask

// One request, presented until it is taken, and its response
task automatic scan_root_access(logic [63:0] request, output logic [63:0] response);
  int waited;
  waited = 0;
  while (!cfg_req_ready) begin
    scan_root_step(1'b1, 1'b0, 64'd0);
    if (++waited > 200)
      fail_now("scan roots: cfg_req_ready stayed low in shift mode");
  end
  scan_root_step(1'b1, 1'b1, request);
  waited = 0;
  while (!(cfg_rsp_valid && cfg_rsp_ready)) begin
    scan_root_step(1'b1, 1'b0, 64'd0);
    if (++waited > 200)
      fail_now($sformatf("scan roots: no response to %016h in shift mode", request));
  end
  response = cfg_rsp_data;
endtask

// A restart of every lane, taken in a cycle of one parity of the line so that every restart meets the same words,
// then `delay` idle cycles and the status of the lanes in the given order (status[i] is that of lane order[i]).
// The reads go in as fast as the port takes them, so the one sequencer serves them one every SCAN_ROOT_READ_GAP
// cycles.
task automatic scan_root_relock(int delay, int order [LANES], output logic [31:0] status [LANES]);
  logic [63:0] response;
  int waited;
  int next;
  int taken;
  bit present;
  waited = 0;
  while (!cfg_req_ready || scan_root_cycle % 2 != 0) begin
    scan_root_step(1'b1, 1'b0, 64'd0);
    if (++waited > 200)
      fail_now("scan roots: cfg_req_ready stayed low in shift mode");
  end
  scan_root_access(cfg_request(OP_WRITE, 8'hA0, REG_LANE_SETTINGS, 32'h0000_0048), response);
  repeat (delay)
    scan_root_step(1'b1, 1'b0, 64'd0);

  next = 0;
  taken = 0;
  waited = 0;
  while (taken < LANES) begin
    present = next < LANES && cfg_req_ready;
    scan_root_step(1'b1, present, present ? cfg_request(OP_READ, 8'(next), REG_LANE_STATUS + 16'(order[next]), 32'd0)
                                          : 64'd0);
    if (present)
      next++;
    // a response shown now is taken at the next rising edge
    if (cfg_rsp_valid) begin
      status[int'(cfg_rsp_data[55:48])] = cfg_rsp_data[31:0];
      taken++;
    end
    if (++waited > 400)
      fail_now("scan roots: status reads unanswered in shift mode");
  end
  repeat (SCAN_ROOT_READ_GAP * LANES)
    scan_root_step(1'b1, 1'b0, 64'd0);
endtask

// The relock sweep of the RTL
task automatic scan_root_lanes();
  logic [31:0] status [LANES];
  logic [31:0] seen [LANES][SCAN_ROOT_DELAYS][LANES];
  int order [LANES];
  int lead;
  int locked;
  int unlocked;

  // The relock must fall inside the 32 cycles that the reads cover: lane 0 alone is read with the same timing to
  // place them.
  lead = -1;
  foreach (order[i])
    order[i] = 0;
  for (int start = 0; start < 160 && lead < 0; start += SCAN_ROOT_READ_GAP * LANES) begin
    scan_root_relock(start, order, status);
    for (int i = LANES - 1; i >= 0; i--)
      if (status[i][0])
        lead = start + SCAN_ROOT_READ_GAP * i;
  end
  if (lead < 0)
    fail_now("scan roots: lane 0 did not relock in shift mode");
  lead = (lead >= SCAN_ROOT_READ_GAP * LANES / 2) ? lead - SCAN_ROOT_READ_GAP * LANES / 2 : 0;

  for (int rotation = 0; rotation < LANES; rotation++)
    for (int delay = 0; delay < SCAN_ROOT_DELAYS; delay++) begin
      foreach (order[i])
        order[i] = (rotation + i) % LANES;
      scan_root_relock(lead + delay, order, status);
      foreach (order[i])
        seen[order[i]][delay][i] = status[i];
    end

  // The lock-loss counts grow by one a restart, so only the low status bits are compared across restarts.
  locked = 0;
  unlocked = 0;
  for (int delay = 0; delay < SCAN_ROOT_DELAYS; delay++)
    for (int i = 0; i < LANES; i++) begin
      for (int k = 1; k < LANES; k++)
        if (seen[k][delay][i][7:0] != seen[0][delay][i][7:0])
          fail_now($sformatf("scan roots: %0d cycles into the reads after a restart lane %0d reads status bits %02h, %s %02h",
                             lead + delay + SCAN_ROOT_READ_GAP * i, k, seen[k][delay][i][7:0], "lane 0",
                             seen[0][delay][i][7:0]));
      if (seen[0][delay][i][0])
        locked++;
      else
        unlocked++;
    end
  if (locked == 0 || unlocked == 0)
    fail_now($sformatf("scan roots: the reads saw %0d locked and %0d unlocked states, not the relock", locked, unlocked));
  note($sformatf("scan roots: every lane unlocked in %0d and locked in %0d of 32 cycles after restarts in shift mode",
                 unlocked, locked));
endtask

task automatic case_scan_roots();
  bit chains;

  // take the pins from the bench; each lane_rclk keeps 3.3 ns at a phase of its own
  pins_direct = 1;
  foreach (lane_enable[k])
    lane_enable[k] = 0;
  cfg_rsp_ready = 1'b1;
  cap_tready = 1'b1;
  trig_ready = 1'b1;
  cfg_req_valid = 1'b0;
  scan_root_random = new(seed + 91);
  scan_root_clocks = 1;
  for (int k = 0; k < LANES; k++)
    fork
      automatic int lane = k;
      begin
        #(0.41 * real'(lane) + 0.2);
        while (scan_root_clocks) begin
          lane_rclk[lane] = ~lane_rclk[lane];
          #(1.65);
        end
      end
    join_none

  // into shift mode with both roots low, so no root sees a short pulse, then a reset there
  @(negedge scan_clk);
  scan_mode = 1'b1;
  scan_en = 1'b1;
  scan_root_cycle = 0;
  scan_root_settled = scan_root_outputs();
  repeat (SCAN_ROOT_RESET)
    scan_root_step(1'b0, 1'b0, 64'd0);

  // the same chain bits into every lane, and the lanes' scan_out alike once their chains are flushed
  chains = 0;
  for (int n = 0; n < SCAN_ROOT_PROBE; n++) begin
    scan_root_step(1'b1, 1'b0, 64'd0);
    if (scan_out != '0)
      chains = 1;
    if (n >= SCAN_ROOT_FLUSH)
      for (int k = 1; k < LANES; k++)
        if (scan_out[12*k +: 12] != scan_out[11:0])
          fail_now($sformatf("scan roots: lane %0d shifts out %03h, lane 0 %03h", k, scan_out[12*k +: 12],
                             scan_out[11:0]));
  end

  if (chains)
    note("scan roots: scan chains found, the lanes' chains shift alike");
  else
    scan_root_lanes();
  scan_root_clocks = 0;
endtask
