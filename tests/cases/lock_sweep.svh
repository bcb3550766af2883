// Block lock of lane 0 at every alignment, run at the end of +test=relock. The lane settings register is set to
// a lock count of 8 and a bad limit of 1 (interface, Register map), which restarts every lane. Stream 0 then
// carries control blocks alone (and its SYNC blocks), and lane 0 gets a bad sync header at regular intervals.
// At each bad header its line slips by one bit, so that each run of good headers sits at the next of the 132
// block boundaries of a pair of PHY words (interface, Line coding).
//
// First, a bad header every 8 blocks: the locked lane loses lock at the first one (one lock loss, and the bond
// of stream 0), and 132 runs of 7 good headers, one at each alignment, are one short of the lock count, so the
// lane never locks again and its lock-loss count stays where it was.
//
// Then a bad header every 9 blocks: each of the next 132 runs of 8 good headers, one at each alignment, meets
// the lock count, and with a bad limit of 1 the bad header after it loses the lock, so each run adds exactly one
// lock and one lock loss. The lane never shows a SYNC block while it is locked, so blk_locked stays low.
//
// Last, a bad header every 10 blocks at one alignment, until the lock-loss count reads 255 and for about 20 more
// locks and losses after that: the count saturates at 255 (interface, The lane bus). Each run of 9 good headers
// locks at its 8th, and the lane takes the 9th block, a control block, into its deskew buffer. The next lock
// flushes it, so these blocks never fill the lane's buffers either, and sts_overflow must stay clear. Now and
// then that block is a SYNC block, so blk_locked can rise for a block time and stream 0 can bond and lose the
// bond again: its bond losses are read as at least the expected count from here on.
//
// The counts above cannot tell at which alignment each lock was taken: a lock at a wrong alignment would read a
// bad header at the next block just as well and add the same loss. So the sweep runs once more with a bad header
// every 16 blocks, placed so that each run of 15 good headers reaches the lock count of 8 at the block right
// before a SYNC slot. The first block written after the lock is then the SYNC block, so blk_locked rises
// (interface, The lane bus), lane 1 shows its SYNC in the same slot and stream 0 bonds; the bad header that ends
// the run drops blk_locked and counts one bond loss (interface, Streams). A lock at any other alignment, or one
// block early or late, cuts no SYNC block before the next bad header, and the stream stays unbonded. Each of the
// 132 alignments must therefore add exactly one bond loss, while the lock-loss count stays at 255.
//
// Lane 0's clean line then locks again, the lane settings are written back (a second restart of every lane), and
// every lane must relock.

// The next bad header of lane 0 on a slot of the given residue, then one every `period` slots with a slip at each
// of the next `slips`. Until then the bad headers stay at most 8 slots apart, so no run reaches the lock count.
task automatic steer_bad_headers(int residue, int period, int slips);
  lane_transmitter line;
  int upcoming;
  int step;
  line = transmitter[0];
  forever begin
    upcoming = line.next_slot + line.bad_period - 1 - line.bad_phase;
    step = ((residue - upcoming) % period + period) % period;
    if (step == 0) begin
      line.next_period = period;
      line.slips_left = slips;
      return;
    end
    line.next_period = (step <= 8) ? step : 8;
    while (line.next_slot <= upcoming)
      @(posedge core_clk);
  end
endtask

