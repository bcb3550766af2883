// Lone SYNC hold on stream 3 through a partner clock stop (specification, Bonder)

// While one lane has no clock, the other stays locked and drains, so each of its SYNC blocks is held for at most
// 63 cycles and then discarded. A hold without that limit would back the lane up past the 16 blocks of its FIFO
// and deskew buffer, which shows as sts_overflow. The stop lasts 700 cycles, about 100 blocks of the running lane
// and more than five of its SYNC intervals.
task automatic bond_lone_hold(int stopped);
  int partner;
  logic [31:0] losses;
  logic [31:0] payload[$];
  longint since;

  partner = stopped ^ 1;
  bond_read(REG_BOND_LOSSES + 16'd3, losses);
  source[3].active = 1;
  wait_slots(20, 3);
  lane_enable[stopped] = 0;
  wait_cycles(700);
  bond_expect_clean(partner, $sformatf("after 700 cycles alone while lane %0d had no clock", stopped));
  lane_enable[stopped] = 1;
  wait_locked(6, 7);
  wait_slots(2 * source[3].sync_interval + 10, 3);
  source[3].active = 0;
  wait_slots(12, 3);

  since = cycle;
  payload = '{32'h5A5A_0001, 32'h5A5A_0002, 32'h5A5A_0003, 32'h5A5A_0004, 32'h5A5A_0005, 32'h5A5A_0006,
              32'h5A5A_0007, 32'h5A5A_0008, 32'h5A5A_0009};
  payload[0][15:8] = 8'(stopped);
  bond_send(3, stim.plan[36].key, payload);
  payload.push_front(usb4_header(4'b0011, stim.plan[36].key, 8'(4 * payload.size())));
  wait_slots(20, 3);
  wait_cycles(SETTLE_CYCLES);

  bond_expect_losses(3, losses + 1, $sformatf("after one clock stop of lane %0d", stopped));
  bond_expect_clean(partner, $sformatf("after the clock stop of lane %0d", stopped));
  bond_expect_capture(3, since, payload, $sformatf("the packet sent after lane %0d came back", stopped));
endtask

task automatic case_bond_lone_hold();
  bond_lone_hold(7);
  bond_lone_hold(6);
  note("bond lone hold: lanes 6 and 7 each held SYNC alone through a partner clock stop without overflow");
endtask
