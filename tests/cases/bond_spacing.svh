// Bonding at short SYNC spacing after restarts, and the lone SYNC hold beside a partner clock stop

// bits inserted ahead of each lane's line by these cases
int spacing_inserted [LANES];

// the lane's lag behind its stream, in whole blocks
function automatic void spacing_lag(int lane, int blocks);
  bond_shift(lane, blocks - transmitter[lane].lag);
endfunction

// Lane `later` ends up `bits` bits further behind its partner than before the cases started
function automatic void spacing_bits(int later, int bits);
  int earlier;
  int extra;
  earlier = later ^ 1;
  extra = bits - (spacing_inserted[later] - spacing_inserted[earlier]);
  if (extra > 0) begin
    transmitter[later].insert(extra);
    spacing_inserted[later] += extra;
  end else if (extra < 0) begin
    transmitter[earlier].insert(-extra);
    spacing_inserted[earlier] -= extra;
  end
endfunction

function automatic bit spacing_captured(int s, longint since, logic [31:0] body[$]);
  bit same;
  foreach (cap_seen[i]) begin
    if (cap_seen[i].cycle < since || cap_seen[i].stream != s || cap_seen[i].dwords.size() != 3 + body.size())
      continue;
    same = 1;
    foreach (body[n])
      if (cap_seen[i].dwords[3 + n] != body[n])
        same = 0;
    if (same)
      return 1;
  end
  return 0;
endfunction

// cycles from the first cut of a slot on lane `later` to that on its partner, over the last slot both have sent
function automatic int spacing_skew(int later);
  traffic_source line;
  int slot;
  line = source[later / 2];
  slot = transmitter[later].next_slot - 4;
  return int'(line.slots[slot].arrival[later % 2] - line.slots[slot].arrival[(later % 2) ^ 1]);
endfunction