task automatic lock_sweep();
  localparam int ALIGNMENTS = 132;
  logic [31:0] status;
  logic [31:0] bonds;
  int base [LANES];
  longint start;

  foreach (source[s])
    source[s].active = 0;
  wait_slots(20);
  for (int k = 0; k < LANES; k++) begin
    read_lane_status(k, status);
    base[k] = int'(status[15:8]);
  end
  if (base[0] + 2 + ALIGNMENTS >= 255)
    fail_now($sformatf("lane 0 has %0d lock losses before the alignment sweep, too many to count its locks", base[0]));

  // lock count 8, bad limit 1
  void'(cfg_post(OP_WRITE, REG_LANE_SETTINGS, 32'h0000_0018, PHASE_LIVE, 0));
  foreach (source[s]) begin
    source[s].mark_next = 1;
    expected_bond_losses[s]++;
  end
  cfg_wait_all();
  wait_locked(0, 7);
  wait_slots(2 * source[0].sync_interval + 10);
  for (int k = 0; k < LANES; k++)
    expect_lane_status(k, {16'd0, 8'(base[k] + 1), 8'h05}, 32'h0000_FF07, "after the lane settings write 0x18");

  // Runs one short of the lock count: the lock is lost at the first bad header, and never regained.
  source[0].control_all = 1;
  wait_slots(4, 0);
  source[0].mark_next = 1;
  expected_bond_losses[0]++;
  transmitter[0].bad_phase = 0;
  transmitter[0].bad_period = 8;
  transmitter[0].next_period = 8;
  transmitter[0].slips_left = ALIGNMENTS;
  start = cycle;
  while (transmitter[0].slips_left > 0) begin
    if (cycle - start > 20 * ALIGNMENTS * 8)
      fail_now("lane 0 line slips stopped advancing");
    @(posedge core_clk);
  end
  wait_slots(20, 0);
  expect_lane_status(0, {16'd0, 8'(base[0] + 2), 8'h04}, 32'h0000_FF07,
                     "after runs of 7 good headers at every alignment, with a lock count of 8");

  // Runs of exactly the lock count: one lock and one loss at each alignment.
  transmitter[0].next_period = 9;
  transmitter[0].slips_left = ALIGNMENTS;
  start = cycle;
  while (transmitter[0].slips_left > 0) begin
    if (cycle - start > 20 * ALIGNMENTS * 9)
      fail_now("lane 0 line slips stopped advancing");
    @(posedge core_clk);
  end
  // The run after the last slip still locks once; the bad header that ends it returns to runs of 7.
  transmitter[0].next_period = 8;
  wait_slots(30, 0);
  expect_lane_status(0, {16'd0, 8'(base[0] + 2 + ALIGNMENTS), 8'h04}, 32'h0000_FF07,
                     "after runs of 8 good headers at every alignment, with a lock count of 8 and a bad limit of 1");

  // Runs one over the lock count at one alignment until the count saturates.
  bond_floor[0] = 1;
  transmitter[0].next_period = 10;
  start = cycle;
  forever begin
    read_lane_status(0, status);
    if (status[15:8] == 8'hFF)
      break;
    if (cycle - start > 200 * 10 * 8)
      fail_now($sformatf("lane 0 lock losses at %0d, still short of 255 after %0d cycles of locks and losses",
                         status[15:8], cycle - start));
  end
  wait_slots(20 * 10, 0);
  expect_lane_status(0, 32'h0000_FF04, 32'h0000_FF06, "after about 20 more lock losses at the count of 255");

  // Runs of 15 whose lock falls right before a SYNC slot, at every alignment: one bond each
  transmitter[0].next_period = 8;
  wait_slots(3 * 10, 0);
  cfg_access(OP_READ, REG_BOND_LOSSES, 32'd0, PHASE_UNCHECKED, -1, status);
  bonds = status;
  steer_bad_headers(source[0].sync_interval - 9, source[0].sync_interval, ALIGNMENTS);
  start = cycle;
  while (transmitter[0].slips_left > 0) begin
    if (cycle - start > 20 * ALIGNMENTS * source[0].sync_interval)
      fail_now("lane 0 line slips stopped advancing");
    @(posedge core_clk);
  end
  transmitter[0].next_period = 8;
  wait_slots(source[0].sync_interval + 30, 0);
  cfg_access(OP_READ, REG_BOND_LOSSES, 32'd0, PHASE_UNCHECKED, -1, status);
  if (status - bonds != ALIGNMENTS)
    fail_now($sformatf("stream 0 bonded %0d times in runs that lock right before a SYNC slot at each of the %0d %s",
                       status - bonds, ALIGNMENTS, "alignments, expected once at each"));
  expect_lane_status(0, 32'h0000_FF04, 32'h0000_FF07, "after the runs that lock right before a SYNC slot");
  expected_bond_losses[0] += ALIGNMENTS;

  // clean line, data blocks again, then the test's own settings back
  transmitter[0].next_period = 0;
  source[0].control_all = 0;
  wait_locked(0, 0);
  wait_slots(2 * source[0].sync_interval + 10);
  void'(cfg_post(OP_WRITE, REG_LANE_SETTINGS, lane_settings, PHASE_LIVE, 0));
  foreach (source[s]) begin
    source[s].mark_next = 1;
    expected_bond_losses[s]++;
  end
  cfg_wait_all();
  wait_locked(0, 7);
  wait_slots(2 * source[0].sync_interval + 10);
  for (int k = 1; k < LANES; k++)
    expect_lane_status(k, {16'd0, 8'(base[k] + 2), 8'h05}, 32'h0000_FF07, "after the lane settings are written back");
  expect_lane_status(0, 32'h0000_FF05, 32'h0000_FF07, "after the lane settings are written back");
  lane_expect[0][15:8] = 8'hFF;
  for (int k = 1; k < LANES; k++)
    lane_expect[k][15:8] += 8'd2;
endtask
