// Reference model of the tracker and its lanes at transaction level
package tracker_model_pkg;

  localparam int STREAMS = 4;
  localparam int LANES = 8;
  localparam int MAX_PATHS = 128;

  // line coding
  localparam logic [3:0] HEADER_DATA = 4'b1100;
  localparam logic [3:0] HEADER_CONTROL = 4'b0011;
  localparam logic [22:0] SCRAMBLER_SEED = 23'h1DBFBC;
  localparam logic [127:0] SYNC_PAYLOAD = {16{8'h4B}};
  localparam logic [31:0] GEN2_FRAMING = 32'hF7FBFBFB;

  // transport
  localparam logic [3:0] PDF_GEN2_DATA = 4'b0011;
  localparam logic [3:0] PDF_GEN2_GRANT = 4'b0100;
  localparam logic [1:0] CLASS_PCIE = 2'd0;
  localparam logic [1:0] CLASS_DP = 2'd1;
  localparam logic [1:0] CLASS_USB = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  // trigger flags
  localparam int FLAG_GAP = 0;
  localparam int FLAG_REPLAY = 1;
  localparam int FLAG_SEQ_ERROR = 2;
  localparam int FLAG_OVERRUN = 3;
  localparam int FLAG_BACKWARD = 4;
  localparam int FLAG_TRACE = 5;

  // configuration
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_STATE_WRITE = 2'd2;
  localparam logic [1:0] OP_STATE_READ = 2'd3;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_LANE_SETTINGS = 16'h0101;
  localparam logic [15:0] REG_HEADER_DROPS = 16'h0110;
  localparam logic [15:0] REG_HEC_ERRORS = 16'h0114;
  localparam logic [15:0] REG_ABORTS = 16'h0118;
  localparam logic [15:0] REG_BOND_LOSSES = 16'h011C;
  localparam logic [15:0] REG_TRIGGER_DROPS = 16'h0120;
  localparam logic [15:0] REG_UNMATCHED = 16'h0121;
  localparam logic [15:0] REG_FINISHED = 16'h0122;
  localparam logic [15:0] REG_RECORDS = 16'h0123;
  localparam logic [15:0] REG_LANE_STATUS = 16'h0130;
  localparam logic [15:0] STATE_CREDIT = 16'h0200;
  localparam logic [15:0] STATE_SEQUENCE = 16'h0300;
  localparam logic [7:0] LANE_SETTINGS_DEFAULT = 8'h48;

  // CRC-8 of a USB4 transport header, bit 31 first
  function automatic logic [7:0] hec8(input logic [23:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // CRC-16 of a USB 3.2 header packet over HP0..HP2
  function automatic logic [15:0] crc16(input logic [31:0] hp0, input logic [31:0] hp1, input logic [31:0] hp2);
    logic [95:0] bits;
    logic [15:0] crc;
    logic feedback;
    bits = {hp0, hp1, hp2};
    crc = 16'hFFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h100B;
    end
    return crc;
  endfunction

  function automatic logic [31:0] usb4_header(input logic [3:0] pdf, input logic [10:0] hop_id,
                                              input logic [7:0] length, input logic supp_id = 1'b0);
    logic [23:0] upper;
    upper = {pdf, supp_id, hop_id, length};
    return {upper, hec8(upper)};
  endfunction

  function automatic int payload_dwords(input logic [7:0] length);
    return (int'(length) + 3) / 4;
  endfunction

  function automatic int class_width(input logic [1:0] path_class);
    return (path_class == CLASS_USB) ? 3 : 12;
  endfunction

  function automatic logic [63:0] cfg_request(input logic [1:0] op, input logic [7:0] tag,
                                              input logic [15:0] address, input logic [31:0] data);
    return {op, 6'd0, tag, address, data};
  endfunction

  // Additive scrambler. The same object descrambles.
  class scrambler;
    logic [22:0] state;

    function new(logic [22:0] seed = SCRAMBLER_SEED);
      state = seed;
    endfunction

    function logic [127:0] apply(logic [127:0] payload);
      logic out;
      logic feedback;
      for (int i = 0; i < 128; i++) begin
        out = state[22];
        payload[i] = payload[i] ^ out;
        feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
        state = {state[21:0], feedback};
      end
      return payload;
    endfunction
  endclass

  // One block slot of a bonded stream: the same slot goes to both lanes of the pair
  typedef enum int {SLOT_DATA, SLOT_SYNC, SLOT_CONTROL, SLOT_FILL} slot_kind_e;

  class stream_slot;
    slot_kind_e kind;
    int index;
    int word;
    logic [31:0] dwords[8];
    logic [127:0] control_payload[2];
    bit [1:0] control_mask;
    longint generated;
    longint arrival[2];
    bit bond_loss_before;

    function new(slot_kind_e kind = SLOT_DATA, int index = 0);
      this.kind = kind;
      this.index = index;
      word = -1;
      foreach (dwords[n])
        dwords[n] = 32'd0;
      control_payload[0] = '0;
      control_payload[1] = '0;
      control_mask = 2'b11;
      generated = 0;
      arrival[0] = -1;
      arrival[1] = -1;
      bond_loss_before = 0;
    endfunction

    function longint complete();
      return (arrival[0] > arrival[1]) ? arrival[0] : arrival[1];
    endfunction
  endclass

  // Block encoder of one lane. Bit i of the result is line bit i.
  class lane_encoder;
    scrambler scramble;

    function new(logic [22:0] seed);
      scramble = new(seed);
    endfunction

    function logic [131:0] encode(stream_slot slot, int half);
      logic [127:0] payload;
      case (slot.kind)
        SLOT_DATA, SLOT_FILL: begin
          for (int n = 0; n < 4; n++)
            payload[32*n +: 32] = slot.dwords[4*half + n];
          return {scramble.apply(payload), HEADER_DATA};
        end
        SLOT_SYNC: begin
          scramble.state = SCRAMBLER_SEED;
          return {SYNC_PAYLOAD, HEADER_CONTROL};
        end
        default: begin
          if (slot.control_mask[half])
            return {slot.control_payload[half], HEADER_CONTROL};
          for (int n = 0; n < 4; n++)
            payload[32*n +: 32] = slot.dwords[4*half + n];
          return {scramble.apply(payload), HEADER_DATA};
        end
      endcase
    endfunction
  endclass

  // Receiver side of one lane: block lock over every alignment, descrambling and SYNC detection
  class lane_decoder;
    int lock_count;
    int bad_limit;
    bit bits[$];
    longint base;
    longint next_position;
    int run[132];
    bit locked;
    int alignment;
    int bad;
    int good_row;
    bit synced;
    int lock_losses;
    scrambler descramble;
    logic [127:0] payloads[$];
    bit controls[$];
    bit syncs[$];

    function new(int lock_count = 8, int bad_limit = 4);
      this.lock_count = lock_count;
      this.bad_limit = bad_limit;
      base = 0;
      next_position = 0;
      foreach (run[a])
        run[a] = 0;
      locked = 0;
      synced = 0;
      lock_losses = 0;
      descramble = new;
    endfunction

    function void push_word(logic [65:0] word);
      for (int i = 0; i < 66; i++)
        bits.push_back(word[i]);
      while (next_position + 132 <= base + longint'(bits.size())) begin
        examine(int'(next_position - base), int'(next_position % 132));
        next_position++;
        while (base < next_position) begin
          void'(bits.pop_front());
          base++;
        end
      end
    endfunction

    function void examine(int offset, int position);
      logic [3:0] header;
      logic [127:0] payload;
      bit good;
      for (int i = 0; i < 4; i++)
        header[i] = bits[offset + i];
      good = (header == HEADER_DATA || header == HEADER_CONTROL);

      if (locked && position == alignment) begin
        if (good) begin
          good_row++;
          if (good_row == 64) begin
            bad = 0;
            good_row = 0;
          end
          for (int i = 0; i < 128; i++)
            payload[i] = bits[offset + 4 + i];
          accept(header == HEADER_CONTROL, payload);
        end else begin
          bad++;
          good_row = 0;
          if (bad >= bad_limit) begin
            locked = 0;
            lock_losses++;
          end
        end
      end

      run[position] = good ? ((run[position] == 15) ? 15 : run[position] + 1) : 0;
      if (!locked && run[position] >= lock_count) begin
        locked = 1;
        alignment = position;
        bad = 0;
        good_row = 0;
        synced = 0;
      end
    endfunction

    function void accept(bit control, logic [127:0] payload);
      if (control && payload == SYNC_PAYLOAD) begin
        descramble.state = SCRAMBLER_SEED;
        synced = 1;
      end else if (!synced) begin
        return;
      end else if (!control) begin
        payload = descramble.apply(payload);
      end
      payloads.push_back(payload);
      controls.push_back(control);
      syncs.push_back(control && payload == SYNC_PAYLOAD);
    endfunction
  endclass

  // One queued header (a data fragment or a credit grant) as the extractor finds it
  class header_record;
    int stream;
    int index;
    int slot;
    int word;
    logic [31:0] header;
    logic [31:0] body[$];
    logic [3:0] pdf;
    logic [10:0] key;
    logic [7:0] length;
    logic [11:0] value;
    bit has_value;
    bit is_data;
    bit is_grant;
    bit sop;
    bit eop;
    bit abort_before;
    bit abort_effective;
    bit processed;
    int epoch;
    longint arrival;
    longint complete;

    function int stored_dwords();
      return is_data ? body.size() : 0;
    endfunction

    function string describe();
      return $sformatf("stream %0d header %0d (slot %0d, dword %08h, key %0d, pdf %0h, length %0d, value %03h)",
                       stream, index, slot, header, key, pdf, length, value);
    endfunction
  endclass

  // Header extractor of one stream: USB4 transport headers or USB 3.2 header packets
  class stream_parser;
    int stream;
    bit gen2;
    int state;
    int remaining;
    bit skip_current;
    bit pending_abort;
    int crc_errors;
    int error_slots[$];
    int skipped;
    header_record current;
    logic [31:0] gen2_dwords[$];
    int gen2_slot;
    int gen2_word;
    header_record headers[$];

    function new(int stream, bit gen2);
      this.stream = stream;
      this.gen2 = gen2;
      state = 0;
      remaining = 0;
      skip_current = 0;
      pending_abort = 0;
      crc_errors = 0;
      skipped = 0;
    endfunction

    // bond loss, header drop or any other abort cause ahead of the next queued header
    function void abort_cause();
      pending_abort = 1;
    endfunction

    function void finish(header_record record);
      if (record.has_value)
        record.value = record.body[1][11:0];
      else
        record.value = 12'd0;
      record.abort_before = pending_abort;
      record.abort_effective = pending_abort;
      pending_abort = 0;
      record.index = headers.size();
      headers.push_back(record);
    endfunction

    // A bond loss cuts the stream. A fragment whose payload was still arriving keeps its length, and its dwords
    // that did not arrive read as zeros (so a lost first payload dword gives a value of 0). A Gen 2x2 header
    // packet cut this way is completed with zeros and fails its CRC. Framing then starts afresh with the next bond.
    function void cut();
      if (gen2) begin
        while (state == 2)
          push_gen2(32'd0, gen2_slot, gen2_word);
        return;
      end
      if (state == 1) begin
        if (!skip_current)
          repeat (remaining)
            current.body.push_back(32'd0);
        state = 0;
        remaining = 0;
        if (!skip_current)
          finish(current);
      end
    endfunction

    function void push_slot(stream_slot slot);
      for (int n = 0; n < 8; n++)
        push_dword(slot.dwords[n], slot.index, slot.word);
    endfunction

    function void push_dword(logic [31:0] dword, int slot, int word);
      if (gen2)
        push_gen2(dword, slot, word);
      else
        push_usb4(dword, slot, word);
    endfunction

    function void push_usb4(logic [31:0] dword, int slot, int word);
      if (state == 1) begin
        if (!skip_current)
          current.body.push_back(dword);
        remaining--;
        if (remaining == 0) begin
          state = 0;
          if (!skip_current)
            finish(current);
        end
        return;
      end

      if (dword == 32'd0)
        return;

      if (hec8(dword[31:8]) != dword[7:0]) begin
        crc_errors++;
        error_slots.push_back(slot);
        pending_abort = 1;
        return;
      end

      current = new;
      current.stream = stream;
      current.slot = slot;
      current.word = word;
      current.header = dword;
      current.body.push_back(dword);
      current.pdf = dword[31:28];
      current.key = dword[26:16];
      current.length = dword[15:8];
      current.is_data = (dword[31:30] == 2'b00);
      current.is_grant = (dword[31:30] == 2'b01);
      current.sop = current.is_data & dword[29];
      current.eop = current.is_data & dword[28];
      current.has_value = (dword[15:8] >= 8'd4) && (current.sop || current.is_grant);
      skip_current = !(current.is_data || current.is_grant);
      if (skip_current)
        skipped++;
      remaining = payload_dwords(dword[15:8]);
      if (remaining == 0) begin
        if (!skip_current)
          finish(current);
      end else begin
        state = 1;
      end
    endfunction

    function void push_gen2(logic [31:0] dword, int slot, int word);
      logic [4:0] packet_type;
      if (state == 0) begin
        if (dword == GEN2_FRAMING) begin
          state = 2;
          gen2_dwords.delete();
          gen2_slot = slot;
          gen2_word = word;
        end
        return;
      end

      gen2_dwords.push_back(dword);
      if (gen2_dwords.size() < 4)
        return;
      state = 0;

      if (crc16(gen2_dwords[0], gen2_dwords[1], gen2_dwords[2]) != gen2_dwords[3][15:0]) begin
        crc_errors++;
        error_slots.push_back(gen2_slot);
        pending_abort = 1;
        return;
      end

      packet_type = gen2_dwords[0][15:11];
      if (packet_type > 5'd1) begin
        skipped++;
        return;
      end

      current = new;
      current.stream = stream;
      current.slot = gen2_slot;
      current.word = gen2_word;
      current.header = gen2_dwords[0];
      foreach (gen2_dwords[n])
        current.body.push_back(gen2_dwords[n]);
      current.key = gen2_dwords[0][10:0];
      current.length = 8'd16;
      current.has_value = 1;
      current.is_data = (packet_type == 5'd0);
      current.is_grant = (packet_type == 5'd1);
      current.pdf = current.is_data ? PDF_GEN2_DATA : PDF_GEN2_GRANT;
      current.sop = current.is_data;
      current.eop = current.is_data;
      finish(current);
    endfunction
  endclass

  // Expected trigger record. The time field is left to the scoreboard.
  class trigger_record;
    logic [127:0] data;
    logic [127:0] mask;
    header_record source;

    function string describe();
      return $sformatf("flags %02h path %0d stream %0d key %0d pdf %0h value %03h after %03h length %0d",
                       data[127:120], data[119:113], data[112:111], data[110:100], data[99:96], data[95:84],
                       data[83:72], data[71:64]);
    endfunction
  endclass

  // Expected capture record. R0 and R1 carry the time and are compared by the scoreboard.
  class capture_record;
    int stream;
    int path;
    int fragments;
    logic [31:0] body[$];
    header_record first;

    function logic [31:0] header_word2();
      return {11'd0, 7'(path), 2'(stream), 1'b0, 11'(body.size())};
    endfunction

    function string describe();
      return $sformatf("stream %0d path %0d fragments %0d body %0d dwords, first %08h", stream, path, fragments,
                       body.size(), (body.size() > 0) ? body[0] : 32'd0);
    endfunction
  endclass

  // Receiver of the model's outputs. The scoreboard extends it to compare as the model runs.
  virtual class model_sink;
    pure virtual function void trigger(trigger_record record, longint index);
    pure virtual function void capture(capture_record record, longint index);
  endclass

  // Reassembly of one stream: at most one open tunneled packet
  class reassembly_state;
    bit open;
    int path;
    int fragments;
    logic [31:0] body[$];
    header_record first;

    function void copy_from(reassembly_state other);
      open = other.open;
      path = other.path;
      fragments = other.fragments;
      body = other.body;
      first = other.first;
    endfunction
  endclass

  // Top level: tags, path state, reassembly, events and counters
  class tracker_model;
    int paths;
    logic [31:0] tag[MAX_PATHS];
    logic [31:0] credit[MAX_PATHS];
    logic [31:0] sequence_state[MAX_PATHS];
    logic [31:0] control;
    logic [7:0] lane_settings;
    longint header_drops[STREAMS];
    longint hec_errors[STREAMS];
    longint aborts[STREAMS];
    longint bond_losses[STREAMS];
    longint trigger_drops;
    longint unmatched;
    longint finished;
    longint records;
    longint trigger_count[STREAMS];
    longint capture_count[STREAMS];
    reassembly_state open_packet[STREAMS];
    model_sink sink;

    function new(int paths = 64);
      this.paths = paths;
      foreach (open_packet[s])
        open_packet[s] = new;
      reset();
    endfunction

    function void reset();
      foreach (tag[p]) begin
        tag[p] = 32'd0;
        credit[p] = 32'd0;
        sequence_state[p] = 32'd0;
      end
      control = 32'd0;
      lane_settings = LANE_SETTINGS_DEFAULT;
      foreach (header_drops[s]) begin
        header_drops[s] = 0;
        hec_errors[s] = 0;
        aborts[s] = 0;
        bond_losses[s] = 0;
        trigger_count[s] = 0;
        capture_count[s] = 0;
        open_packet[s].open = 0;
        open_packet[s].body.delete();
      end
      trigger_drops = 0;
      unmatched = 0;
      finished = 0;
      records = 0;
    endfunction

    function tracker_model copy();
      tracker_model twin = new(paths);
      twin.tag = tag;
      twin.credit = credit;
      twin.sequence_state = sequence_state;
      twin.control = control;
      twin.lane_settings = lane_settings;
      twin.header_drops = header_drops;
      twin.hec_errors = hec_errors;
      twin.aborts = aborts;
      twin.bond_losses = bond_losses;
      twin.trigger_drops = trigger_drops;
      twin.unmatched = unmatched;
      twin.finished = finished;
      twin.records = records;
      twin.trigger_count = trigger_count;
      twin.capture_count = capture_count;
      foreach (open_packet[s])
        twin.open_packet[s].copy_from(open_packet[s]);
      twin.sink = sink;
      return twin;
    endfunction

    function bit gen2_mode();
      return control[0];
    endfunction

    // lowest matching index wins
    function int match(int stream, logic [10:0] key);
      for (int p = 0; p < paths; p++)
        if (tag[p][15] && tag[p][10:0] == key && tag[p][12:11] == 2'(stream))
          return p;
      return -1;
    endfunction

    static function logic [7:0] saturate8(logic [7:0] count);
      return (count == 8'hFF) ? count : count + 8'd1;
    endfunction

    // A header dropped at a full queue: counted, and an abort cause for the next queued header
    function void drop(header_record record);
      header_drops[record.stream]++;
    endfunction

    // One header through the state pipeline, the reassembly decision and the trigger queue
    function void process(header_record record);
      int path;
      int stream;
      logic [31:0] tag_word;
      logic [5:0] flags;
      logic [11:0] after;
      logic [11:0] consumed;
      logic [11:0] limit;
      logic [11:0] available;
      logic [11:0] mask;
      logic [11:0] sequence_number;
      logic [11:0] expected;
      logic [11:0] distance;
      logic [11:0] half;
      logic [7:0] count;
      bit keep;
      trigger_record event_record;

      stream = record.stream;
      finished++;
      path = match(stream, record.key);
      flags = '0;
      after = '0;
      keep = 0;

      if (path < 0) begin
        unmatched++;
      end else begin
        tag_word = tag[path];
        if (tag_word[17])
          flags[FLAG_TRACE] = 1;

        if (record.is_data) begin
          consumed = credit[path][11:0];
          limit = credit[path][23:12];
          credit[path][11:0] = consumed + 12'd1;
          if (tag_word[18]) begin
            available = limit - consumed;
            if (available == 12'd0 || available >= 12'd2048) begin
              credit[path][31:24] = saturate8(credit[path][31:24]);
              flags[FLAG_OVERRUN] = 1;
            end
          end

          if (record.sop && record.has_value && tag_word[14:13] != CLASS_NONE) begin
            mask = 12'((1 << class_width(tag_word[14:13])) - 1);
            half = 12'(1 << (class_width(tag_word[14:13]) - 1));
            sequence_number = record.value & mask;
            expected = sequence_state[path][11:0];
            if (!sequence_state[path][12]) begin
              sequence_state[path][11:0] = (sequence_number + 12'd1) & mask;
              sequence_state[path][12] = 1;
            end else begin
              distance = (sequence_number - expected) & mask;
              if (distance == 12'd0) begin
                sequence_state[path][11:0] = (sequence_number + 12'd1) & mask;
              end else if (distance >= half) begin
                if (tag_word[14:13] == CLASS_PCIE) begin
                  count = sequence_state[path][20:13];
                  sequence_state[path][20:13] = saturate8(count);
                  flags[FLAG_REPLAY] = 1;
                end else begin
                  count = sequence_state[path][28:21];
                  sequence_state[path][28:21] = saturate8(count);
                  flags[FLAG_SEQ_ERROR] = 1;
                  sequence_state[path][11:0] = (sequence_number + 12'd1) & mask;
                end
              end else begin
                count = sequence_state[path][28:21];
                sequence_state[path][28:21] = saturate8(count);
                flags[FLAG_GAP] = 1;
                sequence_state[path][11:0] = (sequence_number + 12'd1) & mask;
              end
            end
          end
          after = sequence_state[path][11:0];
          keep = tag_word[16];
        end else if (record.is_grant && record.has_value) begin
          limit = credit[path][23:12];
          if (12'(record.value - limit) >= 12'd2048) begin
            credit[path][31:24] = saturate8(credit[path][31:24]);
            flags[FLAG_BACKWARD] = 1;
          end else begin
            credit[path][23:12] = record.value;
          end
          after = credit[path][23:12];
        end else begin
          // a grant without a limit reports the limit it left unchanged
          after = credit[path][23:12];
        end

        if (flags != '0) begin
          event_record = new;
          event_record.source = record;
          event_record.data = {2'b00, flags, 7'(path), 2'(stream), record.key, record.pdf, record.value, after,
                               record.length, 16'd0, 48'd0};
          event_record.mask = {128{1'b1}};
          event_record.mask[47:0] = '0;
          trigger_count[stream]++;
          if (sink != null)
            sink.trigger(event_record, trigger_count[stream] - 1);
        end
      end

      decide(record, path, keep);
    endfunction

    // Reassembly decision in stream order
    function void decide(header_record record, int path, bit keep);
      int stream;
      reassembly_state packet;
      capture_record finished_record;

      stream = record.stream;
      packet = open_packet[stream];

      if (record.abort_effective && packet.open) begin
        aborts[stream]++;
        packet.open = 0;
        packet.body.delete();
      end

      if (!keep)
        return;

      if (record.sop) begin
        if (packet.open) begin
          aborts[stream]++;
          packet.body.delete();
        end
        packet.open = 1;
        packet.path = path;
        packet.fragments = 0;
        packet.first = record;
      end else if (!(packet.open && packet.path == path)) begin
        return;
      end

      packet.fragments++;
      foreach (record.body[n])
        packet.body.push_back(record.body[n]);

      if (record.eop) begin
        finished_record = new;
        finished_record.stream = stream;
        finished_record.path = packet.path;
        finished_record.fragments = packet.fragments;
        finished_record.body = packet.body;
        finished_record.first = packet.first;
        packet.open = 0;
        packet.body.delete();
        records++;
        capture_count[stream]++;
        if (sink != null)
          sink.capture(finished_record, capture_count[stream] - 1);
      end
    endfunction

    function bit register_decoded(logic [15:0] address);
      if (address < 16'(paths))
        return 1;
      if (address == REG_CONTROL || address == REG_LANE_SETTINGS)
        return 1;
      if (address >= REG_HEADER_DROPS && address <= REG_RECORDS)
        return 1;
      if (address >= REG_LANE_STATUS && address < REG_LANE_STATUS + 16'(LANES))
        return 1;
      return 0;
    endfunction

    function bit state_decoded(logic [15:0] address);
      if (address >= STATE_CREDIT && address < STATE_CREDIT + 16'(paths))
        return 1;
      if (address >= STATE_SEQUENCE && address < STATE_SEQUENCE + 16'(paths))
        return 1;
      return 0;
    endfunction

    static function logic [31:0] counter32(longint value);
      return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(value);
    endfunction

    // Register read data. Lane status is not modelled and reads as 0 here.
    function logic [31:0] read_register(logic [15:0] address);
      int index;
      if (address < 16'(paths))
        return tag[int'(address)];
      case (address)
        REG_CONTROL: return control;
        REG_LANE_SETTINGS: return {24'd0, lane_settings};
        REG_TRIGGER_DROPS: return counter32(trigger_drops);
        REG_UNMATCHED: return counter32(unmatched);
        REG_FINISHED: return 32'(finished);
        REG_RECORDS: return counter32(records);
        default: ;
      endcase
      index = int'(address[1:0]);
      if (address >= REG_HEADER_DROPS && address < REG_HEC_ERRORS)
        return counter32(header_drops[index]);
      if (address >= REG_HEC_ERRORS && address < REG_ABORTS)
        return counter32(hec_errors[index]);
      if (address >= REG_ABORTS && address < REG_BOND_LOSSES)
        return counter32(aborts[index]);
      if (address >= REG_BOND_LOSSES && address < REG_TRIGGER_DROPS)
        return counter32(bond_losses[index]);
      return 32'd0;
    endfunction

    // Expected response to one request, applied in pipeline order
    function logic [63:0] access(logic [63:0] request);
      logic [1:0] op;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      bit error;
      int path;

      op = request[63:62];
      address = request[47:32];
      data = request[31:0];
      read_data = 32'd0;
      error = 0;

      case (op)
        OP_WRITE: begin
          if (address < 16'(paths))
            tag[int'(address)] = {13'd0, data[18:0]};
          else if (address == REG_CONTROL)
            control = {31'd0, data[0]};
          else if (address == REG_LANE_SETTINGS)
            lane_settings = data[7:0];
          else
            error = 1;
        end
        OP_READ: begin
          if (!register_decoded(address))
            error = 1;
          else
            read_data = read_register(address);
        end
        default: begin
          if (!state_decoded(address)) begin
            error = 1;
          end else begin
            path = int'(address[7:0]);
            if (op == OP_STATE_WRITE) begin
              if (address[15:8] == STATE_CREDIT[15:8])
                credit[path] = data;
              else
                sequence_state[path] = {3'd0, data[28:0]};
            end else begin
              read_data = (address[15:8] == STATE_CREDIT[15:8]) ? credit[path] : sequence_state[path];
            end
          end
        end
      endcase

      return {op, error, 5'd0, request[55:48], address, read_data};
    endfunction
  endclass

endpackage
