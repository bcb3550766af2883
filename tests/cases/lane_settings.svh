// Lane settings write: every lane restarts and relocks, each bonded stream counts one bond loss
task automatic case_lane_settings();
  foreach (source[s])
    source[s].active = 0;
  wait_slots(20);
  void'(cfg_post(OP_WRITE, REG_LANE_SETTINGS, 32'h0000_003A, PHASE_LIVE, 0));
  foreach (source[s]) begin
    source[s].mark_next = 1;
    expected_bond_losses[s]++;
  end
  cfg_wait_all();
  wait_unlocked(0);
  wait_locked(0, 7);
  void'(cfg_post(OP_READ, REG_LANE_SETTINGS, 32'd0, PHASE_LIVE, 0));
  wait_slots(2 * source[0].sync_interval + 10);
  send_fragment(0, 4'b0011, 11'h105, 4, 32'hAAAA_0001);
  settle();

  // back to the default settings
  void'(cfg_post(OP_WRITE, REG_LANE_SETTINGS, 32'h0000_0048, PHASE_LIVE, 0));
  foreach (source[s]) begin
    source[s].mark_next = 1;
    expected_bond_losses[s]++;
  end
  cfg_wait_all();
  wait_unlocked(0);
  wait_locked(0, 7);
  wait_slots(2 * source[0].sync_interval + 10);
  send_fragment(0, 4'b0011, 11'h105, 4, 32'hAAAA_0002);
  settle();
endtask
