// Header extractor of one stream. A stream word is held in a word register while the next one waits on the lane
// bus, and a cursor takes one step per cycle on the held word: it jumps over idle dwords, checks and queues a
// header, or sends the next four dwords of a stored fragment to the reassembly memory. A header is parsed as soon
// as its own word is held and waits for the next word only when its first payload dword lies there. Nothing waits for the queue or the memory, so a header
// that finds the queue full is dropped.
module header_extractor
  import tracker_pkg::*;
#(
  parameter int  QUEUE_DEPTH = 8,
  localparam int LEVEL_BITS  = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,
  input  logic                  gen2_mode,

  // stream words, the word on the lane bus
  input  logic                  word_valid,
  input  stream_word_t          word,
  input  logic                  word_resync,
  input  logic                  word_lost,
  input  logic                  next_valid,
  output logic                  word_ready,

  // header queue
  input  logic [LEVEL_BITS-1:0] queue_level,
  output logic                  queue_push,
  output hdr_entry_t            queue_entry,

  // reassembly write port
  input  logic [8:0]            ram_free,
  output logic                  frag_alloc,
  output logic [4:0]            frag_alloc_entries,
  output logic                  frag_wr_valid,
  output logic [127:0]          frag_wr_data,

  // counter pulses
  output logic                  header_drop,
  output logic                  header_error
);

  localparam logic [31:0] FRAMING = 32'hF7FBFBFB;

  typedef enum logic [1:0] {
    HUNT,    // cursor on a dword that may start a header
    WALK,    // cursor inside a payload, a data fragment is stepped a beat at a time, others are skipped
    PACKET   // Gen 2x2 header packet in the window, its CRC is checked in this step
  } mode_t;

  // word register and the next word
  // The word under the cursor is held in the word register. The next word is not copied: it stays on the lane
  // bus until the bonder pops it, and next_valid says that the bus shows it (it is emitted into the word register
  // in the cycle after the cursor leaves the held word (advance), and the cursor rests in that cycle). The word
  // register loads through a clock gate and keeps stale data while empty, which no step reads: the cursor works
  // only while the register is held, and it reaches into the next word only while next_valid is high.
  logic                 held;
  logic [255:0]         held_data;
  logic [TIME_BITS-1:0] held_time;
  logic                 held_clk;
  logic                 advance;
  logic                 enter;
  logic                 enter_resync;
  logic                 enter_lost;

  assign word_ready = !held || advance;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= word.data;
    held_time <= word.time_stamp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= word_valid || (held && !advance);
    end
  end

  // A word that enters the register after a bond restart starts a new segment.
  assign enter = word_valid;
  assign enter_resync = word_resync;
  assign enter_lost = word_lost;

  // cursor state
  // A data fragment is always walked one beat of four dwords per step, and written only if it was stored, so that
  // the cursor does not depend on the queue or memory room. Other payloads are skipped a word at a time.
  mode_t      mode;
  logic [2:0] position;
  logic [7:0] cursor;
  logic [8:0] start;
  logic [6:0] count;
  logic       stepping;
  logic       writing;
  logic       cut;
  logic       abort_pending;

  // dwords of the cursor word
  logic [255:0] current;
  logic [7:0]   nonzero;
  logic [7:0]   framing;
  logic [7:0]   candidate;
  logic         here;
  logic [7:0]   later;
  logic [2:0]   later_position;

  assign current = held_data;

  for (genvar i = 0; i < 8; i++) begin : g_candidate
    assign nonzero[i] = |current[32*i +: 32];
    assign framing[i] = current[32*i +: 32] == FRAMING;
  end

  assign candidate = gen2_mode ? framing : nonzero;
  assign here = |(candidate & cursor);
  assign later = candidate & (8'hFE << position);

  always_comb begin
    later_position = '0;
    for (int i = 7; i >= 0; i--) begin
      if (later[i]) begin
        later_position = 3'(i);
      end
    end
  end

  // window
  // Four dwords from the cursor, or from the dword after the framing in Gen 2x2 mode (start), reaching into the
  // next word. Dwords of a next word that starts a new segment read as zero.
  logic [511:0] pair;
  logic [127:0] window;

  assign pair = {word.data, current};

  always_comb begin
    window = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 9; k++) begin
        if (start[k] && (k + j < 8 || !word_resync)) begin
          window[32*j +: 32] = window[32*j +: 32] | pair[32*(k+j) +: 32];
        end
      end
    end
  end

  // USB4 header under the cursor
  logic [31:0] header;
  logic [3:0]  header_pdf;
  logic [7:0]  header_length;
  logic        hec_ok;
  logic        whole_dword;
  logic        has_value;
  logic        is_data;
  logic [6:0]  fragment_end;
  logic [6:0]  fragment_dwords;
  logic [4:0]  fragment_entries;

  // The header dword has a mux of its own on the cursor word, so that the HEC does not wait for the window.
  always_comb begin
    header = '0;
    for (int i = 0; i < 8; i++) begin
      header = header | (current[32*i +: 32] & {32{cursor[i]}});
    end
  end

  assign header_pdf = header[31:28];
  assign header_length = header[15:8];
  // A header at dword 7 with a Length of 4 or more waits for the next word whether it carries a value or not,
  // which keeps the PDF decode off the cursor step.
  assign whole_dword = |header_length[7:2];
  assign is_data = header_pdf[3:2] == 2'b00;
  assign has_value = whole_dword && (header_pdf[3:2] == 2'b01 || (is_data && header_pdf[1]));

  hec_check u_hec (
    .header (header),
    .ok     (hec_ok)
  );

  // fragment_end = position + 1 + ceil(length/4) is the dword after the payload, counted from this word
  assign fragment_end = 7'(({5'd0, position, 2'b00} + {2'd0, header_length} + 10'd7) >> 2);
  assign fragment_dwords = 7'(({1'b0, header_length} + 9'd7) >> 2);
  assign fragment_entries = 5'(({1'b0, header_length} + 9'd19) >> 4);

  // Gen 2x2 header packet, checked from the window registered in the step that found the framing
  logic [127:0] beat_data;
  logic         beat_clk;
  logic         crc_ok;
  logic [4:0]   packet_type;
  logic         packet_data;
  logic         packet_grant;

  crc16_check u_crc (
    .hp0      (beat_data[31:0]),
    .hp1      (beat_data[63:32]),
    .hp2      (beat_data[95:64]),
    .expected (beat_data[111:96]),
    .ok       (crc_ok)
  );

  assign packet_type = beat_data[15:11];
  assign packet_data = packet_type == 5'd0;
  assign packet_grant = packet_type == 5'd1;

  // queue and memory room
  // A push is seen in queue_level at the next edge. The alloc of the previous cycle is not yet seen in ram_free,
  // so we count it.
  logic [4:0] entries;
  logic       queue_full;
  logic       room;

  assign entries = gen2_mode ? 5'd1 : fragment_entries;
  assign queue_full = queue_level >= LEVEL_BITS'(QUEUE_DEPTH);
  assign room = ram_free >= {4'd0, entries} + (frag_alloc ? {4'd0, frag_alloc_entries} : 9'd0);

  // cursor step
  // The step is worked out for a header that passes its HEC. A header that fails only moves the cursor on by one
  // dword, and the HEC result picks between the two at the end, because the HEC is the longest path of the loop
  // from the cursor back to itself.
  typedef struct packed {
    logic       found;
    logic       error;
    logic       beat;
    logic [2:0] fill;
    mode_t      mode;
    logic [6:0] count;
    logic       stepping;
    logic       cut;
    logic [2:0] position;
    logic [7:0] cursor;
    logic [8:0] start;
    logic       advance;
  } step_t;

  logic       step;
  logic [6:0] walk_end;
  logic       checked;
  logic       failed;
  step_t      next;
  step_t      chosen;
  logic       moved;
  logic [3:0] move;

  assign step = held && !advance && !hold;
  assign walk_end = {4'd0, position} + count;
  assign checked = step && mode == HUNT && here && !gen2_mode;
  assign failed = checked && !hec_ok;

  always_comb begin
    moved = 1'b0;
    move = {1'b0, position};
    next.found = 1'b0;
    next.error = 1'b0;
    next.beat = 1'b0;
    next.fill = 3'd4;
    next.mode = mode;
    next.count = count;
    next.stepping = stepping;
    next.cut = cut;

    if (step) begin
      unique case (mode)
        HUNT: begin
          if (!here) begin
            moved = 1'b1;
            move = |later ? {1'b0, later_position} : 4'd8;
          end else if (gen2_mode) begin
            if (position <= 3'd3 || next_valid) begin
              next.mode = PACKET;
            end
          end else if (position != 3'd7 || !whole_dword || next_valid) begin
            next.found = 1'b1;
            moved = 1'b1;
            if (!is_data) begin
              if (fragment_end <= 7'd8) begin
                move = fragment_end[3:0];
              end else begin
                next.mode = WALK;
                next.stepping = 1'b0;
                move = 4'd8;
                next.count = fragment_end - 7'd8;
              end
            end else if (header_length <= 8'd12) begin
              // the first beat goes out with the header unless it reaches into a word not yet here
              if (fragment_end <= 7'd8 || next_valid) begin
                next.beat = 1'b1;
                next.fill = fragment_dwords[2:0];
                move = fragment_end[3:0];
              end else begin
                next.mode = WALK;
                next.stepping = 1'b1;
                next.count = fragment_dwords;
                moved = 1'b0;
              end
            end else begin
              next.mode = WALK;
              next.stepping = 1'b1;
              if (position <= 3'd4 || next_valid) begin
                next.beat = 1'b1;
                move = {1'b0, position} + 4'd4;
                next.count = fragment_dwords - 7'd4;
              end else begin
                next.count = fragment_dwords;
                moved = 1'b0;
              end
            end
          end
        end

        WALK: begin
          if (cut) begin
            next.beat = 1'b1;
            next.fill = 3'd0;
            next.count = count - 7'd4;
            if (count <= 7'd4) begin
              next.mode = HUNT;
              next.cut = 1'b0;
            end
          end else if (stepping) begin
            if (count <= 7'd4) begin
              if (walk_end <= 7'd8 || next_valid) begin
                next.beat = 1'b1;
                next.fill = count[2:0];
                moved = 1'b1;
                move = walk_end[3:0];
                next.mode = HUNT;
              end
            end else if (position <= 3'd4 || next_valid) begin
              next.beat = 1'b1;
              moved = 1'b1;
              move = {1'b0, position} + 4'd4;
              next.count = count - 7'd4;
            end
          end else begin
            moved = 1'b1;
            if (walk_end <= 7'd8) begin
              move = walk_end[3:0];
              next.mode = HUNT;
            end else begin
              move = 4'd8;
              next.count = walk_end - 7'd8;
            end
          end
        end

        PACKET: begin
          next.found = 1'b1;
          next.error = !crc_ok;
          next.beat = 1'b1;
          moved = 1'b1;
          move = {1'b0, position} + 4'd5;
          next.mode = HUNT;
        end

        default: begin
          next.mode = HUNT;
        end
      endcase
    end

    // The rest of a fragment cut by a bond restart is written as zeros to keep its beat count.
    if (enter && enter_resync) begin
      move = 4'd0;
      moved = 1'b1;
      if (mode == WALK && stepping && writing) begin
        next.cut = 1'b1;
      end else begin
        next.mode = HUNT;
      end
    end

    next.position = moved ? move[2:0] : position;
    next.cursor = moved ? 8'd1 << move[2:0] : cursor;
    next.start = gen2_mode ? {next.cursor, 1'b0} : {1'b0, next.cursor};
    next.advance = moved && move[3] && !enter;
  end

  always_comb begin
    chosen = next;
    chosen.found = next.found && !failed;
    if (failed) begin
      chosen.error = 1'b1;
      chosen.beat = 1'b0;
      chosen.mode = HUNT;
      chosen.count = count;
      chosen.stepping = stepping;
      chosen.position = position + 3'd1;
      chosen.cursor = {cursor[6:0], cursor[7]};
      chosen.start = {1'b0, cursor[6:0], cursor[7]};
      chosen.advance = cursor[7];
    end
  end

  // queue and memory decisions
  logic       tracked;
  logic       store;
  logic       push;
  logic       drop;

  always_comb begin
    if (mode == PACKET) begin
      tracked = chosen.found && crc_ok && (packet_data || packet_grant);
      store = tracked && packet_data && !queue_full && room;
    end else begin
      tracked = chosen.found && !header_pdf[3];
      store = tracked && is_data && !queue_full && room;
    end
  end

  assign push = tracked && !queue_full;
  assign drop = tracked && queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= HUNT;
      position <= '0;
      cursor <= 8'd1;
      start <= 9'd1;
      count <= '0;
      stepping <= 1'b0;
      writing <= 1'b0;
      cut <= 1'b0;
      advance <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      mode <= chosen.mode;
      position <= chosen.position;
      cursor <= chosen.cursor;
      start <= chosen.start;
      count <= chosen.count;
      stepping <= chosen.stepping;
      if (chosen.found) begin
        writing <= store;
      end
      cut <= chosen.cut;
      advance <= chosen.advance;
      abort_pending <= (abort_pending && !push) || drop || chosen.error || (enter && enter_lost);
    end
  end

  // queue entry
  // The entry goes to the queue in the cycle of its step. The queue loads it into its free slot in every cycle,
  // and the push only moves the queue's write pointer, so the late push decision reaches no clock enable.
  always_comb begin
    queue_entry.time_stamp = held_time;
    if (gen2_mode) begin
      queue_entry.key = beat_data[10:0];
      queue_entry.pdf = packet_data ? PDF_GEN2_DATA : PDF_GEN2_GRANT;
      queue_entry.length = 8'd16;
      queue_entry.value = beat_data[43:32];
      queue_entry.has_value = 1'b1;
      queue_entry.dwords = packet_data ? 7'd4 : 7'd0;
    end else begin
      queue_entry.key = header[26:16];
      queue_entry.pdf = header_pdf;
      queue_entry.length = header_length;
      queue_entry.value = has_value ? window[43:32] : 12'd0;
      queue_entry.has_value = has_value;
      queue_entry.dwords = is_data ? fragment_dwords : 7'd0;
    end
    queue_entry.stored = store;
    queue_entry.abort_before = abort_pending;
  end

  assign queue_push = push;

  always_ff @(posedge clk) begin
    frag_alloc_entries <= entries;
  end

  // fragment beats
  // A beat leaves from the window register one cycle after its step, in the cycle of the alloc of its
  // fragment, never before it. The dwords past the fragment's end are masked on the way to the memory pins.
  // The window register holds during a PACKET step, because the lane bus may change after the framing step,
  // and the stored beat must be the four dwords whose CRC is checked.
  logic       beat_valid;
  logic [3:0] beat_mask;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (mode != PACKET),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= window;
  end

  for (genvar j = 0; j < 4; j++) begin : g_beat
    assign frag_wr_data[32*j +: 32] = beat_data[32*j +: 32] & {32{beat_mask[j]}};
  end

  assign frag_wr_valid = beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_alloc <= 1'b0;
      header_drop <= 1'b0;
      header_error <= 1'b0;
      beat_valid <= 1'b0;
      beat_mask <= '0;
    end else begin
      frag_alloc <= store;
      header_drop <= drop;
      header_error <= chosen.error;
      beat_valid <= chosen.beat && (chosen.found ? store : writing);
      for (int j = 0; j < 4; j++) begin
        beat_mask[j] <= 3'(j) < chosen.fill;
      end
    end
  end

endmodule
