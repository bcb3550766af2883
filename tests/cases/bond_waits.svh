// Bonding around lost SYNC partners and lane flushes (interface, Streams and The lane bus; specification, Bonder).
// These cases run after the directed run has been scored, so each one judges the ports itself: the bond-loss
// counters, the lane status and the records that its own traffic caused.

task automatic bond_read(logic [15:0] address, output logic [31:0] value);
  cfg_access(OP_READ, address, 32'd0, PHASE_UNCHECKED, -1, value);
endtask

task automatic bond_expect_clean(int lane, string when);
  logic [31:0] status;
  read_lane_status(lane, status);
  if (status[1])
    fail_now($sformatf("lane %0d reads sts_overflow %s (status %08h)", lane, when, status));
endtask

task automatic bond_expect_losses(int s, logic [31:0] value, string when);
  logic [31:0] losses;
  bond_read(REG_BOND_LOSSES + 16'(s), losses);
  if (losses != value)
    fail_now($sformatf("stream %0d counted %0d bond losses %s, expected %0d", s, losses, when, value));
endtask

// The lane's line goes back by this many slots and repeats them, so the pair loses its bond once and bonds
// again at the next SYNC pair with the new skew.
function automatic void bond_shift(int lane, int blocks);
  transmitter[lane].lag += blocks;
  transmitter[lane].next_slot -= blocks;
endfunction

// wait until the lane's transmitter has put this slot on the line
task automatic bond_wait_slot(int lane, int slot);
  longint start;
  start = cycle;
  while (transmitter[lane].next_slot <= slot) begin
    if (cycle - start > 20000)
      fail_now($sformatf("lane %0d did not reach slot %0d", lane, slot));
    @(posedge core_clk);
  end
endtask

// a one-fragment packet with the given payload
function automatic void bond_send(int s, logic [10:0] key, logic [31:0] payload[$]);
  send(s, usb4_header(4'b0011, key, 8'(4 * payload.size())));
  foreach (payload[n])
    send(s, payload[n]);
endfunction

// the capture record of stream s seen since `since` whose body is exactly `body`
task automatic bond_expect_capture(int s, longint since, logic [31:0] body[$], string what);
  bit found;
  found = 0;
  foreach (cap_seen[i]) begin
    if (cap_seen[i].cycle < since || cap_seen[i].stream != s || cap_seen[i].dwords.size() != 3 + body.size())
      continue;
    found = 1;
    foreach (body[n])
      if (cap_seen[i].dwords[3 + n] != body[n])
        found = 0;
    if (found)
      break;
  end
  if (!found)
    fail_now($sformatf("no capture record on stream %0d holds %s (header %08h)", s, what, body[0]));
endtask

// Records seen since `since` on the given streams. Every record carries a true time: nonzero, no earlier than
// `earliest` and no later than now. A capture body matches the dwords sent, except that a fragment cut by a bond
// loss reads zeros from some dword to its end.
task automatic bond_check_records(int first, int last, longint since, longint earliest, int first_slot[STREAMS]);
  logic [31:0] sent [STREAMS][$];
  logic [47:0] seen;
  logic [47:0] low;
  logic [47:0] high;
  int position;
  int zero;
  int triggers;
  int captures;
  int cut;
  logic [31:0] body[$];
  logic [31:0] line[$];

  low = 48'(earliest - release_cycle[epoch]);
  high = 48'(cycle - release_cycle[epoch]);
  for (int s = first; s <= last; s++)
    for (int i = first_slot[s]; i < source[s].slots.size(); i++)
      if (source[s].slots[i].kind == SLOT_DATA)
        foreach (source[s].slots[i].dwords[n])
          sent[s].push_back(source[s].slots[i].dwords[n]);

  triggers = 0;
  foreach (trig_seen[i]) begin
    if (trig_seen[i].cycle < since || int'(trig_seen[i].data[112:111]) < first ||
        int'(trig_seen[i].data[112:111]) > last)
      continue;
    seen = trig_seen[i].data[47:0];
    if (seen == 48'd0 || seen < low || seen > high)
      fail_now($sformatf("trigger record at cycle %0d carries time %0d, outside %0d to %0d: %s", trig_seen[i].cycle,
                         seen, low, high, trigger_text(trig_seen[i].data)));
    triggers++;
  end

  captures = 0;
  cut = 0;
  foreach (cap_seen[i]) begin
    if (cap_seen[i].cycle < since || cap_seen[i].stream < first || cap_seen[i].stream > last)
      continue;
    seen = {cap_seen[i].dwords[1][15:0], cap_seen[i].dwords[0]};
    if (seen == 48'd0 || seen < low || seen > high)
      fail_now($sformatf("capture record at cycle %0d carries time %0d, outside %0d to %0d", cap_seen[i].cycle, seen,
                         low, high));
    body.delete();
    for (int n = 3; n < cap_seen[i].dwords.size(); n++)
      body.push_back(cap_seen[i].dwords[n]);

    // zeros only as a tail
    zero = -1;
    foreach (body[n]) begin
      if (body[n] == 32'd0 && zero < 0)
        zero = n;
      if (body[n] != 32'd0 && zero >= 0)
        fail_now($sformatf("capture record at cycle %0d on stream %0d has a zero at body dword %0d before %08h at %0d",
                           cap_seen[i].cycle, cap_seen[i].stream, zero, body[n], n));
    end
    if (zero >= 0)
      cut++;

    // the body among the dwords sent
    if (body.size() >= 2 && body[1] != 32'd0) begin
      line = sent[cap_seen[i].stream];
      position = -1;
      for (int p = 0; p + 1 < line.size(); p++)
        if (line[p] == body[0] && line[p + 1] == body[1]) begin
          position = p;
          break;
        end
      if (position < 0)
        fail_now($sformatf("capture record at cycle %0d on stream %0d: header %08h and dword %08h were never sent",
                           cap_seen[i].cycle, cap_seen[i].stream, body[0], body[1]));
      foreach (body[n])
        if (body[n] != 32'd0 && (position + n >= line.size() || body[n] != line[position + n]))
          fail_now($sformatf("capture record at cycle %0d on stream %0d: body dword %0d reads %08h, not the %s",
                             cap_seen[i].cycle, cap_seen[i].stream, n, body[n], "dword sent there"));
    end
    captures++;
  end
  note($sformatf("bond waits: %0d trigger and %0d capture records checked, %0d of the captures cut", triggers,
                 captures, cut));
endtask

// Lane resets on every lane A while dense traffic runs, lane A three to six blocks behind lane B. A flush can
// land between the bonder's decision to emit a word and the emit, or while the extractor reads that word ahead.
task automatic bond_flush_emit();
  int first_slot [STREAMS];
  longint since;
  longint earliest;
  int mark;
  real width;

  // every path captured, short packets, so that nearly every half word holds a header
  foreach (stim.plan[p])
    void'(cfg_post(OP_WRITE, 16'(stim.plan[p].path), stim.plan[p].tag_value() | 32'h0001_0000, PHASE_UNCHECKED));
  cfg_wait_all();
  for (int s = 0; s < STREAMS; s++) begin
    bond_shift(2 * s, 3 + s);
    policy[s].size_min = 4;
    policy[s].size_max = 16;
  end
  wait_slots(2 * source[0].sync_interval + 10);
  wait_locked(0, 7);
  for (int s = 0; s < STREAMS; s++) begin
    first_slot[s] = source[s].slots.size();
    source[s].active = 1;
  end
  wait_slots(2 * source[0].sync_interval + 10);
  since = cycle;
  earliest = cycle - 200;

  // twelve rounds, each lane reset a given number of cycles after one of its blocks was cut into PHY words
  for (int round = 0; round < 12; round++) begin
    for (int s = 0; s < STREAMS; s++) begin
      mark = transmitter[2 * s].next_slot;
      while (transmitter[2 * s].next_slot == mark)
        @(posedge core_clk);
      wait_cycles((round + 3 * s) % 7);
      width = 1.5 + 0.9 * real'((round + s) % 8);
      #(core_period * 0.4);
      lane_rst_n[2 * s] = 1'b0;
      #(width);
      lane_rst_n[2 * s] = 1'b1;
    end
    wait_locked(0, 7, 6000, 8);
    wait_slots(2 * source[0].sync_interval + 10);
  end

  foreach (source[s])
    source[s].active = 0;
  wait_slots(24);
  wait_cycles(SETTLE_CYCLES);
  bond_check_records(0, STREAMS - 1, since, earliest, first_slot);
endtask

// Stream 3 at SYNC every 64 blocks, lane 6 six blocks behind lane 7. One SYNC block of lane 6 arrives with the
// bad sync header 4'h5, below the bad limit, so lane 6 shows it as a data block beside lane 7's SYNC. The bond is
// lost once and regained at the next SYNC pair, with both lanes in the same slot.
task automatic bond_bad_sync();
  logic [31:0] losses;
  logic [31:0] payload[$];
  int slot;
  longint since;

  source[3].sync_interval = 64;
  bond_read(REG_BOND_LOSSES + 16'd3, losses);
  slot = (transmitter[6].next_slot / 64 + 1) * 64;
  transmitter[6].bad_sync_slot = slot;
  transmitter[6].bad_sync_header = 4'h5;
  source[3].active = 1;
  bond_wait_slot(7, slot + 64 + 12);
  bond_wait_slot(6, slot + 64 + 12);
  source[3].active = 0;
  wait_slots(12, 3);

  since = cycle;
  payload = '{32'h6B6B_0001, 32'h6B6B_0002, 32'h6B6B_0003, 32'h6B6B_0004, 32'h6B6B_0005, 32'h6B6B_0006,
              32'h6B6B_0007, 32'h6B6B_0008, 32'h6B6B_0009};
  bond_send(3, stim.plan[36].key, payload);
  payload.push_front(usb4_header(4'b0011, stim.plan[36].key, 8'(4 * payload.size())));
  source[3].active = 1;
  bond_wait_slot(6, slot + 3 * 64 + 4);
  source[3].active = 0;
  wait_slots(12, 3);
  wait_cycles(SETTLE_CYCLES);

  bond_expect_losses(3, losses + 1, "after one bad SYNC header and two more SYNC intervals");
  bond_expect_clean(6, "after its bad SYNC header");
  bond_expect_clean(7, "beside a bad SYNC header on lane 6");
  bond_expect_capture(3, since, payload, "the packet sent after the bond was regained");
  note($sformatf("bond waits: stream 3 lost its bond once at SYNC slot %0d and bonded again in step", slot));
endtask

// Stream 2 with lane 4 five blocks behind lane 5 (set by bond_flush_emit). lane_rclk_4 stops for 300 cycles
// just before lane 4 sends a SYNC block, so lane 5 carries its skew as a backlog with a SYNC block at its head when
// lane 4's blk_locked falls. Lane 5 was neither stopped nor reset and must not overflow.
task automatic bond_partner_stop();
  for (int n = 0; n < 3; n++) begin
    source[2].active = 1;
    wait_slots(20, 2);
    while (transmitter[4].next_slot % source[2].sync_interval != 0)
      @(posedge core_clk);
    lane_enable[4] = 0;
    wait_cycles(300);
    lane_enable[4] = 1;
    wait_locked(4, 5);
    bond_expect_clean(5, $sformatf("after clock stop %0d of lane 4", n));
    wait_slots(2 * source[2].sync_interval + 10, 2);
  end
  source[2].active = 0;
  wait_slots(12, 2);
  bond_expect_clean(4, "after its clock stops and relocks");
  bond_expect_clean(5, "after three clock stops of lane 4");
  note("bond waits: lane 5 kept clear of overflow through three clock stops of lane 4");
endtask

// Gen 2x2 bring-up: lanes 4 and 5 at half rate with lane 5 six blocks behind, SYNC every 64 blocks, a core reset and
// then control bit 0 written 1 once the lanes have locked. The pair bonds within two SYNC intervals of its lock
// and keeps the bond.
task automatic bond_gen2_bring_up();
  logic [31:0] value;
  logic [31:0] hp[$];
  logic [31:0] body[$];
  longint since;

  bond_shift(4, -5);
  bond_shift(5, 6);
  source[2].sync_interval = 64;
  lane_period[4] = 6.6;
  lane_period[5] = 6.6;
  wait_cycles(100);
  assert_core_reset(20.0);
  check_ready_rise();
  wait_locked(4, 5, 6000, 8);
  cfg_access(OP_WRITE, REG_CONTROL, 32'd1, PHASE_UNCHECKED, -1, value);
  cfg_access(OP_WRITE, 16'd24, stim.plan[24].tag_value(), PHASE_UNCHECKED, -1, value);
  bond_wait_slot(5, transmitter[5].next_slot + 2 * 64 + 10);

  since = cycle;
  hp = '{{16'h0, 5'd0, stim.plan[24].key}, 32'h0000_0123, 32'h2B2B_7777, 32'd0};
  hp[3] = {16'h0, crc16(hp[0], hp[1], hp[2])};
  body = hp;
  hp.push_front(GEN2_FRAMING);
  foreach (hp[n])
    send(2, hp[n]);
  bond_wait_slot(5, transmitter[5].next_slot + 20);
  wait_cycles(SETTLE_CYCLES);

  bond_expect_losses(2, 32'd0, "after a Gen 2x2 bring-up");
  bond_expect_clean(4, "after a Gen 2x2 bring-up");
  bond_expect_clean(5, "after a Gen 2x2 bring-up six blocks behind lane 4");
  bond_expect_capture(2, since, body, "the header packet sent after the bring-up");
  lane_period[4] = 3.3;
  lane_period[5] = 3.3;
  note("bond waits: stream 2 bonded after a Gen 2x2 bring-up and kept its bond");
endtask

task automatic case_bond_waits();
  bond_flush_emit();
  bond_bad_sync();
  bond_partner_stop();
  bond_gen2_bring_up();
endtask
