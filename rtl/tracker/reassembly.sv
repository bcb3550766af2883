// Reassembly buffer of one stream. The extractor writes every data fragment into the SRAM as it
// arrives, and the state pipeline later decides in stream order whether each one is kept. Kept
// fragments of the open tunneled packet are listed in a fragment queue that is rolled back on an
// abort and committed at EOP together with a record descriptor. Committed records are read back
// one entry per free SRAM cycle into a two-entry buffer, and the capture formatter builds the
// record header from the descriptor while it takes the entries.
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
    logic [8:0] start;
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
  end

  assign decision_entries = decision_dwords[6:2] + 5'(decision_dwords[1:0] != 2'd0);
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
  logic                                fragment_pending;
  logic [FRAGMENT_BITS:0]              fragment_used_write;
  logic [FRAGMENT_BITS:0]              fragment_used_commit;

  // record queue
  record_t [RECORD_DEPTH-1:0]          record_queue;
  logic [RECORD_DEPTH-1:0][8:0]        record_stop;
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
  logic [8:0] decide_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_pointer <= '0;
    end else if (decision_valid && decision_stored) begin
      decide_pointer <= decide_pointer + 9'(decision_entries);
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
      value <= {decide_pointer, decision_entries, decision_last_count, decision_eop};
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

    record_t    value;
    logic [8:0] stop;

    always_ff @(posedge slot_clk) begin
      value <= {packet_time, decision_path, record_fragments, record_body};
      stop <= decision_stop;
    end

    assign record_queue[slot] = value;
    assign record_stop[slot] = stop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
    end else if (commit) begin
      record_write <= record_write + 1'b1;
    end
  end

  // extractor writes
  logic [8:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (frag_wr_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // readout sequencer
  logic       read_valid;
  logic [8:0] read_address;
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
  assign fragment_pending = fragment_read != fragment_write;

  assign entry_last = read_record_end && read_final;
  assign read_count = read_final ? read_last_count : 2'd3;

  // record fully written
  // A record is read out only once all its entries are in the SRAM, so the formatter never
  // waits on a record that is still arriving at line rate, and no entry is read before it is
  // written. The check is registered for the record being read and for the one after it.
  logic [RECORD_BITS:0] record_reading;
  logic [RECORD_BITS:0] record_following;
  logic [8:0]           reading_stop;
  logic [8:0]           following_stop;
  logic                 reading_written;
  logic                 following_written;
  logic                 reading_advanced;
  logic                 record_written;

  logic [RECORD_DEPTH-1:0] reading_slot;
  logic [RECORD_DEPTH-1:0] following_slot;

  assign record_following = record_reading + 1'b1;
  assign following_slot = {reading_slot[RECORD_DEPTH-2:0], reading_slot[RECORD_DEPTH-1]};

  always_comb begin
    reading_stop = '0;
    following_stop = '0;
    for (int slot = 0; slot < RECORD_DEPTH; slot++) begin
      reading_stop = reading_stop | (record_stop[slot] & {9{reading_slot[slot]}});
      following_stop = following_stop | (record_stop[slot] & {9{following_slot[slot]}});
    end
  end
  assign record_written = reading_advanced ? following_written : reading_written;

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
      reading_written <= 9'(write_pointer - reading_stop) < 9'd256;
      following_written <= 9'(write_pointer - following_stop) < 9'd256;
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
      read_address <= read_address + 9'd1;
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
    .addr_in (frag_wr_valid ? write_pointer[7:0] : read_address[7:0]),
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
  // The front entry is the oldest. The formatter takes the front entry (take bit 0) and maybe
  // the back one too (bit 1), and the buffer refills from the SRAM output in the same cycle.
  // Each entry loads through a clock gate.
  typedef struct packed {
    logic [127:0] word;
    logic [1:0]   count;
    logic         record_end;
    logic         record_first;
  } entry_t;

  entry_t     fetched;
  entry_t     front;
  entry_t     back;
  logic [1:0] buffer_valid;
  logic       keep_front;
  logic       shift_back;
  logic       keep_back;
  logic       front_clk;
  logic       back_clk;

  assign fetched = {read_data, fetch_count, fetch_end, fetch_first};
  assign keep_front = !entry_take[0] && buffer_valid[0];
  assign shift_back = entry_take == 2'b01 && buffer_valid[1];
  assign keep_back = !entry_take[0] && buffer_valid[1];
  assign fetch_moves = fetch_valid && !keep_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      buffer_valid[0] <= keep_front || shift_back || fetch_valid;
      buffer_valid[1] <= keep_back || ((keep_front || shift_back) && fetch_valid);
    end
  end

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (shift_back || (fetch_valid && !keep_front)),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (fetch_moves),
    .test_enable (test_enable),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= shift_back ? back : fetched;
  end

  always_ff @(posedge back_clk) begin
    back <= fetched;
  end

  assign entry_data = {back.word, front.word};
  assign entry_valid = buffer_valid;
  assign entry_count = {back.count, front.count};
  assign entry_end = {back.record_end, front.record_end};

  // A record can start when its first two entries are here or the first one ends it. The
  // word on the SRAM output counts, because it moves into a free back entry at this edge.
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

  // freed space
  // The tail is the oldest entry still needed: the next entry to read, else the first listed
  // fragment, else everything decided so far. It only moves forward.
  logic [8:0] tail_candidate;
  logic [8:0] tail_target;
  logic [8:0] tail;
  logic [8:0] released;

  assign tail_candidate = read_valid ? read_address : (fragment_pending ? fragment_head.start : decide_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_target <= '0;
      tail <= '0;
      released <= '0;
      ram_free <= 9'd256;
    end else begin
      tail_target <= tail_candidate;
      tail <= tail_target;
      released <= tail_target - tail;
      ram_free <= ram_free + released - (frag_alloc ? 9'(frag_alloc_entries) : 9'd0);
    end
  end

endmodule
