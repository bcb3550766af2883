// Two lane settings writes close together. The first sets a bad limit of 1 and the second returns to the
// default (0x48, a bad limit of 4). A write restarts every lane and its settings take effect with the restart
// (interface, Where requests meet), and a cause that a lane sees while its handshake runs makes it run one more
// round (specification, Restart handshake). The second write is sent 0 to 30 cycles after the first response,
// so that it falls in every phase of the first handshake on every lane. After the lanes relock, each lane gets
// one data block with a bad sync header: under a bad limit of 4 the block is written as a data block and
// nothing changes, where a lane left at a bad limit of 1 would lose lock (a lock loss and a bond loss).
task automatic case_restart_rounds();
  config_op first;
  logic [31:0] status;
  int base [LANES];
  int rounds;

  foreach (source[s])
    source[s].active = 0;
  wait_slots(20);
  for (int k = 0; k < LANES; k++) begin
    read_lane_status(k, status);
    base[k] = int'(status[15:8]);
  end
  rounds = 0;
  for (int d = 0; d <= 30; d += 2) begin
    first = cfg_post(OP_WRITE, REG_LANE_SETTINGS, 32'h0000_0018, PHASE_LIVE, 0);
    cfg_wait(first);
    wait_cycles(d);
    void'(cfg_post(OP_WRITE, REG_LANE_SETTINGS, 32'h0000_0048, PHASE_LIVE, 0));
    foreach (source[s]) begin
      source[s].mark_next = 1;
      expected_bond_losses[s]++;
    end
    rounds++;
    cfg_wait_all();
    wait_locked(0, 7);
    wait_slots(2 * source[0].sync_interval + 10);
    for (int k = 0; k < LANES; k++)
      transmitter[k].corrupt_next = 1;
    wait_slots(6);
    for (int k = 0; k < LANES; k++)
      expect_lane_status(k, {16'd0, 8'(base[k] + rounds), 8'h05}, 32'h0000_FF07,
                         $sformatf("after a bad header, writes %0d cycles apart", d));
  end
  for (int k = 0; k < LANES; k++)
    lane_expect[k][15:8] += 8'(rounds);
endtask
