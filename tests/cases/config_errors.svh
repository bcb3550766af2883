// Register map edges: undecoded and read-only addresses, wrong space, unused bits, response backpressure
task automatic case_config_errors();
  void'(cfg_post(OP_READ, 16'h0150, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_WRITE, 16'h7FFF, 32'h1234_5678, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, 16'(PATHS), 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_WRITE, 16'(PATHS), 32'h0000_8123, PHASE_LIVE, 0));
  void'(cfg_post(OP_STATE_READ, REG_CONTROL, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_STATE_WRITE, STATE_CREDIT + 16'(PATHS), 32'hFFFF_FFFF, PHASE_LIVE, 0));
  void'(cfg_post(OP_STATE_READ, STATE_SEQUENCE + 16'(PATHS), 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, STATE_CREDIT + 16'd1, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_WRITE, STATE_SEQUENCE + 16'd1, 32'd5, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, 16'h0138, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, 16'h0124, 32'd0, PHASE_LIVE, 0));

  // read-only registers refuse writes
  void'(cfg_post(OP_WRITE, REG_TRIGGER_DROPS, 32'h0000_0055, PHASE_LIVE, 0));
  void'(cfg_post(OP_WRITE, REG_HEADER_DROPS + 16'd2, 32'h0000_0055, PHASE_LIVE, 0));
  void'(cfg_post(OP_WRITE, REG_LANE_STATUS + 16'd3, 32'h0000_0055, PHASE_LIVE, 0));

  // bits outside the fields are dropped on write and read as 0
  void'(cfg_post(OP_WRITE, REG_CONTROL, 32'hFFFF_FFFE, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, REG_CONTROL, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_WRITE, 16'd14, 32'hFFF8_0000 | {13'd0, 3'b000, 1'b0, CLASS_NONE, 2'd0, 11'h1FE}, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, 16'd14, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_STATE_WRITE, STATE_SEQUENCE + 16'd14, 32'hE000_1ABC, PHASE_LIVE, 0));
  void'(cfg_post(OP_STATE_READ, STATE_SEQUENCE + 16'd14, 32'd0, PHASE_LIVE, 0));
  cfg_wait_all();

  // responses held back by the host
  rsp_ready_percent = 15;
  for (int p = 0; p < 12; p++)
    void'(cfg_post(OP_READ, 16'(p), 32'd0, PHASE_LIVE, 0));
  cfg_wait_all();
  rsp_ready_percent = 100;
endtask
