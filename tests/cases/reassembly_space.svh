// Reassembly space behind a held entry: an open packet and records waiting at a stalled capture port
function automatic int captured(int s, int path);
  int count;
  count = 0;
  foreach (cap_seen[i])
    if (cap_seen[i].stream == s && int'(cap_seen[i].dwords[2][20:14]) == path)
      count++;
  return count;
endfunction

task automatic read_aborts(int s, output logic [31:0] value);
  config_op entry;
  entry = cfg_post(OP_READ, REG_ABORTS + 16'(s), 32'd0, PHASE_LIVE, s);
  cfg_wait(entry);
  value = entry.response[31:0];
endtask

// waits until the stream has taken every dword queued for it
task automatic drain_stream(int s);
  while (source[s].pending.size() > 0)
    @(posedge core_clk);
endtask

// An open packet holds one entry while N entries of unmatched fragments pass. The SOP on path `next` aborts
// the open packet and is captured (Interface, Reassembly and capture).
task automatic pass_open_packet(int s, logic [10:0] open_key, logic [10:0] next_key, int next, int entries,
                                logic [31:0] first, inout string misses);
  logic [31:0] aborts_before;
  logic [31:0] aborts_after;
  int q_before;

  settle();
  read_aborts(s, aborts_before);
  q_before = captured(s, next);
  send_fragment(s, 4'b0010, open_key, 8, first);
  repeat (entries)
    send_fragment(s, 4'b0011, 11'h7EE, 12, 32'h7B00_0000);
  send_fragment(s, 4'b0011, next_key, 8, 32'h7C00_0000 + first[23:0]);
  drain_stream(s);
  settle();
  read_aborts(s, aborts_after);
  if (captured(s, next) != q_before + 1 || aborts_after != aborts_before + 1) begin
    note($sformatf("held entry and %0d entries on stream %0d: %0d records of path %0d (expected 1), %0d aborts %s",
                   entries, s, captured(s, next) - q_before, next, aborts_after - aborts_before, "(expected 1)"));
    misses = {misses, $sformatf(" %0d entries on stream %0d", entries, s)};
  end else begin
    note($sformatf("held entry and %0d entries on stream %0d: packet on path %0d captured", entries, s, next));
  end
endtask

// Paths 7 and 8 capture on stream 0, and key 0x7EE matches no path. A 12-byte fragment takes one SRAM entry, so
// the unmatched fragments leave no piece of the SRAM unused.
task automatic case_reassembly_space();
  logic [31:0] aborts_before;
  logic [31:0] aborts_after;
  int p_before;
  int q_before;
  int entries[3] = '{256, 288, 400};
  string misses;

  void'(live_write(0, 16'd7, {13'd0, 3'b001, 1'b1, CLASS_NONE, 2'd0, 11'h1A1}));
  void'(live_write(0, 16'd8, {13'd0, 3'b001, 1'b1, CLASS_NONE, 2'd0, 11'h1A2}));

  foreach (entries[k])
    pass_open_packet(0, 11'h1A1, 11'h1A2, 8, entries[k], 32'h7A00_0001 + 32'(k), misses);

  // the same on stream 1, paths 19 and 20
  void'(live_write(1, 16'd19, {13'd0, 3'b001, 1'b1, CLASS_NONE, 2'd1, 11'h1B1}));
  void'(live_write(1, 16'd20, {13'd0, 3'b001, 1'b1, CLASS_NONE, 2'd1, 11'h1B2}));
  pass_open_packet(1, 11'h1B1, 11'h1B2, 20, 288, 32'h7A01_0001, misses);

  // With cap_tready low, six records of four entries wait, most of them still in the SRAM, and 300 entries of
  // unmatched fragments pass. A seventh packet is kept, because aborts at a stall begin only when eight records wait (Interface, Backpressure). Streams 2
  // and 3 fall idle for the stall, so that their own records do not fill their queues.
  source[2].active = 0;
  source[3].active = 0;
  settle();
  read_aborts(0, aborts_before);
  p_before = captured(0, 7);
  q_before = captured(0, 8);
  cap_ready_percent = 0;
  for (int n = 0; n < 6; n++)
    send_fragment(0, 4'b0011, 11'h1A1, 60, 32'h7D00_0001 + 32'(n));
  repeat (300)
    send_fragment(0, 4'b0011, 11'h7EE, 12, 32'h7E00_0000);
  send_fragment(0, 4'b0011, 11'h1A2, 8, 32'h7F00_0001);
  drain_stream(0);
  wait_slots(12);
  wait_cycles(SETTLE_CYCLES);
  cap_ready_percent = 100;
  settle();
  source[2].active = 1;
  source[3].active = 1;
  read_aborts(0, aborts_after);
  if (captured(0, 7) != p_before + 6 || captured(0, 8) != q_before + 1 || aborts_after != aborts_before) begin
    note($sformatf("records waiting at a stall: %0d and %0d records of paths 7 and 8 (expected 6 and 1), %0d aborts",
                   captured(0, 7) - p_before, captured(0, 8) - q_before, aborts_after - aborts_before));
    misses = {misses, " stall"};
  end else begin
    note("records waiting at a stall: the packet after 300 entries captured");
  end
  // Records A, B and C wait at a stall with unmatched traffic between them, so that the allocation pointer passes
  // A and then places C between A and B. The pointer then passes B, and the next held entry ahead is A, not C,
  // although C was kept after B. The three records sent first fill the capture path beyond the SRAM. Every record
  // must come out whole once the port is ready.
  source[2].active = 0;
  source[3].active = 0;
  settle();
  read_aborts(0, aborts_before);
  p_before = captured(0, 7);
  cap_ready_percent = 0;
  for (int n = 0; n < 3; n++)
    send_fragment(0, 4'b0011, 11'h1A1, 60, 32'h7A00_0011 + 32'(n));
  send_fragment(0, 4'b0011, 11'h1A1, 60, 32'h7A10_0001);
  repeat (100)
    send_fragment(0, 4'b0011, 11'h7EE, 12, 32'h7E10_0000);
  send_fragment(0, 4'b0011, 11'h1A1, 60, 32'h7A10_0002);
  repeat (200)
    send_fragment(0, 4'b0011, 11'h7EE, 12, 32'h7E10_0000);
  send_fragment(0, 4'b0011, 11'h1A1, 60, 32'h7A10_0003);
  repeat (220)
    send_fragment(0, 4'b0011, 11'h7EE, 12, 32'h7E10_0000);
  drain_stream(0);
  wait_slots(12);
  wait_cycles(SETTLE_CYCLES);
  cap_ready_percent = 100;
  settle();
  source[2].active = 1;
  source[3].active = 1;
  read_aborts(0, aborts_after);
  if (captured(0, 7) != p_before + 6 || aborts_after != aborts_before) begin
    note($sformatf("records kept on different rounds: %0d records of path 7 (expected 6), %0d aborts",
                   captured(0, 7) - p_before, aborts_after - aborts_before));
    misses = {misses, " rounds"};
  end else begin
    note("records kept on different rounds: all six captured");
  end
  if (misses != "")
    fail_now({"reassembly space lost a kept packet:", misses});
endtask
