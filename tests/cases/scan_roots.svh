// Scan mode with scan_en low. scan_mode = 1 gives every clock root scan_clk (interface, Top ports) and changes
// nothing else, so a reset and the same line words, requests and ready patterns must give the same outputs, cycle
// for cycle, as functional mode with scan_clk's waveform on core_clk and on every lane_rclk. The case runs both
// passes, functional first, and compares the valid and ready pins in every cycle and the data pins under their
// valid. In the scan pass core_clk keeps its own period and lane_rclk is held low.
// On one clock each lane delivers a block every two cycles, faster than the bonder pops a pair, so the lanes
// overflow and much of the traffic is lost. The comparison holds all the same, because both passes lose the same
// blocks.
localparam int SCAN_ROOT_CYCLES = 900;
localparam int SCAN_ROOT_RESET = 20;
localparam int SCAN_ROOT_READS = 740;

function automatic string scan_root_text(logic [484:0] pins);
  return $sformatf("cfg_req_ready %0b, cfg_rsp %0b %016h, trig %0b %032h, cap %0b %0b %08h %064h", pins[484],
                   pins[483], pins[482:419], pins[418], pins[417:290], pins[289], pins[288], pins[287:256],
                   pins[255:0]);
endfunction

task automatic case_scan_roots();
  bench_stimulus line;
  logic [65:0] words [LANES][$];
  logic [63:0] requests [$];
  int request_from [$];
  logic [484:0] seen [2][$];
  prng ready_random;
  int next_request;
  int beats;
  int records;
  int responses;
  string mode;

  // the same line words and requests for both passes
  line = new;
  line.seed = seed + 31;
  line.standard_plan(4, 1, 1);
  line.make_sources();
  foreach (line.source[s])
    line.source[s].active = 1;
  for (int n = 0; n < SCAN_ROOT_CYCLES; n++)
    for (int k = 0; k < LANES; k++)
      words[k].push_back(line.transmitter[k].next_word(n));
  foreach (line.plan[i]) begin
    requests.push_back(cfg_request(OP_WRITE, 8'(requests.size()), 16'(line.plan[i].path), line.plan[i].tag_value()));
    request_from.push_back(SCAN_ROOT_RESET);
    requests.push_back(cfg_request(OP_STATE_WRITE, 8'(requests.size()), STATE_CREDIT + 16'(line.plan[i].path),
                                   {8'd0, line.plan[i].limit, 12'd0}));
    request_from.push_back(SCAN_ROOT_RESET);
  end
  for (logic [15:0] address = REG_HEADER_DROPS; address <= REG_RECORDS; address++) begin
    requests.push_back(cfg_request(OP_READ, 8'(requests.size()), address, 32'd0));
    request_from.push_back(SCAN_ROOT_READS);
  end
  for (int k = 0; k < LANES; k++) begin
    requests.push_back(cfg_request(OP_READ, 8'(requests.size()), REG_LANE_STATUS + 16'(k), 32'd0));
    request_from.push_back(SCAN_ROOT_READS);
  end

  // take the pins from the bench and park the PHY drivers with their clocks low
  pins_direct = 1;
  foreach (lane_enable[k])
    lane_enable[k] = 0;
  #(50.0);

  for (int pass = 0; pass < 2; pass++) begin
    // Both roots are low when scan_mode changes, so no root sees a short pulse.
    @(negedge scan_clk);
    core_clk_held = (pass == 0);
    core_clk = 1'b0;
    scan_mode = (pass == 1);
    core_rst_n = 1'b0;
    foreach (lane_rst_n[k])
      lane_rst_n[k] = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_data = '0;
    ready_random = new(seed + 91);
    next_request = 0;
    beats = 0;
    records = 0;
    responses = 0;

    for (int n = 0; n < SCAN_ROOT_CYCLES; n++) begin
      @(posedge scan_clk);
      if (pass == 0) begin
        core_clk = 1'b1;
        foreach (lane_rclk[k])
          lane_rclk[k] = 1'b1;
      end
      #(PHY_DELAY);
      foreach (phy_data[k])
        phy_data[k] = words[k][n];

      @(negedge scan_clk);
      if (pass == 0) begin
        core_clk = 1'b0;
        foreach (lane_rclk[k])
          lane_rclk[k] = 1'b0;
      end

      // inputs for the next rising edge
      core_rst_n = (n >= SCAN_ROOT_RESET);
      foreach (lane_rst_n[k])
        lane_rst_n[k] = (n >= SCAN_ROOT_RESET);
      cap_tready = ready_random.chance(70);
      trig_ready = ready_random.chance(80);
      cfg_rsp_ready = ready_random.chance(80);
      cfg_req_valid = next_request < requests.size() && n >= request_from[next_request];
      cfg_req_data = cfg_req_valid ? requests[next_request] : 64'd0;

      // outputs as the next rising edge takes them
      #(1.0);
      seen[pass].push_back({cfg_req_ready, cfg_rsp_valid, cfg_rsp_valid ? cfg_rsp_data : 64'd0,
                            trig_valid, trig_valid ? trig_data : 128'd0, cap_tvalid,
                            cap_tvalid ? {cap_tlast, cap_tkeep, cap_tdata} : 289'd0});
      if (cfg_req_valid && cfg_req_ready)
        next_request++;
      beats += int'(cap_tvalid && cap_tready);
      records += int'(trig_valid && trig_ready);
      responses += int'(cfg_rsp_valid && cfg_rsp_ready);
    end
    if (pass == 0)
      mode = "functional";
    else
      mode = "scan";
    note($sformatf("%s pass: %0d of %0d requests taken, %0d responses, %0d trigger records, %0d capture beats",
                   mode, next_request, requests.size(), responses, records, beats));

    // A pass that moves no traffic through the ports compares nothing.
    if (pass == 0 && (responses != requests.size() || records == 0 || beats == 0))
      fail_now("scan roots: the functional pass gave too little traffic to compare");
  end

  for (int n = SCAN_ROOT_RESET; n < SCAN_ROOT_CYCLES; n++)
    if (seen[0][n] != seen[1][n])
      fail_now($sformatf("scan roots: the outputs differ %0d cycles after the reset; functional %s; scan %s",
                         n - SCAN_ROOT_RESET, scan_root_text(seen[0][n]), scan_root_text(seen[1][n])));
endtask