task automatic spacing_restart();
  logic [31:0] value;
  cfg_access(OP_WRITE, REG_LANE_SETTINGS, 32'h0000_0048, PHASE_UNCHECKED, -1, value);
endtask

// Round parameters: most rounds put the later lane two to six blocks behind and restart where the first SYNC of
// the later lane can be held alone while its partner locks, every fourth round has a small skew
function automatic int spacing_target(int round);
  return (round % 4 == 3) ? (round * 37) % 300 : 300 + (round * 173) % 550;
endfunction

function automatic int spacing_phase(int round);
  return 8 + round % 5;
endfunction

function automatic int spacing_delay(int round);
  return (round * 3) % 7;
endfunction

// Lane settings writes restart stream s at SYNC every `interval` blocks, with lane `later` 0 to 7 blocks behind
// its partner. Round r writes at another slot and cycle of the SYNC interval and puts lane `later` a different
// number of bits behind, so that the two lanes lock in either order and the first SYNC of one is held alone
// while the other locks. Once both read locked, a packet is sent. The pair must bond at the first SYNC pair
// after both locks, so the packet is captured by the time the later lane has sent one SYNC interval past it.
// Each restart counts one bond loss if the round before bonded, and neither lane may overflow.
task automatic spacing_restarts(int s, int later, int interval, int rounds, int path, inout int failed,
                                inout int total, inout string first_failure);
  int earlier;
  int lead;
  int blocks;
  int bits;
  int phase;
  int mark;
  int skew;
  int base;
  int target;
  int shift;
  real block_cycles;
  logic [31:0] losses;
  logic [31:0] previous;
  logic [31:0] status;
  logic [31:0] payload[$];
  logic [31:0] body[$];
  longint since;
  bit bonded;
  string problem;

  earlier = later ^ 1;
  source[s].sync_interval = interval;
  bonded = 0;
  block_cycles = 2.0 * lane_period[later] / core_period;
  base = 0;
  for (int round = 0; round < rounds; round++) begin
    target = (round == 0) ? 0 : spacing_target(round);
    shift = target - int'(real'(base) * 132.0 / block_cycles);
    blocks = (shift >= 0) ? shift / 132 : -((131 - shift) / 132);
    bits = shift - 132 * blocks;
    phase = spacing_phase(round) % interval;
    lead = transmitter[later].next_slot > transmitter[earlier].next_slot ? later : earlier;

    // restart at the chosen point of the SYNC interval
    bond_read(REG_BOND_LOSSES + 16'(s), previous);
    mark = transmitter[lead].next_slot;
    while (transmitter[lead].next_slot == mark || transmitter[lead].next_slot % interval != phase)
      @(posedge core_clk);
    wait_cycles(spacing_delay(round));
    spacing_restart();
    spacing_lag(later, blocks);
    spacing_lag(earlier, 0);
    spacing_bits(later, bits);

    wait_locked(2 * s, 2 * s + 1, 6000, 2);
    since = cycle;
    payload = '{32'h5C5C_0001, 32'h5C5C_0002, 32'h5C5C_0003, 32'h5C5C_0004, 32'h5C5C_0005, 32'h5C5C_0006,
                32'h5C5C_0007, 32'h5C5C_0008, 32'h5C5C_0009};
    payload[0][15:8] = 8'(round);
    payload[0][23:16] = 8'(s);
    bond_send(s, stim.plan[path].key, payload);
    body = payload;
    body.push_front(usb4_header(4'b0011, stim.plan[path].key, 8'(4 * payload.size())));
    mark = (transmitter[later].next_slot > transmitter[earlier].next_slot) ? transmitter[later].next_slot :
                                                                           transmitter[earlier].next_slot;
    bond_wait_slot(later, mark + 3 + interval);
    bond_wait_slot(earlier, mark + 3 + interval);
    skew = spacing_skew(later);
    if (round == 0)
      base = skew;
    wait_cycles(SETTLE_CYCLES);

    // judge the round
    problem = "";
    if (!spacing_captured(s, since, body))
      problem = $sformatf("stream %0d carried no packet one SYNC interval after both lanes locked", s);
    bond_read(REG_BOND_LOSSES + 16'(s), losses);
    if (problem == "" && bonded && losses != previous + 1)
      problem = $sformatf("stream %0d counted %0d bond losses at a restart, expected 1", s, losses - previous);
    if (problem == "" && !bonded && losses > previous + 1)
      problem = $sformatf("stream %0d counted %0d bond losses at a restart", s, losses - previous);
    for (int k = 2 * s; k <= 2 * s + 1; k++) begin
      read_lane_status(k, status);
      if (problem == "" && status[1])
        problem = $sformatf("lane %0d reads sts_overflow", k);
    end
    note($sformatf("bond spacing: stream %0d round %0d, lane %0d %0d cycles behind, restart at slot %0d+%0d: %s", s,
                   round, later, skew, phase, spacing_delay(round), problem == "" ? "bonded" : problem));
    bonded = (problem == "");
    total++;
    if (problem != "") begin
      failed++;
      if (first_failure == "")
        first_failure = $sformatf("%s (round %0d, SYNC every %0d, lane %0d %0d cycles behind)", problem, round,
                                  interval, later, skew);
    end
  end
endtask

// Stream 2 at SYNC every 20 blocks with the stopped lane five or six blocks behind its partner. A bad sync header
// on the stopped lane's SYNC block ends the bond, so at the next SYNC slot the partner's SYNC block waits at its
// head, both lanes locked, and the stopped lane is popped up to its own SYNC block. Its clock stops for 300 cycles
// just before that block is sent. The partner keeps its SYNC at the head until the stopped lane's blk_locked
// falls, 35 cycles after its last edge, and must then pop its backlog rather than hold the SYNC any longer.
task automatic spacing_stops(int stopped, int stops, inout int failed, inout int total, inout string first_failure);
  int partner;
  int interval;
  int slot;
  logic [31:0] losses;
  logic [31:0] previous;
  logic [31:0] status;
  string problem;

  partner = stopped ^ 1;
  interval = source[2].sync_interval;
  spacing_restart();
  spacing_lag(stopped, 5);
  spacing_lag(partner, 0);
  wait_locked(4, 5);
  wait_slots(2 * interval + 10, 2);
  for (int n = 0; n < stops; n++) begin
    if (n == stops / 2) begin
      spacing_restart();
      spacing_lag(stopped, 6);
      wait_locked(4, 5);
      wait_slots(2 * interval + 10, 2);
    end
    bond_read(REG_BOND_LOSSES + 16'd2, previous);
    slot = (transmitter[partner].next_slot / interval + 1) * interval;
    transmitter[stopped].bad_sync_slot = slot;
    transmitter[stopped].bad_sync_header = 4'h5;

    // stop just before the next SYNC block of the stopped lane goes out
    while (transmitter[stopped].next_slot < slot + interval - 1 + n % 2)
      @(posedge core_clk);
    wait_cycles((n / 2) % 3);
    lane_enable[stopped] = 0;
    wait_cycles(300);
    lane_enable[stopped] = 1;
    wait_locked(4, 5);
    read_lane_status(partner, status);
    wait_slots(2 * interval + 10, 2);
    bond_read(REG_BOND_LOSSES + 16'd2, losses);

    problem = "";
    if (status[1])
      problem = $sformatf("lane %0d reads sts_overflow after a clock stop of lane %0d", partner, stopped);
    else if (losses != previous + 1)
      problem = $sformatf("stream 2 counted %0d bond losses at a bad SYNC header and a clock stop, expected 1",
                          losses - previous);
    note($sformatf("bond spacing: lane %0d clock stop %0d, SYNC slot %0d: %s", stopped, n, slot + interval,
                   problem == "" ? "clean" : problem));
    total++;
    if (problem != "") begin
      failed++;
      if (first_failure == "")
        first_failure = $sformatf("%s (stop %0d)", problem, n);
      spacing_restart();
      wait_locked(4, 5);
      wait_slots(2 * interval + 10, 2);
    end
  end
  transmitter[stopped].bad_sync_slot = -1;
endtask

// stream 3 at SYNC every 17 blocks with lane 7 behind, stream 2 at 18 with lane 4 behind
task automatic bond_spacing_restarts(inout string verdict);
  int failed;
  int total;
  string first_failure;
  longint start;

  start = cycle;
  failed = 0;
  total = 0;
  first_failure = "";
  spacing_restarts(3, 7, 17, 16, 36, failed, total, first_failure);
  spacing_restarts(2, 4, 18, 8, 24, failed, total, first_failure);
  note($sformatf("bond spacing: %0d of %0d restarts missed the first SYNC pair, %0d cycles", failed, total,
                 cycle - start));
  if (failed > 0)
    verdict = {verdict, $sformatf("; %0d of %0d restarts did not bond at the first SYNC pair, first: %s", failed,
                                  total, first_failure)};
endtask

// lane 4 stops with lane 5 waiting, then lane 5 stops with lane 4 waiting
task automatic bond_spacing_stops(inout string verdict);
  int failed;
  int total;
  string first_failure;
  longint start;

  start = cycle;
  failed = 0;
  total = 0;
  first_failure = "";
  source[2].sync_interval = 20;
  spacing_stops(4, 6, failed, total, first_failure);
  spacing_stops(5, 4, failed, total, first_failure);
  note($sformatf("bond spacing: %0d of %0d clock stops failed, %0d cycles", failed, total, cycle - start));
  if (failed > 0)
    verdict = {verdict, $sformatf("; %0d of %0d partner clock stops failed, first: %s", failed, total,
                                  first_failure)};
endtask

task automatic case_bond_spacing();
  int interval [STREAMS];
  int lag [LANES];
  logic [31:0] control;
  logic [31:0] value;
  string verdict;

  // USB4 mode with paths 24 and 36 captured
  foreach (source[s])
    interval[s] = source[s].sync_interval;
  for (int k = 0; k < LANES; k++)
    lag[k] = transmitter[k].lag;
  bond_read(REG_CONTROL, control);
  cfg_access(OP_WRITE, REG_CONTROL, 32'd0, PHASE_UNCHECKED, -1, value);
  cfg_access(OP_WRITE, 16'd24, stim.plan[24].tag_value() | 32'h0001_0000, PHASE_UNCHECKED, -1, value);
  cfg_access(OP_WRITE, 16'd36, stim.plan[36].tag_value() | 32'h0001_0000, PHASE_UNCHECKED, -1, value);

  verdict = "";
  bond_spacing_restarts(verdict);
  bond_spacing_stops(verdict);

  // back to the bench as it was
  spacing_restart();
  foreach (source[s])
    source[s].sync_interval = interval[s];
  for (int k = 0; k < LANES; k++) begin
    spacing_lag(k, lag[k]);
    spacing_bits(k, 0);
  end
  cfg_access(OP_WRITE, REG_CONTROL, control, PHASE_UNCHECKED, -1, value);
  cfg_access(OP_WRITE, 16'd24, stim.plan[24].tag_value(), PHASE_UNCHECKED, -1, value);
  cfg_access(OP_WRITE, 16'd36, 32'd0, PHASE_UNCHECKED, -1, value);
  wait_locked(0, 7);
  wait_slots(2 * source[3].sync_interval + 10);
  if (verdict != "")
    fail_now(verdict.substr(2, verdict.len() - 1));
  note("bond spacing: every restart bonded at the first SYNC pair, no lane overflowed beside a stopped partner");
endtask
