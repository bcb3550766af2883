// Lane partition testbench: block lock, relock, restart, clock-present, timestamps and the lane bus
`timescale 1ns/1ps

module lane_tb;

  localparam real LANE_PERIOD = 3.3;
  localparam int  BLOCK_BITS = 132;
  localparam int  WORD_BITS = 66;
  localparam int  HOLD_LIMIT = 5;
  localparam logic [22:0]  SCRAMBLER_SEED = 23'h1DBFBC;
  localparam logic [127:0] SYNC_PAYLOAD = {16{8'h4B}};

  typedef enum int {KIND_DATA, KIND_CONTROL, KIND_SYNC} block_kind_e;
  typedef enum int {ENTRY_BLOCK, ENTRY_RELOCK, ENTRY_RESTART} entry_kind_e;
  typedef enum int {ACTION_NONE, ACTION_RESTART, ACTION_GAP} action_e;

  typedef struct {
    longint       start;
    block_kind_e  kind;
    logic [127:0] payload;
    logic [127:0] data;
    action_e      action;
    int           gap;
    logic [3:0]   lock_setting;
    logic [3:0]   bad_limit_setting;
  } block_t;

  typedef struct {
    entry_kind_e  kind;
    int           block;
    bit           control;
    bit           ordered_set;
    logic [127:0] data;
    bit           hold;
    longint       resume_word;
    int           resume_entry;
    int           first_block;
    int           last_block;
    int           losses;
    bit           locked_check;
  } entry_t;

  // Ports
  logic         core_clk = 1'b0;
  logic         lane_rclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic [65:0]  phy_data = '0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] blk_data;
  logic [47:0]  blk_time;
  logic         blk_valid;
  logic         blk_control;
  logic         blk_ordered_set;
  logic         blk_locked;
  logic         desk_pop = 1'b0;
  logic [3:0]   ctl_lock_count = 4'd8;
  logic [3:0]   ctl_bad_limit = 4'd4;
  logic         ctl_restart = 1'b0;
  logic         sts_overflow;
  logic [7:0]   sts_lock_losses;
  logic         sts_clock_present;

  lane dut (
    .lane_rclk         (lane_rclk),
    .lane_rst_n        (lane_rst_n),
    .phy_data          (phy_data),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data),
    .blk_time          (blk_time),
    .blk_valid         (blk_valid),
    .blk_control       (blk_control),
    .blk_ordered_set   (blk_ordered_set),
    .blk_locked        (blk_locked),
    .desk_pop          (desk_pop),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow),
    .sts_lock_losses   (sts_lock_losses),
    .sts_clock_present (sts_clock_present)
  );

  string  test_name;
  real    core_period = 0.94118;
  longint cycle;
  bit     timing_started;
  bit     trace;

  function automatic void fail_now(string text);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", text, test_name, cycle, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Line generation
  // Payload bits are drawn so that no four line bits outside a sync header read as 4'b1100 or 4'b0011. A payload
  // ends in a, ~a, a, which keeps the windows that run into the next header bad for both header kinds. The only
  // false header left is the one two bits into every SYNC block (header end 0, 0 and payload start 1, 1).
  bit            line[$];
  logic [2:0]    recent;
  block_t        blocks[$];
  entry_t        expected[$];
  logic [22:0]   transmit;
  bit            receiver_synced;
  logic [63:0]   random_state = 64'h5DEECE66D1234567;
  int            expected_losses;
  int            lock_effective;
  int            bad_effective;
  // word of each header that loses lock after a slip, in line order
  longint        loss_words[$];

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void push_bit(bit value);
    line.push_back(value);
    recent = {recent[1:0], value};
  endfunction

  function automatic bit clean_bit(bit value);
    if ({recent, value} == 4'b0011 || {recent, value} == 4'b1100)
      return !value;
    return value;
  endfunction

  // Additive scrambler of the line coding, which also descrambles
  function automatic logic [127:0] scramble(inout logic [22:0] state, input logic [127:0] payload);
    logic feedback;
    for (int i = 0; i < 128; i++) begin
      payload[i] ^= state[22];
      feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      state = {state[21:0], feedback};
    end
    return payload;
  endfunction

  function automatic int effective(logic [3:0] setting);
    return (setting == 4'd0) ? 16 : int'(setting);
  endfunction

  function automatic int emit(block_kind_e kind, int extra = 0);
    block_t       block;
    logic [127:0] payload;
    bit           value;
    int           length;
    bit           anchor;

    block.start  = line.size();
    block.kind   = kind;
    block.action = ACTION_NONE;
    block.gap    = 0;
    block.lock_setting = 4'd0;
    block.bad_limit_setting = 4'd0;

    // Header, line bits 0 to 3
    if (kind == KIND_DATA) begin
      push_bit(0); push_bit(0); push_bit(1); push_bit(1);
    end
    else begin
      push_bit(1); push_bit(1); push_bit(0); push_bit(0);
    end

    // Payload and the bits of a slip
    length = 128 + extra;
    if (kind == KIND_SYNC) begin
      payload = SYNC_PAYLOAD;
      for (int i = 0; i < 128; i++)
        push_bit(payload[i]);
    end
    else begin
      for (int i = 0; i < length; i++) begin
        if (i < length - 2) begin
          value = clean_bit(draw() & 1);
          if (i == length - 3)
            anchor = value;
        end
        else if (i == length - 2)
          value = !anchor;
        else
          value = anchor;
        if (i < 128)
          payload[i] = value;
        push_bit(value);
      end
    end
    block.payload = payload;

    // Scrambler of the transmitter
    block.data = payload;
    if (kind == KIND_DATA)
      block.data = scramble(transmit, payload);
    if (kind == KIND_SYNC)
      transmit = SCRAMBLER_SEED;

    blocks.push_back(block);
    return blocks.size() - 1;
  endfunction

  function automatic entry_t blank_entry();
    entry_t entry;
    entry.kind = ENTRY_BLOCK;
    entry.block = -1;
    entry.control = 0;
    entry.ordered_set = 0;
    entry.data = '0;
    entry.hold = 0;
    entry.resume_word = 0;
    entry.resume_entry = 0;
    entry.first_block = 0;
    entry.last_block = 0;
    entry.losses = -1;
    entry.locked_check = 0;
    return entry;
  endfunction

  // Expected lane bus for a block that the lane takes at the right alignment
  function automatic int present(int index);
    entry_t entry;
    entry = blank_entry();
    entry.block = index;
    entry.control = (blocks[index].kind != KIND_DATA);
    entry.ordered_set = (blocks[index].kind == KIND_SYNC);
    entry.data = blocks[index].data;
    if (blocks[index].kind == KIND_SYNC)
      receiver_synced = 1;
    if (!entry.control && !receiver_synced)
      return -1;
    expected.push_back(entry);
    return expected.size() - 1;
  endfunction

  function automatic int emit_present(block_kind_e kind);
    return present(emit(kind));
  endfunction

  function automatic int saturated(int losses);
    return (losses > 255) ? 255 : losses;
  endfunction

  function automatic longint word_of(longint bit_index);
    return bit_index / WORD_BITS;
  endfunction

  // Data after a relock: SYNC, then data checked against the transmitter
  function automatic void resume_data(int count);
    int last;
    void'(emit_present(KIND_SYNC));
    for (int n = 0; n < count; n++)
      last = emit_present((n == 1) ? KIND_CONTROL : KIND_DATA);
    expected[last].locked_check = 1;
  endfunction

  // Bit slip: the last block before it is d bits longer, so every later block sits d bits further on. The old
  // alignment then reads a bad header in every block. Blocks up to the bad limit less one are still written as
  // data, the next one loses lock, and the new alignment locks on the header that gives it lock_count good
  // headers, or on the first one checked after the loss (a header is checked in the lane cycle in which its word
  // is the oldest of the window). The block after that header is the first one written.
  function automatic void slip(int d);
    int          last;
    int          first_new;
    int          relock;
    int          hold_entry;
    int          marker;
    longint      old_start;
    longint      new_start;
    longint      loss_position;
    logic [22:0] receiver_state;
    bit          hold;
    entry_t      entry;

    hold = (bad_effective <= HOLD_LIMIT);
    void'(emit_present(KIND_SYNC));
    void'(emit_present(KIND_DATA));
    void'(emit_present(KIND_CONTROL));
    void'(emit_present(KIND_DATA));
    last = emit(KIND_DATA, d);
    hold_entry = present(last);
    receiver_state = transmit;

    old_start = blocks[last].start;
    new_start = old_start + BLOCK_BITS + d;
    first_new = last + 1;
    loss_position = old_start + longint'(BLOCK_BITS) * bad_effective;
    loss_words.push_back(word_of(loss_position));
    relock = lock_effective - 1;
    while (word_of(new_start + longint'(BLOCK_BITS) * relock) < word_of(loss_position))
      relock++;

    // Hunt over both header kinds, with control blocks around the relock so that it can be seen
    for (int j = 0; j <= relock + 3; j++)
      void'(emit(((j >= relock - 1) || (draw() & 1)) ? KIND_CONTROL : KIND_DATA));

    // Blocks cut at the old alignment
    for (int i = 1; i < bad_effective; i++) begin
      logic [127:0] payload;
      longint       position;
      position = old_start + longint'(BLOCK_BITS) * i;
      for (int b = 0; b < 128; b++)
        payload[b] = line[position + 4 + b];
      entry = blank_entry();
      entry.data = scramble(receiver_state, payload);
      expected.push_back(entry);
    end

    entry = blank_entry();
    entry.kind = ENTRY_RELOCK;
    entry.block = first_new + relock + 1;
    expected.push_back(entry);
    marker = expected.size() - 1;
    expected_losses++;

    receiver_synced = 0;
    for (int j = relock + 1; j <= relock + 3; j++)
      void'(present(first_new + j));
    expected[marker + 1].losses = saturated(expected_losses);
    resume_data(4);

    if (hold) begin
      expected[hold_entry].hold = 1;
      expected[hold_entry].resume_word = word_of(blocks[first_new + relock + 3].start + BLOCK_BITS) + 8;
      expected[hold_entry].resume_entry = marker;
    end
  endfunction

  // Restart by ctl_restart (with new settings) or by a stopped lane_rclk. The first block written after the
  // restart lies in a window of blocks. The pulse follows the first word of block "first" by at least 2.35 ns and
  // takes two core registers to raise the request. The lane then needs two edges for the request synchronizer,
  // two for request_seen and the acknowledge, at least one core cycle for the acknowledge synchronizer and two
  // more lane edges before the clear falls, so no header before block first + 2 is counted. The lane therefore
  // writes no block before first + 2 + lock_count (early_blocks = 2), and the latest edge of the window is loose.
  function automatic void restart(action_e action, int gap, logic [3:0] lock_setting, logic [3:0] bad_setting,
                                  int early_blocks, int late_blocks);
    int     hold_entry;
    int     first;
    int     marker;
    int     last;
    entry_t entry;

    hold_entry = emit_present(KIND_DATA);
    void'(emit_present(KIND_DATA));
    first = emit(KIND_CONTROL);
    blocks[first].action = action;
    blocks[first].gap = gap;
    blocks[first].lock_setting = lock_setting;
    blocks[first].bad_limit_setting = bad_setting;
    lock_effective = effective(lock_setting);
    bad_effective = effective(bad_setting);
    for (int j = 1; j <= lock_effective + early_blocks + late_blocks + 6; j++)
      last = emit(KIND_CONTROL);

    entry = blank_entry();
    entry.kind = ENTRY_RESTART;
    entry.first_block = first + lock_effective + early_blocks;
    entry.last_block = first + lock_effective + early_blocks + late_blocks;
    expected_losses++;
    entry.losses = saturated(expected_losses);
    expected.push_back(entry);
    marker = expected.size() - 1;

    receiver_synced = 0;
    for (int j = first; j <= last; j++)
      void'(present(j));
    resume_data(4);

    expected[hold_entry].hold = 1;
    expected[hold_entry].resume_word = word_of(blocks[entry.last_block + 1].start) + 8;
    expected[hold_entry].resume_entry = marker;
  endfunction

  function automatic void steady(int count);
    for (int n = 0; n < count; n++) begin
      if (n % 40 == 0)
        void'(emit_present(KIND_SYNC));
      else
        void'(emit_present((draw() % 5 == 0) ? KIND_CONTROL : KIND_DATA));
    end
  endfunction

  // Line driver
  // phy_data changes 300 ps after lane_rclk rises. A gap stops lane_rclk with its last rise and the next one
  // on falling core_clk edges, so the gap is an exact number of core cycles.
  longint words_sent;
  int     action_block;
  bit     restart_now;
  logic [3:0] restart_lock;
  logic [3:0] restart_bad;
  bit     lane_clock_run;
  longint gap_rise_cycle;
  int     gap_length;
  bit     present_must_hold;
  bit     restart_pulse_due;

  function automatic void drive_word();
    logic [65:0] word;
    while (line.size() < (words_sent + 1) * WORD_BITS)
      void'(emit_present(KIND_DATA));
    for (int b = 0; b < WORD_BITS; b++)
      word[b] = line[words_sent * WORD_BITS + b];
    phy_data = word;
    words_sent++;
  endfunction

  task automatic lane_cycle();
    lane_rclk = 1'b1;
    lane_rise(cycle);
    #0.3;
    drive_word();
    #(LANE_PERIOD / 2 - 0.3);
    lane_rclk = 1'b0;
    #(LANE_PERIOD / 2);
  endtask

  task automatic stopped_clock(int length);
    @(negedge core_clk);
    lane_rclk = 1'b1;
    lane_rise(cycle);
    gap_rise_cycle = cycle;
    gap_length = length;
    if (length >= 33)
      expect_fall(cycle + 37, cycle + 37, $sformatf("a %0d-cycle lane_rclk gap", length));
    #0.3;
    drive_word();
    lane_rclk = 1'b0;
    repeat (length) @(negedge core_clk);
    lane_rclk = 1'b1;
    lane_rise(cycle);
    #0.3;
    drive_word();
    #(LANE_PERIOD / 2 - 0.3);
    lane_rclk = 1'b0;
    #(LANE_PERIOD / 2);
  endtask

  initial begin
    wait (lane_clock_run);
    forever begin
      lane_cycle();
      while (action_block < blocks.size() && blocks[action_block].start < words_sent * WORD_BITS) begin
        if (blocks[action_block].action == ACTION_RESTART) begin
          repeat (blocks[action_block].gap) lane_cycle();
          restart_lock = blocks[action_block].lock_setting;
          restart_bad = blocks[action_block].bad_limit_setting;
          restart_now = 1;
        end
        else if (blocks[action_block].action == ACTION_GAP) begin
          if (blocks[action_block].gap <= 32)
            present_must_hold = 1;
          stopped_clock(blocks[action_block].gap);
          repeat (4) lane_cycle();
          present_must_hold = 0;
        end
        action_block++;
      end
    end
  end

  // Clocks and core-side controls
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Settings reach the pins a cycle before the one-cycle request
  always @(negedge core_clk) begin
    ctl_restart <= 1'b0;
    if (restart_pulse_due) begin
      ctl_restart <= 1'b1;
      restart_pulse_due = 0;
      expect_fall(cycle + 3, cycle + 3, "ctl_restart");
    end
    else if (restart_now) begin
      restart_now = 0;
      ctl_lock_count <= restart_lock;
      ctl_bad_limit <= restart_bad;
      restart_pulse_due = 1;
    end
  end

  // Time since reset: the lane registers core_rst_n at its pin, so its timestamp counter leaves reset one edge
  // after the pin register first takes core_rst_n high, and counts from 0 from there.
  longint reset_edge;
  function automatic longint now_time();
    return cycle - reset_edge;
  endfunction

  // Clock-present and status monitors
  always @(negedge core_clk) begin
    if (timing_started && present_must_hold && !sts_clock_present)
      fail_now($sformatf("sts_clock_present fell in a %0d-cycle lane_rclk gap", gap_length));
    if (timing_started && sts_overflow && !overflow_allowed)
      fail_now($sformatf("sts_overflow set, pace %0d entry %0d pause %0d", pace, entry_index, pause));
  end

  // The rise of lane_rclk at a falling core_clk edge in cycle n reaches toggle_synced at edge n + 2. The detector
  // drops sts_clock_present at the 33rd edge after that without a change, so rises 32 cycles apart keep the lane
  // running, rises 33 cycles apart drop it at edge n + 35 and restart the lane.
  int present_falls;
  bit overflow_allowed;
  always @(negedge core_clk) begin
    if (timing_started && gap_length >= 33 && gap_rise_cycle > 0) begin
      if (cycle == gap_rise_cycle + 34 && !sts_clock_present)
        fail_now($sformatf("sts_clock_present fell early in a %0d-cycle gap", gap_length));
      if (cycle == gap_rise_cycle + 35) begin
        if (sts_clock_present)
          fail_now($sformatf("sts_clock_present still high 33 cycles into a %0d-cycle gap", gap_length));
        present_falls++;
        gap_rise_cycle = 0;
      end
    end
  end

  // blk_locked, cycle by cycle
  // The lock level falls at the lane_rclk edge that registers the word three after the losing header's word, then
  // crosses two synchronizer flops and the output register: blk_locked falls at the third core edge after that lane
  // edge, or at the fourth if the first flop just misses it. ctl_restart needs two core registers to raise the
  // request, so blk_locked falls at the third edge after the pulse. A lost clock drops sts_clock_present 35 edges
  // after the last rise, the restart is pending one edge later and blk_locked falls one edge after that.
  // After a lock, blk_locked stays low until the first SYNC block of that lock has been written into the deskew
  // buffer. It rises at that block's blk_time + 2 at the earliest and by the cycle in which the block is at the
  // head, and then stays high until the next of these events.
  typedef enum int {LOCK_HIGH, LOCK_FALLING, LOCK_LOW, LOCK_RISEN} lock_state_e;
  lock_state_e lock_state = LOCK_LOW;
  bit          lock_watch;
  longint      fall_first[$];
  longint      fall_last[$];
  string       fall_cause[$];
  longint      rise_time;
  bit          sync_due = 1;
  int          rises_checked;
  longint      lane_rises;

  function automatic void expect_fall(longint first, longint last, string cause);
    fall_first.push_back(first);
    fall_last.push_back(last);
    fall_cause.push_back(cause);
  endfunction

  // A lane_rclk rise: the edge that registers the word of a losing header three words back starts a fall
  function automatic void lane_rise(longint core_cycle);
    if (loss_words.size() > 0 && lane_rises == loss_words[0] + 4) begin
      void'(loss_words.pop_front());
      expect_fall(core_cycle + 3, core_cycle + 4, "a lock loss after a slip");
    end
    lane_rises++;
  endfunction

  function automatic void watch_lock();
    if (!lock_watch)
      return;
    if (fall_first.size() > 0 && cycle >= fall_first[0] && (lock_state == LOCK_HIGH || lock_state == LOCK_RISEN))
      lock_state = LOCK_FALLING;
    case (lock_state)
      LOCK_HIGH:
        if (!blk_locked)
          fail_now("blk_locked fell with no loss of lock, restart or lost clock due");
      LOCK_FALLING: begin
        if (!blk_locked) begin
          lock_state = LOCK_LOW;
          sync_due = 1;
          void'(fall_first.pop_front());
          void'(fall_last.pop_front());
          void'(fall_cause.pop_front());
        end
        else if (cycle >= fall_last[0])
          fail_now($sformatf("blk_locked still high %0d cycles after %s was due to drop it", cycle - fall_first[0] + 1,
                             fall_cause[0]));
      end
      LOCK_LOW: begin
        // a disturbance that finds the lane already low adds nothing
        while (fall_first.size() > 0 && cycle >= fall_first[0]) begin
          void'(fall_first.pop_front());
          void'(fall_last.pop_front());
          void'(fall_cause.pop_front());
        end
        if (blk_locked) begin
          lock_state = LOCK_RISEN;
          rise_time = now_time();
        end
      end
      LOCK_RISEN:
        if (!blk_locked)
          fail_now("blk_locked fell again before the first SYNC block of the lock reached the head");
    endcase
  endfunction

  // The first SYNC block of a lock at the head: blk_locked must have risen at blk_time + 2 or later, and by now
  function automatic void check_lock_rise();
    if (!lock_watch || !sync_due)
      return;
    sync_due = 0;
    if (lock_state != LOCK_RISEN)
      fail_now($sformatf("blk_locked low with the first SYNC block of the lock at the head (blk_time %0d, time %0d)",
                         blk_time, now_time()));
    if (rise_time < longint'(blk_time) + 2)
      fail_now($sformatf("blk_locked rose at time %0d, before the first SYNC block of the lock (blk_time %0d) %s",
                         rise_time, blk_time, "could reach the head"));
    lock_state = LOCK_HIGH;
    rises_checked++;
  endfunction

  // Lane bus consumer
  // A head is fresh two cycles after a pop. pace 0 pops every fresh head (the fastest rate at which every block
  // is seen), pace 1 adds random pauses, pace 2 long pauses that fill the deskew buffer and then two pops in
  // consecutive cycles, which must remove two blocks.
  int      entry_index;
  int      entry_end;
  int      pace;
  bit      loose;
  int      since_pop = 2;
  int      pause;
  bit      was_valid;
  bit      double_pop;
  longint  last_time;
  int      blocks_checked;
  int      exact_times;
  bit      double_ready;
  int      doubles;
  int      pops_since_pause;

  function automatic string describe_head();
    return $sformatf("valid %0d control %0d ordered set %0d data %h time %0d", blk_valid, blk_control,
                     blk_ordered_set, blk_data, blk_time);
  endfunction

  function automatic void check_head(entry_t entry);
    if (!blk_valid || blk_control !== entry.control || blk_ordered_set !== entry.ordered_set
        || blk_data !== entry.data)
    begin
      if (entry.block >= 0)
        $display("block %0d line payload %h", entry.block, blocks[entry.block].payload);
      fail_now($sformatf("entry %0d (block %0d): expected control %0d ordered set %0d data %h, got %s",
                         entry_index, entry.block, entry.control, entry.ordered_set, entry.data,
                         describe_head()));
    end
    if (entry.ordered_set)
      check_lock_rise();
    if (entry.losses >= 0 && sts_lock_losses != 8'(entry.losses))
      fail_now($sformatf("sts_lock_losses %0d, expected %0d", sts_lock_losses, entry.losses));
    if (entry.locked_check && !blk_locked)
      fail_now("blk_locked low while data flows after a SYNC");
    if (blk_time <= last_time)
      fail_now($sformatf("blk_time %0d not after the previous block's %0d", blk_time, last_time));
    if (longint'(blk_time) > now_time() - 2)
      fail_now($sformatf("blk_time %0d later than two cycles before it is seen (%0d)", blk_time, now_time()));
    last_time = blk_time;
    blocks_checked++;
  endfunction

  function automatic int find_restart_head(entry_t marker);
    for (int n = entry_index + 1; n < expected.size() && expected[n].block <= marker.last_block; n++)
      if (expected[n].kind == ENTRY_BLOCK && expected[n].block >= marker.first_block
          && blk_valid && blk_control && blk_data === expected[n].data)
        return n;
    return -1;
  endfunction

  always @(negedge core_clk) begin
    desk_pop <= 1'b0;
    if (timing_started) begin
      watch_lock();

      // Exact time of a block that enters an empty buffer: written in cycle C2 and shown two cycles later
      if (blk_valid && !was_valid) begin
        if (longint'(blk_time) != now_time() - 2)
          fail_now($sformatf("blk_time %0d for a block first seen at time %0d, expected %0d", blk_time,
                             now_time(), now_time() - 2));
        exact_times++;
      end
      was_valid = blk_valid;

      if (since_pop < 2)
        since_pop++;

      if (double_pop) begin
        double_pop = 0;
        desk_pop <= 1'b1;
        since_pop = 0;
        entry_index++;
        doubles++;
      end
      else if (pause > 0)
        pause--;
      else if (loose) begin
        if (blk_valid && since_pop >= 2) begin
          desk_pop <= 1'b1;
          since_pop = 0;
        end
      end
      else if (entry_index < entry_end && since_pop >= 2) begin
        entry_t entry;
        entry = expected[entry_index];
        if (entry.kind == ENTRY_RELOCK)
          entry_index++;
        else if (entry.kind == ENTRY_RESTART) begin
          if (blk_valid) begin
            int found;
            found = find_restart_head(entry);
            if (found < 0)
              fail_now($sformatf("first block after a restart is not a control block of blocks %0d to %0d: %s",
                                 entry.first_block, entry.last_block, describe_head()));
            if (sts_lock_losses != 8'(entry.losses))
              fail_now($sformatf("sts_lock_losses %0d after a restart, expected %0d", sts_lock_losses,
                                 entry.losses));
            if (trace)
              $display("[%0d] relock after restart at block %0d, window %0d to %0d", cycle, expected[found].block,
                       entry.first_block, entry.last_block);
            entry_index = found;
            last_time = 0;
          end
        end
        else if (entry.hold) begin
          if (words_sent >= entry.resume_word)
            entry_index = entry.resume_entry;
        end
        else if (blk_valid) begin
          check_head(entry);
          desk_pop <= 1'b1;
          since_pop = 0;
          entry_index++;
          pops_since_pause++;
          if (double_ready) begin
            double_pop = 1;
            double_ready = 0;
          end
          else if (pace == 1 && draw() % 4 == 0)
            pause = draw() % 24;
          else if (pace == 2 && pops_since_pause > 24 && draw() % 4 == 0) begin
            pops_since_pause = 0;
            pause = 64 + draw() % 8;
            double_ready = 1;
          end
        end
      end
    end
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    forever begin
      @(posedge core_clk);
      if (cycle > limit)
        fail_now($sformatf("watchdog: entry %0d of %0d after %0d cycles", entry_index, entry_end, cycle));
    end
  end

  // Test plans
  function automatic void plan_start(logic [3:0] lock_setting, logic [3:0] bad_setting);
    entry_t entry;
    int     last;
    ctl_lock_count = lock_setting;
    ctl_bad_limit = bad_setting;
    restart_lock = lock_setting;
    restart_bad = bad_setting;
    lock_effective = effective(lock_setting);
    bad_effective = effective(bad_setting);
    for (int j = 0; j < 48; j++)
      last = emit(KIND_CONTROL);
    entry = blank_entry();
    entry.kind = ENTRY_RESTART;
    entry.first_block = lock_effective;
    entry.last_block = last;
    entry.losses = 0;
    expected.push_back(entry);
    receiver_synced = 0;
    for (int j = 0; j <= last; j++)
      void'(present(j));
    resume_data(4);
  endfunction

  function automatic void plan_restart(action_e action, int gap, logic [3:0] lock_setting, logic [3:0] bad_setting,
                                       int early_blocks, int late_blocks);
    restart(action, gap, lock_setting, bad_setting, early_blocks, late_blocks);
  endfunction

  // Overflow: the FIFO and the deskew buffer hold 16 blocks between them, so with no pops nothing is lost for 12
  // block times, and after 32 a block has been lost at the full FIFO and sts_overflow is set. It stays set when
  // pops resume, reads 0 once a restart is pending, and stays 0 after the restart while every block is popped.
  task automatic overflow_check();
    steady(400);
    loose = 1;
    repeat (300) @(negedge core_clk);
    if (!blk_locked)
      fail_now("lane not locked before the overflow check");
    overflow_allowed = 1;
    loose = 0;
    repeat (84) @(negedge core_clk);
    if (sts_overflow)
      fail_now("sts_overflow set within 12 block times of the last pop");
    repeat (140) @(negedge core_clk);
    if (!sts_overflow)
      fail_now("sts_overflow still clear 32 block times after the last pop");
    loose = 1;
    repeat (200) @(negedge core_clk);
    if (!sts_overflow)
      fail_now("sts_overflow fell without a restart");
    restart_now = 1;
    repeat (30) @(negedge core_clk);
    if (sts_overflow)
      fail_now("sts_overflow still set 30 cycles after ctl_restart");
    overflow_allowed = 0;
    repeat (600) @(negedge core_clk);
    if (!blk_locked)
      fail_now("lane not locked again after the restart that cleared the overflow");
  endtask

  // Two ctl_restart pulses close together, the first with a lock count of 1 and the second with 0 (16), the
  // second from 1 to 40 cycles after the first, so that it falls into every phase of the first handshake. A cause
  // seen while a handshake runs makes it run one more full round, which takes the second lock count into use.
  // On a line of control blocks the first block on the bus then comes no earlier than 18 blocks after the
  // second pulse less one block and 2.35 ns (block n + 2 + lock count), about 120 cycles: we allow 110. Had the
  // lane kept a lock count of 1, it would show a block about 60 cycles after the pulse.
  task automatic second_round_check();
    longint pulse_cycle;
    longint start;
    for (int j = 0; j < 3000; j++)
      void'(emit(KIND_CONTROL));
    loose = 1;
    repeat (300) @(negedge core_clk);
    for (int delay = 1; delay <= 40; delay++) begin
      restart_lock = 4'd1;
      restart_bad = 4'd4;
      restart_now = 1;
      @(posedge ctl_restart);
      repeat (delay) @(negedge core_clk);
      restart_lock = 4'd0;
      restart_now = 1;
      @(posedge ctl_restart);
      pulse_cycle = cycle;
      repeat (6) @(negedge core_clk);
      while (cycle < pulse_cycle + 110) begin
        if (blk_valid)
          fail_now($sformatf("block on the bus %0d cycles after a second ctl_restart %0d cycles behind the first",
                             cycle - pulse_cycle, delay));
        @(negedge core_clk);
      end
      start = cycle;
      while (!blk_valid) begin
        if (cycle - start > 1000)
          fail_now($sformatf("no block on the bus after two restarts %0d cycles apart", delay));
        @(negedge core_clk);
      end
      if (trace)
        $display("[%0d] restarts %0d cycles apart: first block %0d cycles after the second", cycle, delay,
                 cycle - pulse_cycle);
      repeat (20) @(negedge core_clk);
    end
  endtask

  task automatic run_plan();
    entry_end = expected.size();
    wait (entry_index >= entry_end);
    repeat (20) @(posedge core_clk);
    lock_watch = 0;
    if (rises_checked == 0)
      fail_now("no rise of blk_locked was checked");
  endtask

  task automatic start_clocks();
    lane_clock_run = 1;
    repeat (12) @(posedge core_clk);
    lane_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_edge = cycle + 1;
    timing_started = 1;
    lock_watch = 1;
  endtask

  initial begin
    test_name = "sweep";
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    transmit = SCRAMBLER_SEED;
    recent = 3'b010;

    case (test_name)
      // Every alignment, default settings, each relock by loss and by restart
      "sweep": begin
        plan_start(4'd8, 4'd4);
        for (int step = 0; step < 132; step++) begin
          slip(7);
          plan_restart(ACTION_RESTART, 0, 4'd8, 4'd4, 2, 6);
          plan_restart(ACTION_RESTART, 1, 4'd8, 4'd4, 2, 6);
        end
      end

      // Other lock counts and bad limits, taken into use by ctl_restart
      "settings": begin
        logic [3:0] lock_settings [7] = '{4'd3, 4'd1, 4'd0, 4'd2, 4'd5, 4'd15, 4'd6};
        logic [3:0] bad_settings [7] = '{4'd2, 4'd1, 4'd5, 4'd6, 4'd0, 4'd3, 4'd9};
        plan_start(lock_settings[0], bad_settings[0]);
        for (int s = 0; s < 7; s++) begin
          if (s > 0)
            plan_restart(ACTION_RESTART, s % 2, lock_settings[s], bad_settings[s], 2, 6);
          for (int step = 0; step < 19; step++)
            slip(1 + (step * 37 + s * 11) % 131);
        end
      end

      // lane_rclk gaps on both sides of the 32-cycle timeout
      "clock": begin
        int gaps [6] = '{30, 31, 32, 33, 34, 32};
        plan_start(4'd8, 4'd4);
        foreach (gaps[g]) begin
          steady(12);
          if (gaps[g] <= 32) begin
            int block;
            block = emit_present(KIND_DATA);
            blocks[block].action = ACTION_GAP;
            blocks[block].gap = gaps[g];
            steady(12);
          end
          else
            plan_restart(ACTION_GAP, gaps[g], 4'd8, 4'd4, 0, 10);
        end
        steady(10);
      end

      // Pops at the fastest rate, with pauses and with consecutive pops, then no pops until the FIFO overflows
      "fifo": begin
        plan_start(4'd8, 4'd4);
        steady(1200);
      end

      // Lock losses saturate at 255
      "losses": begin
        plan_start(4'd1, 4'd4);
        steady(20);
      end

      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    start_clocks();

    if (test_name == "fifo") begin
      entry_end = expected.size();
      fork
        begin
          wait (entry_index >= 300);
          pace = 1;
          wait (entry_index >= 600);
          pace = 2;
          wait (entry_index >= 1100);
          pace = 0;
        end
      join_none
      run_plan();
      overflow_check();
    end
    else if (test_name == "losses") begin
      run_plan();
      loose = 1;
      for (int n = 1; n <= 262; n++) begin
        restart_now = 1;
        repeat (100) @(negedge core_clk);
        if (sts_lock_losses != 8'((n > 255) ? 255 : n))
          fail_now($sformatf("sts_lock_losses %0d after %0d restarts while locked", sts_lock_losses, n));
      end
    end
    else if (test_name == "settings") begin
      run_plan();
      second_round_check();
    end
    else
      run_plan();

    if (test_name == "clock" && present_falls != 2)
      fail_now($sformatf("sts_clock_present fell in %0d gaps, expected 2", present_falls));

    $display("checked %0d blocks (%0d exact arrival times, %0d double pops), %0d rises of blk_locked, %0d lock %s",
             blocks_checked, exact_times, doubles, rises_checked, sts_lock_losses,
             $sformatf("losses, %0d cycles", cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
