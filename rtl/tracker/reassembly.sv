// Reassembly buffer of one stream. The extractor writes every data fragment into the SRAM as it
// arrives, and the state pipeline later decides in stream order whether each one is kept. Kept
// fragments of the open tunneled packet are listed in a fragment queue that is rolled back on an
// abort and committed at EOP together with a record descriptor. Committed records are read back
// one entry per free SRAM cycle into a three-entry buffer, and the capture formatter builds the
// record header from the descriptor while it takes the entries. Each fragment is stored in
// consecutive entries at the allocation pointer, which moves past any held fragment in its way,
// so entries freed behind a held fragment are used again on the pointer's next round.
module reassembly #(
  parameter int STREAM = 0,
  // both depths must be powers of two, at least 2
  parameter int FRAGMENT_DEPTH = 8,
  parameter int RECORD_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // write port from the extractor
  output logic [8:0]   ram_free,
  input  logic         frag_alloc,
  input  logic [4:0]   frag_alloc_entries,
  input  logic         frag_wr_valid,
  input  logic [127:0] frag_wr_data,

  // decision port from the state pipeline
  input  logic         dec_valid,
  input  logic [1:0]   dec_stream,
  input  logic         dec_keep,
  input  logic         dec_sop,
  input  logic         dec_eop,
  input  logic [6:0]   dec_path,
  input  logic         dec_stored,
  input  logic [6:0]   dec_dwords,
  input  logic [47:0]  dec_time,
  input  logic         dec_abort_before,

  output logic         abort_pulse,

  // head record and entry buffer to the capture formatter
  output logic [47:0]  head_time,
  output logic [6:0]   head_path,
  output logic [7:0]   head_fragments,
  output logic [10:0]  head_body,
  output logic [255:0] entry_data,
  output logic [1:0]   entry_valid,
  output logic [3:0]   entry_count,
  output logic [1:0]   entry_end,
  output logic         entry_ready,
  input  logic [1:0]   entry_take
);

  localparam int FRAGMENT_BITS = $clog2(FRAGMENT_DEPTH);
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);

  typedef struct packed {
    logic [7:0] start;
    logic [4:0] entries;
    logic [1:0] last_count;
    logic       record_end;
  } fragment_t;

  typedef struct packed {
    logic [47:0] time_stamp;
    logic [6:0]  path;
    logic [7:0]  fragments;
    logic [10:0] body_dwords;
  } record_t;

  // decision register
  logic        decision_valid;
  logic        decision_keep;
  logic        decision_sop;
  logic        decision_eop;
  logic [6:0]  decision_path;
  logic        decision_stored;
  logic [6:0]  decision_dwords;
  logic        decision_abort_before;
  logic [4:0]  decision_entries;
  logic [1:0]  decision_last_count;
  logic        this_stream;

  assign this_stream = dec_valid && dec_stream == 2'(STREAM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= this_stream;
    end
  end

  always_ff @(posedge clk) begin
    decision_keep <= dec_keep;
    decision_sop <= dec_sop;
    decision_eop <= dec_eop;
    decision_path <= dec_path;
    decision_stored <= dec_stored;
    decision_dwords <= dec_dwords;
    decision_abort_before <= dec_abort_before;
    decision_entries <= dec_dwords[6:2] + 5'(dec_dwords[1:0] != 2'd0);
  end

  assign decision_last_count = 2'(decision_dwords - 7'd1);

  // packet time
  // The time is taken at the port for every kept SOP of this stream, one cycle ahead of the
  // decision. It then serves as the time of the open packet, because a kept SOP either opens
  // the next packet or aborts the open one.
  logic [47:0] packet_time;
  logic        time_clk;

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (this_stream && dec_keep && dec_sop),
    .test_enable (test_enable),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk) begin
    packet_time <= dec_time;
  end

  // open packet
  logic        open_valid;
  logic [6:0]  open_path;
  logic [7:0]  open_fragments;
  logic [10:0] open_body;

  // fragment queue, speculative beyond fragment_commit
  fragment_t [FRAGMENT_DEPTH-1:0]      fragment_queue;
  logic [FRAGMENT_BITS:0]              fragment_write;
  logic [FRAGMENT_BITS:0]              fragment_commit;
  logic [FRAGMENT_BITS:0]              fragment_read;
  fragment_t                           fragment_head;
  logic                                fragment_ready;
  logic [FRAGMENT_BITS:0]              fragment_used_write;
  logic [FRAGMENT_BITS:0]              fragment_used_commit;

  // record queue
  record_t [RECORD_DEPTH-1:0]          record_queue;
  logic [RECORD_BITS:0]                record_write;
  logic [RECORD_BITS:0]                record_read;
  logic [RECORD_BITS:0]                record_used;
  record_t                             record_head;

  // decision outcome
  logic                     still_open;
  logic                     opens;
  logic                     joins;
  logic                     queue_full;
  logic                     fragment_limit;
  logic                     push;
  logic                     record_full;
  logic                     keep_push;
  logic                     commit;
  logic                     lost;
  logic                     abort_event;
  logic                     reopen;
  logic [FRAGMENT_BITS:0]   push_index;
  logic [7:0]               record_fragments;
  logic [10:0]              record_body;

  assign fragment_used_write = fragment_write - fragment_read;
  assign fragment_used_commit = fragment_commit - fragment_read;
  assign record_used = record_write - record_read;

  assign still_open = open_valid && !decision_abort_before;
  assign opens = decision_keep && decision_sop;
  assign joins = decision_keep && !decision_sop && still_open && decision_path == open_path;
  assign queue_full = opens ? fragment_used_commit == (FRAGMENT_BITS + 1)'(FRAGMENT_DEPTH) : fragment_used_write == (FRAGMENT_BITS + 1)'(FRAGMENT_DEPTH);
  assign fragment_limit = joins && open_fragments == 8'd255;
  assign push = decision_valid && (opens || joins) && decision_stored && !queue_full && !fragment_limit;
  assign record_full = record_used == (RECORD_BITS + 1)'(RECORD_DEPTH);
  assign keep_push = push && !(decision_eop && record_full);
  assign commit = keep_push && decision_eop;
  assign lost = decision_valid && (opens || joins) && !keep_push;
  assign abort_event = lost || (decision_valid && open_valid && (decision_abort_before || opens));
  assign reopen = decision_valid && (opens || joins || decision_abort_before);
  assign push_index = opens ? fragment_commit : fragment_write;

  assign record_fragments = opens ? 8'd1 : open_fragments + 8'd1;
  assign record_body = opens ? 11'(decision_dwords) : open_body + 11'(decision_dwords);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= abort_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (reopen) begin
      open_valid <= keep_push && !decision_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      open_path <= decision_path;
      open_fragments <= record_fragments;
      open_body <= record_body;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_write <= '0;
      fragment_commit <= '0;
    end else begin
      if (reopen) begin
        fragment_write <= keep_push ? push_index + 1'b1 : fragment_commit;
      end
      if (commit) begin
        fragment_commit <= push_index + 1'b1;
      end
    end
  end

  // decided space
  // The pointers count entries in stream order and do not see skips. The decided address
  // follows the physical starts and takes a skip once every fragment allocated ahead of it
  // has been decided.
  logic [8:0] decide_pointer;
  logic [7:0] decide_address;
  logic [7:0] decide_start;
  logic       skip_pending;
  logic       skip_pending_next;
  logic [8:0] skip_mark;
  logic [7:0] skip_target;
  logic       skip_reached;

  assign skip_reached = skip_pending && decide_pointer == skip_mark;
  assign decide_start = skip_reached ? skip_target : decide_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_pointer <= '0;
      decide_address <= '0;
    end else if (decision_valid && decision_stored) begin
      decide_pointer <= decide_pointer + 9'(decision_entries);
      decide_address <= decide_start + 8'(decision_entries);
    end
  end

  // queue storage
  // Every slot is loaded through its own clock gate, so the slots need no load multiplexers.
  // The gates open on a wider condition than push and commit, which only ever loads a free
  // slot and keeps the opens and joins decode off the enables.
  logic [8:0] decision_stop;
  logic       slot_loads;
  logic       record_loads;

  assign decision_stop = decide_pointer + 9'(decision_entries);
  assign slot_loads = decision_valid && decision_keep && decision_stored && !queue_full;
  assign record_loads = decision_valid && decision_eop && !record_full;

  for (genvar slot = 0; slot < FRAGMENT_DEPTH; slot++) begin : g_fragment_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_loads && push_index[FRAGMENT_BITS-1:0] == FRAGMENT_BITS'(slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    fragment_t value;

    always_ff @(posedge slot_clk) begin
      value <= {decide_start, decision_entries, decision_last_count, decision_eop};
    end

    assign fragment_queue[slot] = value;
  end

  for (genvar slot = 0; slot < RECORD_DEPTH; slot++) begin : g_record_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_loads && record_write[RECORD_BITS-1:0] == RECORD_BITS'(slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    record_t value;

    always_ff @(posedge slot_clk) begin
      value <= {packet_time, decision_path, record_fragments, record_body};
    end

    assign record_queue[slot] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
    end else if (commit) begin
      record_write <= record_write + 1'b1;
    end
  end

  // extractor writes
  // A fragment's beats all come before the next allocation, so the write pointer and address
  // point at the new fragment whenever frag_alloc is high. A skip sends the first beat to the
  // target.
  logic [8:0] write_pointer;
  logic [7:0] write_address;
  logic [7:0] beat_address;
  logic       skip;
  logic [7:0] skip_end;

  assign beat_address = skip ? skip_end : write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_address <= '0;
    end else begin
      if (frag_wr_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      write_address <= beat_address + 8'(frag_wr_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
    end else begin
      skip_pending <= skip_pending_next;
    end
  end

  logic skip_clk;

  clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (skip),
    .test_enable (test_enable),
    .gated_clk   (skip_clk)
  );

  always_ff @(posedge skip_clk) begin
    skip_mark <= write_pointer;
    skip_target <= skip_end;
  end

  // readout sequencer
  logic       read_valid;
  logic [7:0] read_address;
  logic [4:0] read_left;
  logic       read_final;
  logic [1:0] read_last_count;
  logic       read_record_end;
  logic       record_start;
  logic       entry_last;
  logic [1:0] read_count;
  logic       fire;
  logic       load;
  logic       fetch_valid;
  logic       fetch_moves;

  // The queues are read through and-or multiplexers on one-hot copies of the read indices, which step with
  // the binary indices that the level arithmetic uses.
  logic [FRAGMENT_DEPTH-1:0] fragment_read_slot;

  always_comb begin
    fragment_head = '0;
    for (int slot = 0; slot < FRAGMENT_DEPTH; slot++) begin
      fragment_head = fragment_head | (fragment_queue[slot] & {$bits(fragment_t){fragment_read_slot[slot]}});
    end
  end
  assign fragment_ready = fragment_read != fragment_commit;

  assign entry_last = read_record_end && read_final;
  assign read_count = read_final ? read_last_count : 2'd3;

  // record fully written
  // A record is read out only once all its entries are in the SRAM, so the formatter never
  // waits on a record that is still arriving at line rate, and no entry is read before it is
  // written. Only the newest record can still be arriving, because the beats of a fragment
  // come before the next allocation, so one stop serves. The check is registered for the
  // record being read and for the one after it.
  logic [RECORD_BITS:0] record_reading;
  logic [RECORD_BITS:0] record_following;
  logic                 reading_written;
  logic                 following_written;
  logic                 reading_advanced;
  logic                 record_written;
  logic                 arriving;
  logic [8:0]           arriving_stop;

  logic [RECORD_DEPTH-1:0] reading_slot;
  logic [RECORD_DEPTH-1:0] following_slot;

  assign record_following = record_reading + 1'b1;
  assign following_slot = {reading_slot[RECORD_DEPTH-2:0], reading_slot[RECORD_DEPTH-1]};
  assign record_written = reading_advanced ? following_written : reading_written;

  // The write pointer steps by one entry at most, so it meets the stop of an arriving record and
  // an equality ends the wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else if (commit) begin
      arriving <= 9'(write_pointer - decision_stop) >= 9'd256;
    end else if (write_pointer == arriving_stop) begin
      arriving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      arriving_stop <= decision_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_reading <= '0;
      reading_slot <= RECORD_DEPTH'(1);
      reading_advanced <= 1'b0;
      reading_written <= 1'b0;
      following_written <= 1'b0;
    end else begin
      if (fire && entry_last) begin
        record_reading <= record_following;
        reading_slot <= following_slot;
      end
      reading_advanced <= fire && entry_last;
      reading_written <= !(arriving && record_following == record_write);
      following_written <= !(arriving && record_following + 1'b1 == record_write);
    end
  end

  // read request
  // The SRAM output holds its word until the next read, so it serves as a third buffer
  // entry. A read is issued only when that word is empty or moves into the entry buffer in
  // this cycle. The move depends on the formatter's take, so the take reaches the SRAM enable
  // in the same cycle.
  assign fire = read_valid && (record_written || !record_start) && !frag_wr_valid && (!fetch_valid || fetch_moves);
  assign load = fragment_ready && (!read_valid || (fire && read_final));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fragment_read <= '0;
      fragment_read_slot <= FRAGMENT_DEPTH'(1);
    end else if (load) begin
      read_valid <= 1'b1;
      fragment_read <= fragment_read + 1'b1;
      fragment_read_slot <= {fragment_read_slot[FRAGMENT_DEPTH-2:0], fragment_read_slot[FRAGMENT_DEPTH-1]};
    end else if (fire && read_final) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_address <= fragment_head.start;
      read_left <= fragment_head.entries;
      read_final <= fragment_head.entries == 5'd1;
      read_last_count <= fragment_head.last_count;
      read_record_end <= fragment_head.record_end;
    end else if (fire) begin
      read_address <= read_address + 8'd1;
      read_left <= read_left - 5'd1;
      read_final <= read_left == 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_start <= 1'b1;
    end else if (fire) begin
      record_start <= entry_last;
    end
  end

  // SRAM port, writes first
  // The extractor's write comes from its own registers and goes to the macro pins unregistered.
  logic [127:0] read_data;

  sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (frag_wr_valid || fire),
    .we_in   (frag_wr_valid),
    .addr_in (frag_wr_valid ? beat_address : read_address),
    .wd_in   (frag_wr_data),
    .rd_out  (read_data)
  );

  // word on the SRAM output
  logic [1:0] fetch_count;
  logic       fetch_end;
  logic       fetch_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fire || (fetch_valid && !fetch_moves);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      fetch_count <= read_count;
      fetch_end <= entry_last;
      fetch_first <= record_start;
    end
  end

  // entry buffer
  // Entry 0 is the oldest, and entries 0 and 1 are the front and back that the formatter sees. It
  // takes the front (take bit 0) and maybe the back too (bit 1), the other entries move down as many
  // places, and the word on the SRAM output fills the first free entry. With the buffer and the SRAM
  // output full, a record of four entries goes in two takes. Each entry loads through a clock gate and
  // an and-or multiplexer with one-hot selects. read_data comes late from the macro, so it reaches every
  // entry through a single gate.
  localparam int ENTRY_DEPTH = 3;

  typedef struct packed {
    logic [127:0] word;
    logic [1:0]   count;
    logic         record_end;
    logic         record_first;
  } entry_t;

  entry_t                   fetched;
  entry_t [ENTRY_DEPTH-1:0] entry;
  entry_t                   front;
  entry_t                   back;
  logic [ENTRY_DEPTH-1:0]   buffer_valid;
  logic [ENTRY_DEPTH+2:0]   held;
  logic [ENTRY_DEPTH-1:0]   buffer_next;

  assign fetched = {read_data, fetch_count, fetch_end, fetch_first};
  // held[i + 1] is entry i, with a full place below entry 0 and empty ones above the last
  assign held = {2'b00, buffer_valid, 1'b1};
  assign fetch_moves = fetch_valid && (entry_take[0] || !buffer_valid[ENTRY_DEPTH-1]);

  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    logic   from_fetch;
    entry_t moved;
    entry_t value;

    always_comb begin
      case (entry_take)
        2'b11:   buffer_next[i] = held[i+3] || (fetch_valid && held[i+2]);
        2'b01:   buffer_next[i] = held[i+2] || (fetch_valid && held[i+1]);
        default: buffer_next[i] = held[i+1] || (fetch_valid && held[i]);
      endcase
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_take[0] ? held[i+2] || fetch_valid : fetch_valid && held[i] && !held[i+1]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (i + 2 < ENTRY_DEPTH) begin : g_two
      logic from_next;
      logic from_after;
      assign from_fetch = entry_take[1] ? !held[i+3] : !(entry_take[0] && held[i+2]);
      assign from_after = !from_fetch && entry_take[1];
      assign from_next = !from_fetch && !entry_take[1];
      assign moved = (entry[i+2] & {$bits(entry_t){from_after}}) | (entry[i+1] & {$bits(entry_t){from_next}});
    end else if (i + 1 < ENTRY_DEPTH) begin : g_one
      assign moved = entry[i+1] & {$bits(entry_t){!from_fetch}};
      assign from_fetch = entry_take[1] || !(entry_take[0] && held[i+2]);
    end else begin : g_last
      assign moved = '0;
      assign from_fetch = 1'b1;
    end

    always_ff @(posedge entry_clk) begin
      value <= (fetched & {$bits(entry_t){from_fetch}}) | moved;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_next;
    end
  end

  assign front = entry[0];
  assign back = entry[1];
  assign entry_data = {back.word, front.word};
  assign entry_valid = buffer_valid[1:0];
  assign entry_count = {back.count, front.count};
  assign entry_end = {back.record_end, front.record_end};

  // A record can start when its first two entries are here or the first one ends it. The
  // word on the SRAM output counts, because it moves into a free entry at this edge.
  assign entry_ready = buffer_valid[0] && (front.record_end || buffer_valid[1] || fetch_valid);

  // head record
  // The formatter takes the header with the first entry of a record, which frees the
  // descriptor.
  logic [RECORD_DEPTH-1:0] record_read_slot;

  always_comb begin
    record_head = '0;
    for (int slot = 0; slot < RECORD_DEPTH; slot++) begin
      record_head = record_head | (record_queue[slot] & {$bits(record_t){record_read_slot[slot]}});
    end
  end
  assign head_time = record_head.time_stamp;
  assign head_path = record_head.path;
  assign head_fragments = record_head.fragments;
  assign head_body = record_head.body_dwords;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read <= '0;
      record_read_slot <= RECORD_DEPTH'(1);
    end else if (entry_take[0] && front.record_first) begin
      record_read <= record_read + 1'b1;
      record_read_slot <= {record_read_slot[RECORD_DEPTH-2:0], record_read_slot[RECORD_DEPTH-1]};
    end
  end

  // held space ahead
  // We look for the held entry nearest ahead of a fixed origin, one candidate per cycle in rounds
  // of ten: the oldest undecided entry first, the fragment queue slots, and the fragment in
  // readout last. A fragment only moves back along that order or is freed, and new allocations
  // lie behind the oldest undecided entry as seen from the origin, so no entry held at the end of
  // a round is nearer than the round's minimum. With nothing undecided the oldest undecided entry
  // is the allocation pointer itself, which bounds every run. The origin is the end of the gap in
  // front of the pointer, or the end of the held fragment there while the pointer is near it. A
  // pointer at the end of the gap with nothing undecided is 256 entries on, not 0. A skip that
  // waits implies an undecided fragment, and without one the undecided entries end at the pointer,
  // so they can start there only when there are none.
  localparam int ENTRY_MAX = 17;
  localparam int NEAR_RUN = 128;
  localparam int ROUND = FRAGMENT_DEPTH + 2;

  logic [ROUND-1:0] visit;
  logic             visit_none;
  logic [7:0]       visit_start;
  logic [4:0]       visit_entries;
  logic [FRAGMENT_BITS-1:0] visit_slot;
  logic [FRAGMENT_BITS-1:0] visit_age;
  logic [7:0]       origin;
  logic             restart;

  always_comb begin
    visit_none = visit[ROUND-1] && !read_valid;
    visit_start = (decide_start & {8{visit[0]}}) | (read_address & {8{visit[ROUND-1]}});
    visit_entries = read_left & {5{visit[ROUND-1]}};
    visit_slot = '0;
    for (int slot = 0; slot < FRAGMENT_DEPTH; slot++) begin
      visit_slot = visit_slot | (FRAGMENT_BITS'(slot) & {FRAGMENT_BITS{visit[slot+1]}});
      visit_start = visit_start | (fragment_queue[slot].start & {8{visit[slot+1]}});
      visit_entries = visit_entries | (fragment_queue[slot].entries & {5{visit[slot+1]}});
    end
    visit_age = visit_slot - fragment_read[FRAGMENT_BITS-1:0];
    visit_none = visit_none || (!visit[0] && !visit[ROUND-1] && !fragment_used_write[FRAGMENT_BITS] && visit_age >= fragment_used_write[FRAGMENT_BITS-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit <= ROUND'(1);
    end else begin
      visit <= restart ? ROUND'(1) : {visit[ROUND-2:0], visit[ROUND-1]};
    end
  end

  // visited candidate
  logic       seen_valid;
  logic       seen_first;
  logic       seen_last;
  logic [8:0] seen_distance;
  logic [7:0] seen_end;
  logic       seen_listed;
  logic [8:0] gap;
  logic       near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= !restart;
    end
  end

  always_ff @(posedge clk) begin
    seen_first <= visit[0];
    seen_last <= visit[ROUND-1];
    seen_distance <= {visit_none || (visit[0] && !near && gap == '0 && !skip_pending && decide_start == origin),
                      visit_start - origin};
    seen_end <= visit_start + 8'(visit_entries);
    seen_listed <= !visit[0];
  end

  // round minimum
  // The result is used from the registers in the cycle after the round.
  logic [8:0] run;
  logic [7:0] run_end;
  logic       run_listed;
  logic       run_done;

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (seen_valid && (seen_first || seen_distance < run)),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run <= seen_distance;
    run_end <= seen_end;
    run_listed <= seen_listed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= seen_valid && seen_last && !restart;
    end
  end

  // free runs and skips
  // gap is the free run in front of the allocation pointer and beyond the one behind the held
  // fragment there, both net of every allocation so far. Rounds from the end of the gap move it
  // on as entries are freed. Once two rounds in a row end at a listed fragment there and the gap
  // is less than NEAR_RUN, the pointer is near, and the rounds start at the end of that fragment
  // instead. The gap is then not searched again until the skip. A listed fragment less than
  // ENTRY_MAX entries further on joins the one passed, before beyond is first offered. Once
  // offered, beyond only grows until the skip, and ram_free offers it while it is the larger run.
  // A fragment larger than the gap goes to the skip end, and the rest of the gap waits for the
  // pointer's next round. Allocation takes at most one entry per cycle after the first fragment,
  // so NEAR_RUN covers about eight rounds.
  logic [4:0] allocated;
  logic [8:0] gap_kept;
  logic [8:0] gap_next;
  logic [7:0] beyond;
  logic       beyond_valid;
  logic       beyond_valid_next;
  logic       beyond_larger;
  logic       offered_next;
  logic       near_next;
  logic       grow;
  logic       still;
  logic       approach;
  logic       extend;
  logic       settle;

  assign allocated = frag_alloc ? frag_alloc_entries : 5'd0;
  assign skip = frag_alloc && near && beyond_valid && !skip_pending && 9'(frag_alloc_entries) > gap;
  assign skip_end = origin;
  assign grow = run_done && !near && run != '0;
  assign approach = run_done && !near && still && run == '0 && run_listed && gap < 9'(NEAR_RUN);
  assign extend = run_done && near && !beyond_valid && run_listed && run < 9'(ENTRY_MAX);
  assign settle = run_done && near && !extend;
  assign restart = skip || grow || approach || extend;

  // both outcomes of the skip are worked out ahead of it, to keep the skip off the subtractions
  assign gap_kept = gap + (grow ? run : 9'd0) - 9'(allocated);
  assign gap_next = skip ? {1'b0, beyond - 8'(frag_alloc_entries)} : gap_kept;
  assign near_next = !skip && (near || approach);
  assign beyond_valid_next = near && !skip && (beyond_valid || settle);
  assign offered_next = near_next && beyond_valid_next && !skip_pending_next;
  assign skip_pending_next = skip || (skip_pending && !(skip_reached && decision_valid && decision_stored));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin <= '0;
      gap <= 9'd256;
      near <= 1'b0;
      still <= 1'b0;
      beyond_valid <= 1'b0;
      beyond_larger <= 1'b0;
      ram_free <= 9'd256;
    end else begin
      if (skip || grow) begin
        origin <= origin + (near ? beyond : run[7:0]);
      end else if (approach || extend) begin
        origin <= run_end;
      end
      gap <= gap_next;
      near <= near_next;
      beyond_valid <= beyond_valid_next;
      beyond_larger <= {1'b0, beyond} > gap;
      if (run_done) begin
        still <= !near && run == '0;
      end
      ram_free <= offered_next && beyond_valid && beyond_larger ? {1'b0, beyond} : gap_next;
    end
  end

  logic beyond_clk;

  clock_gate u_beyond_gate (
    .clk         (clk),
    .enable      (settle),
    .test_enable (test_enable),
    .gated_clk   (beyond_clk)
  );

  always_ff @(posedge beyond_clk) begin
    beyond <= run[7:0];
  end

endmodule
