`timescale 1ns/1ps
// Top-level testbench of the tracker
module tracker_tb;
  import tracker_model_pkg::*;

  localparam int PATHS = 48;
  localparam real PHY_DELAY = 0.6;
  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int SUBSEQUENCE = 2;
  localparam int PHASE_SETUP = 0;
  localparam int PHASE_LIVE = 1;
  localparam int PHASE_FINAL = 2;
  localparam int PHASE_UNCHECKED = 3;
  localparam longint SETTLE_CYCLES = 300;
  localparam longint EPOCH_GUARD = 12;
  // Only bounds the run time of an order search gone wrong, ten times the places that decide a run either way
  localparam longint SEARCH_LIMIT = 20000;
  localparam int RELOCK_SLIPS = 4;

  // Pseudo-random numbers of our own, so the stimulus does not move when a simulator reseeds $urandom
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Packet mix of one stream
  class traffic_policy;
    int stream;
    bit gen2;
    prng random;
    logic [10:0] keys[$];
    int weights[$];
    logic [11:0] next_sequence[$];
    logic [11:0] limit[$];
    logic [10:0] untracked_key;
    int size_min;
    int size_max;
    int multi_percent;
    int grant_percent;
    int backward_percent;
    int unmatched_percent;
    int other_percent;
    int idle_percent;
    int idle_max;
    int gap_percent;
    int replay_percent;
    int error_percent;
    int odd_percent;
    int filler_max;
    int straddle_percent;
    int crc_flips;
    logic [31:0] out[$];

    function new(int stream, bit gen2, longint unsigned seed);
      this.stream = stream;
      this.gen2 = gen2;
      random = new(seed);
      untracked_key = 11'h7F0 + 11'(stream);
      size_min = 12;
      size_max = 44;
      multi_percent = 0;
      grant_percent = 0;
      backward_percent = 0;
      unmatched_percent = 0;
      other_percent = 0;
      idle_percent = 0;
      idle_max = 3;
      gap_percent = 0;
      replay_percent = 0;
      error_percent = 0;
      odd_percent = 0;
      filler_max = 4;
      straddle_percent = 0;
      crc_flips = 0;
    endfunction

    function void add_key(logic [10:0] key, int weight, logic [11:0] first_limit);
      keys.push_back(key);
      weights.push_back(weight);
      next_sequence.push_back(12'(random.next()));
      limit.push_back(first_limit);
    endfunction

    function int find(logic [10:0] key);
      foreach (keys[i])
        if (keys[i] == key)
          return i;
      return -1;
    endfunction

    function int pick();
      int total;
      int draw;
      total = 0;
      foreach (weights[i])
        total += weights[i];
      draw = random.range(0, total - 1);
      foreach (weights[i]) begin
        if (draw < weights[i])
          return i;
        draw -= weights[i];
      end
      return 0;
    endfunction

    function logic [31:0] filler();
      logic [31:0] dword;
      dword = random.next();
      return (dword == GEN2_FRAMING) ? 32'd0 : dword;
    endfunction

    function int packet_bytes();
      return 4 * random.range(size_min / 4, size_max / 4);
    endfunction

    // sequence number of the next tunneled packet, with the anomalies the mix asks for
    function logic [11:0] take_sequence(int index);
      logic [11:0] number;
      if (random.chance(replay_percent))
        return next_sequence[index] - 12'(random.range(1, 2));
      if (random.chance(gap_percent))
        next_sequence[index] += 12'(random.range(1, 3));
      number = next_sequence[index];
      next_sequence[index] += 12'd1;
      return number;
    endfunction

    function logic [11:0] take_limit(int index);
      if (random.chance(backward_percent))
        return limit[index] - 12'(random.range(1, 200));
      limit[index] += 12'(random.range(1, 24));
      return limit[index];
    endfunction

    function void produce(longint position);
      if (gen2)
        gen2_packet(position);
      else
        usb4_packet();
    endfunction

    function void push_header(logic [31:0] header);
      int position;
      if (random.chance(error_percent)) begin
        position = random.range(0, 7);
        header[position] = ~header[position];
      end
      out.push_back(header);
    endfunction

    function void fragments(logic [10:0] key, logic [11:0] number, int count);
      int length;
      bit sop;
      bit eop;
      logic [31:0] dword;
      for (int f = 0; f < count; f++) begin
        sop = (f == 0);
        eop = (f == count - 1);
        length = packet_bytes() - 4;
        if (random.chance(odd_percent))
          length = random.range(0, 31);
        push_header(usb4_header({2'b00, sop, eop}, key, 8'(length)));
        for (int n = 0; n < payload_dwords(8'(length)); n++) begin
          dword = random.next();
          if (n == 0 && sop)
            dword[11:0] = number;
          out.push_back(dword);
        end
      end
    endfunction

    function void usb4_packet();
      int index;
      int length;
      if (random.chance(idle_percent)) begin
        repeat (random.range(1, idle_max))
          out.push_back(32'd0);
        return;
      end
      if (random.chance(other_percent)) begin
        length = random.range(0, 16);
        out.push_back(usb4_header({2'b10, 2'(random.next())}, 11'(random.next()), 8'(length)));
        repeat (payload_dwords(8'(length)))
          out.push_back(random.next());
        return;
      end
      if (random.chance(unmatched_percent)) begin
        fragments(untracked_key, 12'(random.next()), 1);
        return;
      end
      index = pick();
      if (random.chance(grant_percent)) begin
        push_header(usb4_header(4'b0100, keys[index], 8'd4));
        out.push_back({20'(random.next()), take_limit(index)});
        return;
      end
      fragments(keys[index], take_sequence(index), random.chance(multi_percent) ? random.range(2, 4) : 1);
    endfunction

    // A header packet starts in the first half of a stream word, unless the mix lets it straddle two words. Its
    // time is that of the word that holds its framing dword.
    function void gen2_packet(longint position);
      int index;
      logic [4:0] packet_type;
      logic [10:0] key;
      logic [11:0] value;
      logic [31:0] hp0;
      logic [31:0] hp1;
      logic [31:0] hp2;
      logic [15:0] crc;
      if (straddle_percent == 0 || !random.chance(straddle_percent))
        while (((position + longint'(out.size())) % 8) > 3)
          out.push_back(filler());
      if (random.chance(other_percent)) begin
        packet_type = 5'(random.range(2, 31));
        key = 11'(random.next());
        value = 12'(random.next());
      end else if (random.chance(unmatched_percent)) begin
        packet_type = 5'd0;
        key = untracked_key;
        value = 12'(random.next());
      end else begin
        index = pick();
        key = keys[index];
        if (random.chance(grant_percent)) begin
          packet_type = 5'd1;
          value = take_limit(index);
        end else begin
          packet_type = 5'd0;
          value = take_sequence(index);
        end
      end
      hp0 = {16'(random.next()), packet_type, key};
      hp1 = {20'(random.next()), value};
      hp2 = random.next();
      crc = crc16(hp0, hp1, hp2);
      // a CRC error flips one bit of the CRC field, each bit in turn
      if (random.chance(error_percent)) begin
        crc ^= 16'(1 << (crc_flips % 16));
        crc_flips++;
      end
      out.push_back(GEN2_FRAMING);
      out.push_back(hp0);
      out.push_back(hp1);
      out.push_back(hp2);
      out.push_back({16'(random.next()), crc});
      repeat (random.range(0, filler_max))
        out.push_back(filler());
    endfunction
  endclass

  // Block slots of one bonded stream, made when the leading lane needs them
  class traffic_source;
    int stream;
    bit active;
    int sync_interval;
    prng random;
    traffic_policy policy;
    stream_slot slots[$];
    logic [31:0] pending[$];
    longint taken;
    int words;
    bit mark_next;
    bit control_next;
    bit [1:0] control_mask;
    // every slot but the SYNC slots is a control block on both lanes
    bit control_all;

    function new(int stream, traffic_policy policy, longint unsigned seed);
      this.stream = stream;
      this.policy = policy;
      random = new(seed);
      active = 0;
      sync_interval = 17;
      taken = 0;
      words = 0;
      mark_next = 0;
      control_next = 0;
      control_all = 0;
    endfunction

    function stream_slot get(int index, longint cycle);
      stream_slot slot;
      if (index < 0) begin
        slot = new(SLOT_FILL, index);
        foreach (slot.dwords[n])
          slot.dwords[n] = random.next();
        return slot;
      end
      while (slots.size() <= index)
        make_slot(cycle);
      return slots[index];
    endfunction

    function void make_slot(longint cycle);
      stream_slot slot;
      slot = new(SLOT_DATA, slots.size());
      slot.generated = cycle;
      slot.bond_loss_before = mark_next;
      mark_next = 0;
      if (slot.index % sync_interval == 0) begin
        slot.kind = SLOT_SYNC;
      end else if (control_next || control_all) begin
        slot.kind = SLOT_CONTROL;
        slot.control_mask = control_all ? 2'b11 : control_mask;
        slot.control_payload[0] = {4{random.next()}};
        // Under control_all the payload's first and last bits are fixed, so that no four line bits within three
        // bits of a sync header, good or with line bit 0 inverted, read as another good header.
        if (control_all) begin
          slot.control_payload[0] = {random.next(), random.next(), random.next(), random.next()};
          slot.control_payload[0][2:0] = 3'b101;
          slot.control_payload[0][127:125] = 3'b010;
        end
        slot.control_payload[1] = slot.control_payload[0];
        control_next = 0;
      end else begin
        while (pending.size() < 8)
          refill();
        for (int n = 0; n < 8; n++)
          slot.dwords[n] = pending.pop_front();
        taken += 8;
        slot.word = words;
        words++;
      end
      slots.push_back(slot);
    endfunction

    function void refill();
      if (active) begin
        policy.produce(taken + longint'(pending.size()));
        foreach (policy.out[n])
          pending.push_back(policy.out[n]);
        policy.out.delete();
      end else begin
        pending.push_back(32'd0);
      end
    endfunction
  endclass

  // Line side of one lane: blocks cut into 66-bit PHY words at the lane's own bit offset
  class lane_transmitter;
    int lane;
    int half;
    int lag;
    traffic_source source;
    lane_encoder encoder;
    prng random;
    lane_transmitter partner;
    logic [263:0] buffer;
    int fill;
    int next_slot;
    int pending_index[$];
    int pending_end[$];
    int lookalikes;
    bit corrupt_next;
    // Sync header errors on a line of any block kind: every bad_period-th block has a bad sync header, its line
    // bit 0 inverted. At each bad header the period becomes next_period (0 ends the errors), and while slips_left
    // is above 0 the line also slips by one bit there, so that the bad block and the run of good headers after it
    // sit at the next of the 132 alignments. The four line bits that start one bit before the slipped bad header
    // then read x, ~h[0], h[1], h[2], which is no good header either, so no run spans a slip.
    int bad_period;
    int next_period;
    int bad_phase;
    int slips_left;
    // the SYNC block of this slot is sent with this sync header instead
    int bad_sync_slot;
    logic [3:0] bad_sync_header;

    function new(int lane, traffic_source source, int lag, int offset, longint unsigned seed);
      this.lane = lane;
      lookalikes = 0;
      bad_sync_slot = -1;
      bad_sync_header = HEADER_CONTROL;
      corrupt_next = 0;
      bad_period = 0;
      next_period = 0;
      bad_phase = 0;
      slips_left = 0;
      this.source = source;
      this.lag = lag;
      half = lane % 2;
      random = new(seed);
      encoder = new(23'(random.next()));
      next_slot = -lag;
      buffer = '0;
      fill = 0;
      insert(offset);
    endfunction

    // random bits ahead of the stream move the block boundary
    function void insert(int bits);
      logic [263:0] noise;
      noise = {random.next(), random.next(), random.next(), random.next(), random.next(), random.next(),
               random.next(), random.next(), random.next()};
      noise = noise & ((264'd1 << bits) - 1);
      buffer = (buffer << bits) | noise;
      fill += bits;
      foreach (pending_end[i])
        pending_end[i] += bits;
    endfunction

    function logic [65:0] next_word(longint cycle);
      stream_slot slot;
      logic [65:0] word;
      logic [131:0] block;
      bit slip;
      while (fill < 66) begin
        slot = source.get(next_slot, cycle);
        if (lookalikes > 0 && slot.kind == SLOT_DATA && next_slot >= 0 && sync_placeholder(slot)) begin
          make_lookalike(slot);
          lookalikes--;
        end
        block = encoder.encode(slot, half);
        // one data block with a bad sync header (line bits 0 to 3 read 0, 1, 1, 1)
        if (corrupt_next && slot.kind == SLOT_DATA && next_slot >= 0) begin
          block[1] = ~block[1];
          corrupt_next = 0;
        end
        if (slot.kind == SLOT_SYNC && next_slot == bad_sync_slot)
          block[3:0] = bad_sync_header;
        slip = 0;
        if (bad_period > 0 && next_slot >= 0) begin
          bad_phase++;
          if (bad_phase >= bad_period) begin
            block[0] = ~block[0];
            bad_phase = 0;
            bad_period = next_period;
            slip = (slips_left > 0);
          end
        end
        buffer = buffer | ({132'd0, block} << fill);
        if (next_slot >= 0) begin
          pending_index.push_back(next_slot);
          pending_end.push_back(fill + 132);
        end
        fill += 132;
        next_slot++;
        if (slip) begin
          insert(1);
          slips_left--;
        end
      end
      word = buffer[65:0];
      buffer = buffer >> 66;
      fill -= 66;
      foreach (pending_end[i])
        pending_end[i] -= 66;
      while (pending_end.size() > 0 && pending_end[0] <= 0) begin
        source.slots[pending_index[0]].arrival[half] = cycle;
        void'(pending_index.pop_front());
        void'(pending_end.pop_front());
      end
      return word;
    endfunction

    // Our half of the slot holds four 8'h4B4B4B4B dwords
    function bit sync_placeholder(stream_slot slot);
      for (int n = 0; n < 4; n++)
        if (slot.dwords[4*half + n] != 32'h4B4B_4B4B)
          return 0;
      return 1;
    endfunction

    // Our half of the slot is rewritten so that the scrambled data block on the line reads sixteen 8'h4B bytes,
    // the payload of a SYNC ordered set. The model sees the rewritten dwords as sent.
    function void make_lookalike(stream_slot slot);
      scrambler probe;
      logic [127:0] key;
      probe = new(encoder.scramble.state);
      key = probe.apply(128'd0);
      for (int n = 0; n < 4; n++)
        slot.dwords[4*half + n] = 32'h4B4B_4B4B ^ key[32*n +: 32];
    endfunction

    // A clock that comes back lands where the transmitter is now, at a new bit offset
    function void resume();
      buffer = '0;
      fill = 0;
      pending_index.delete();
      pending_end.delete();
      if (partner != null)
        next_slot = partner.next_slot + partner.lag - lag;
      insert(random.range(1, 131));
    endfunction
  endclass

  class config_op;
    logic [63:0] request;
    logic [63:0] response;
    longint req_cycle;
    longint rsp_cycle;
    bit done;
    int phase;
    int stream;
    int epoch;
    int lo_header;
    int hi_header;
    longint lo_trigger;

    function new(logic [63:0] request, int phase, int stream);
      this.request = request;
      this.phase = phase;
      this.stream = stream;
      req_cycle = -1;
      rsp_cycle = -1;
      done = 0;
    endfunction

    function string describe();
      return $sformatf("request %016h (op %0d address %04h) at cycle %0d, response %016h at cycle %0d", request,
                       request[63:62], request[47:32], req_cycle, response, rsp_cycle);
    endfunction

    function string timeout_text(int limit);
      return $sformatf("no response within %0d cycles to %s", limit, describe());
    endfunction
  endclass

  class observed_trigger;
    logic [127:0] data;
    longint cycle;
    int epoch;
  endclass

  class observed_capture;
    logic [31:0] dwords[$];
    longint cycle;
    int epoch;
    int stream;
  endclass

  function automatic string trigger_text(logic [127:0] data);
    return $sformatf("flags %02h path %0d stream %0d key %0d pdf %0h value %03h after %03h length %0d time %0d",
                     data[127:120], data[119:113], data[112:111], data[110:100], data[99:96], data[95:84], data[83:72],
                     data[71:64], data[47:0]);
  endfunction

  // Compares the model's records with what the ports gave, as the model produces them
  class run_checker extends model_sink;
    observed_trigger trig_list[STREAMS][$];
    observed_capture cap_list[STREAMS][$];
    int trig_mode;
    int cap_mode;
    bit timed;
    bit failed;
    string reason;
    int trig_next[STREAMS];
    int cap_next[STREAMS];
    int trig_missing[STREAMS];
    int cap_missing[STREAMS];
    longint release_cycle;
    longint time_min;
    longint time_max;
    longint delay_low;
    longint delay_high;
    longint slot_time[longint];
    int compared_triggers;
    int compared_captures;

    function new();
      delay_low = 64'h7FFF_FFFF;
      delay_high = -64'h7FFF_FFFF;
      compared_triggers = 0;
      compared_captures = 0;
      failed = 0;
    endfunction

    function void fail(string text);
      if (!failed) begin
        failed = 1;
        reason = text;
      end
    endfunction

    function void restart();
      foreach (trig_next[s]) begin
        trig_next[s] = 0;
        cap_next[s] = 0;
        trig_missing[s] = 0;
        cap_missing[s] = 0;
      end
    endfunction

    function void check_time(header_record header, logic [47:0] seen);
      longint key;
      longint delay;
      if (!timed)
        return;
      key = longint'(header.epoch * STREAMS + header.stream) * 64'd10000000 + longint'(header.slot);
      if (slot_time.exists(key)) begin
        if (slot_time[key] != longint'(seen))
          fail($sformatf("time %0d of %s differs from time %0d seen before for the same stream word", seen,
                         header.describe(), slot_time[key]));
      end else begin
        slot_time[key] = longint'(seen);
      end
      delay = longint'(seen) - (header.arrival - release_cycle);
      if (delay < delay_low)
        delay_low = delay;
      if (delay > delay_high)
        delay_high = delay;
      if (delay < time_min || delay > time_max)
        fail($sformatf("time %0d of %s is %0d cycles off its PHY arrival (allowed %0d to %0d)", seen,
                       header.describe(), delay, time_min, time_max));
    endfunction

    function bit same_trigger(trigger_record record, observed_trigger seen);
      return ((record.data ^ seen.data) & record.mask) == '0;
    endfunction

    virtual function void trigger(trigger_record record, longint index);
      int s;
      observed_trigger seen;
      s = int'(record.data[112:111]);
      if (trig_mode == SUBSEQUENCE) begin
        if (trig_next[s] < trig_list[s].size() && same_trigger(record, trig_list[s][trig_next[s]])) begin
          check_time(record.source, trig_list[s][trig_next[s]].data[47:0]);
          trig_next[s]++;
          if (timed)
            compared_triggers++;
        end else begin
          trig_missing[s]++;
        end
        return;
      end
      if (index >= trig_list[s].size()) begin
        if (trig_mode == EXACT)
          fail($sformatf("trigger record %0d of stream %0d was not seen: expected %s for %s", index, s,
                         record.describe(), record.source.describe()));
        return;
      end
      seen = trig_list[s][index];
      if (!same_trigger(record, seen)) begin
        fail($sformatf("trigger record %0d of stream %0d at cycle %0d: expected %s for %s, seen %s", index, s,
                       seen.cycle, record.describe(), record.source.describe(), trigger_text(seen.data)));
        return;
      end
      check_time(record.source, seen.data[47:0]);
      if (timed)
        compared_triggers++;
    endfunction

    function bit same_capture(capture_record record, observed_capture seen);
      if (seen.dwords.size() != 3 + record.body.size())
        return 0;
      if (seen.dwords[1][31:16] != {8'hA5, 8'(record.fragments)})
        return 0;
      if (seen.dwords[2] != record.header_word2())
        return 0;
      foreach (record.body[n])
        if (seen.dwords[3 + n] != record.body[n])
          return 0;
      return 1;
    endfunction

    function string capture_text(observed_capture seen);
      string text;
      text = $sformatf("%0d dwords at cycle %0d:", seen.dwords.size(), seen.cycle);
      foreach (seen.dwords[n])
        if (n < 12)
          text = {text, $sformatf(" %08h", seen.dwords[n])};
      return text;
    endfunction

    virtual function void capture(capture_record record, longint index);
      int s;
      observed_capture seen;
      s = record.stream;
      if (cap_mode == SUBSEQUENCE) begin
        if (cap_next[s] < cap_list[s].size() && same_capture(record, cap_list[s][cap_next[s]])) begin
          seen = cap_list[s][cap_next[s]];
          check_time(record.first, {seen.dwords[1][15:0], seen.dwords[0]});
          cap_next[s]++;
          if (timed)
            compared_captures++;
        end else begin
          cap_missing[s]++;
        end
        return;
      end
      if (index >= cap_list[s].size()) begin
        if (cap_mode == EXACT)
          fail($sformatf("capture record %0d of stream %0d was not seen: expected %s", index, s, record.describe()));
        return;
      end
      seen = cap_list[s][index];
      if (!same_capture(record, seen)) begin
        fail($sformatf("capture record %0d of stream %0d: expected %s, seen %s", index, s, record.describe(),
                       capture_text(seen)));
        return;
      end
      check_time(record.first, {seen.dwords[1][15:0], seen.dwords[0]});
      if (timed)
        compared_captures++;
    endfunction

    function bit stream_complete(int s, tracker_model model);
      case (trig_mode)
        EXACT: if (model.trigger_count[s] != trig_list[s].size()) begin
          fail($sformatf("stream %0d gave %0d trigger records, the model %0d", s, trig_list[s].size(),
                         model.trigger_count[s]));
          return 0;
        end
        PREFIX: if (model.trigger_count[s] < trig_list[s].size()) begin
          fail($sformatf("stream %0d gave %0d trigger records before the reset, the model only %0d", s,
                         trig_list[s].size(), model.trigger_count[s]));
          return 0;
        end
        default: if (trig_next[s] != trig_list[s].size()) begin
          fail($sformatf("stream %0d: trigger record %0d at cycle %0d matches nothing the model expected (%s)", s,
                         trig_next[s], trig_list[s][trig_next[s]].cycle,
                         trigger_text(trig_list[s][trig_next[s]].data)));
          return 0;
        end
      endcase
      case (cap_mode)
        EXACT: if (model.capture_count[s] != cap_list[s].size()) begin
          fail($sformatf("stream %0d gave %0d capture records, the model %0d", s, cap_list[s].size(),
                         model.capture_count[s]));
          return 0;
        end
        PREFIX: if (model.capture_count[s] < cap_list[s].size()) begin
          fail($sformatf("stream %0d gave %0d capture records before the reset, the model only %0d", s,
                         cap_list[s].size(), model.capture_count[s]));
          return 0;
        end
        default: if (cap_next[s] != cap_list[s].size()) begin
          fail($sformatf("stream %0d: capture record %0d matches nothing the model expected (%s)", s, cap_next[s],
                         capture_text(cap_list[s][cap_next[s]])));
          return 0;
        end
      endcase
      return 1;
    endfunction
  endclass

  // One live access of the order search: the state after the headers before each place the access may take
  class search_frame;
    int level;
    int cursor;
    string key;
    tracker_model base;
    int places[$];
    tracker_model states[$];
    int next;
  endclass

  class path_entry;
    int path;
    int stream;
    logic [10:0] key;
    logic [1:0] path_class;
    bit capture;
    bit trace;
    bit credit_check;
    logic [11:0] limit;
    int weight;

    function logic [31:0] tag_value();
      return {13'd0, credit_check, trace, capture, 1'b1, path_class, 2'(stream), key};
    endfunction
  endclass

  // Stimulus state: sources, transmitters, path plan and configuration requests
  class bench_stimulus;
    traffic_policy policy [STREAMS];
    traffic_source source [STREAMS];
    lane_transmitter transmitter [LANES];
    int skew [STREAMS];
    bit gen2;
    longint unsigned seed;
    path_entry plan[$];
    config_op op_queue[$];
    config_op op_log[$];
    int first_open;
    int offset [LANES];

    function new();
      first_open = 0;
      foreach (offset[k])
        offset[k] = 5 + 17 * k + 3 * (k % 2);
    endfunction

    function config_op cfg_post(logic [1:0] op, logic [15:0] address, logic [31:0] data, int phase, int stream);
      config_op entry;
      logic [63:0] request;
      // built apart from new(), because a function result passed straight to a constructor arrives as 0 in Verilator
      request = cfg_request(op, 8'(op_log.size()), address, data);
      entry = new(request, phase, stream);
      op_queue.push_back(entry);
      op_log.push_back(entry);
      return entry;
    endfunction

    function config_op first_pending();
      while (first_open < op_log.size() && op_log[first_open].done)
        first_open++;
      return (first_open < op_log.size()) ? op_log[first_open] : null;
    endfunction

    function string read_text(config_op entry, logic [31:0] value);
      return $sformatf("%s, the case expects %08h", entry.describe(), value);
    endfunction

    function string status_text(int lane, logic [31:0] status, string when, logic [31:0] value, logic [31:0] mask);
      return $sformatf("lane %0d status %08h %s, expected %08h under mask %08h", lane, status, when, value, mask);
    endfunction

    function void slot_targets(int count, output int target [STREAMS]);
      foreach (target[s])
        target[s] = source[s].slots.size() + count;
    endfunction

    function bit slots_reached(int target [STREAMS], int only, bit enable [LANES]);
      foreach (target[s])
        if ((only < 0 || only == s) && enable[2*s] && enable[2*s+1] && source[s].slots.size() < target[s])
          return 0;
      return 1;
    endfunction

    function void make_sources();
      int lag [2];
      for (int s = 0; s < STREAMS; s++) begin
        policy[s] = new(s, gen2, seed * 16 + longint'(s) + 1);
        source[s] = new(s, policy[s], seed * 16 + longint'(s) + 101);
        lag[0] = (skew[s] < 0) ? -skew[s] : 0;
        lag[1] = (skew[s] > 0) ? skew[s] : 0;
        for (int h = 0; h < 2; h++)
          transmitter[2*s+h] = new(2*s+h, source[s], lag[h], offset[2*s+h], seed * 16 + longint'(2*s+h) + 201);
        transmitter[2*s].partner = transmitter[2*s+1];
        transmitter[2*s+1].partner = transmitter[2*s];
      end
      foreach (plan[i])
        policy[plan[i].stream].add_key(plan[i].key, plan[i].weight, plan[i].limit);
    endfunction

    function path_entry add_path(int path, int stream, logic [10:0] key, logic [1:0] path_class, bit capture,
                                 bit trace, bit credit_check, logic [11:0] limit, int weight);
      path_entry entry;
      entry = new;
      entry.path = path;
      entry.stream = stream;
      entry.key = key;
      entry.path_class = path_class;
      entry.capture = capture;
      entry.trace = trace;
      entry.credit_check = credit_check;
      entry.limit = limit;
      entry.weight = weight;
      plan.push_back(entry);
      return entry;
    endfunction

    // sixteen paths per stream; every path is seen through capture or trace
    function void standard_plan(int streams, bit all_capture, bit all_trace);
      for (int s = 0; s < streams; s++)
        for (int i = 0; i < 12; i++)
          void'(add_path(12 * s + i, s, 11'(16 + 29 * i + 7 * s), 2'(i % 4), all_capture || (i % 2 == 0),
                         all_trace || (i % 2 == 1), (i % 4 == 1), (i % 8 == 1) ? 12'd60 : 12'd1500, 1));
    endfunction

    function void write_plan(int phase);
      foreach (plan[i]) begin
        void'(cfg_post(OP_WRITE, 16'(plan[i].path), plan[i].tag_value(), phase, plan[i].stream));
        void'(cfg_post(OP_STATE_WRITE, STATE_CREDIT + 16'(plan[i].path), {8'd0, plan[i].limit, 12'd0}, phase,
                       plan[i].stream));
      end
    endfunction

    function void send(int s, logic [31:0] dword);
      source[s].pending.push_back(dword);
    endfunction

    function void send_fragment(int s, logic [3:0] pdf, logic [10:0] key, int length, logic [31:0] first);
      send(s, usb4_header(pdf, key, 8'(length)));
      for (int n = 0; n < payload_dwords(8'(length)); n++)
        send(s, (n == 0) ? first : {source[s].random.next()});
    endfunction

    function void send_grant(int s, logic [10:0] key, logic [11:0] limit);
      send_fragment(s, 4'b0100, key, 4, {20'hABCDE, limit});
    endfunction

    function void send_numbers(int s, logic [10:0] key, int length, logic [11:0] numbers[$]);
      foreach (numbers[i])
        send_fragment(s, 4'b0011, key, length, {20'hFFFFF, numbers[i]});
    endfunction
  endclass

  // Runs the model over everything the bench sent and compares it with everything the ports gave
  class run_scorer;
    run_checker board;
    traffic_source source [STREAMS];
    config_op op_log[$];
    observed_trigger trig_seen[$];
    observed_capture cap_seen[$];
    int epochs;
    longint epoch_start [int];
    longint release_cycle [int];
    int expected_bond_losses [STREAMS];
    bit relaxed [STREAMS];
    bit bond_floor [STREAMS];
    logic [31:0] lane_expect [LANES];
    logic [31:0] lane_mask [LANES];
    int trig_mode;
    int cap_mode;
    bit infer_fates;
    bit allow_drops;
    bit gen2;
    longint finished_total;
    longint offered_total;
    int deepest;
    string deepest_reason;
    longint search_places;
    // path-state reads of the final read-back, which also fix the order of the last live accesses
    config_op final_state_reads[$];
    string error;
    string notes[$];

    function bit fail(string text);
      if (error == "")
        error = text;
      return 0;
    endfunction

    function bit run();
      offered_total = 0;
      for (int e = 0; e <= epochs; e++)
        if (!score_epoch(e, e == epochs))
          return 0;
      return check_time_order();
    endfunction

    function int epoch_of(longint generated);
      int found;
      found = 0;
      for (int e = 1; e <= epochs; e++)
        if (generated >= epoch_start[e])
          found = e;
      return found;
    endfunction

    function bit fates_from_outputs(int s, header_record headers[$]);
      int t;
      int c;
      observed_trigger seen;
      observed_capture record;
      t = 0;
      c = 0;
      foreach (headers[i]) begin
        headers[i].processed = 0;
        if (t < board.trig_list[s].size()) begin
          seen = board.trig_list[s][t];
          if (seen.data[110:100] == headers[i].key && seen.data[99:96] == headers[i].pdf &&
              seen.data[71:64] == headers[i].length && seen.data[95:84] == headers[i].value) begin
            headers[i].processed = 1;
            t++;
          end
        end
        if (c < board.cap_list[s].size()) begin
          record = board.cap_list[s][c];
          if (record.dwords.size() == 3 + headers[i].body.size() && record.dwords[3] == headers[i].header &&
              (headers[i].body.size() < 2 || record.dwords[4] == headers[i].body[1])) begin
            headers[i].processed = 1;
            c++;
          end
        end
      end
      return 1;
    endfunction

    function void carry_aborts(header_record headers[$]);
      bit carry;
      carry = 0;
      foreach (headers[i]) begin
        if (!headers[i].processed) begin
          carry = 1;
        end else begin
          headers[i].abort_effective = headers[i].abort_before | carry;
          carry = 0;
        end
      end
    endfunction

    function bit advance(tracker_model model, header_record headers[$], int from, int to);
      for (int i = from; i < to; i++) begin
        if (headers[i].processed)
          model.process(headers[i]);
        else
          model.drop(headers[i]);
        if (board.failed)
          return 0;
      end
      return 1;
    endfunction

    function bit response_matches(tracker_model model, config_op entry);
      return model.access(entry.request) == entry.response;
    endfunction

    // The interface leaves free the order of a path-state access among the headers that arrive around its
    // request, and often no output before the final read-back tells the orders apart (a credit write followed
    // by data fragments on a path without credit check changes only C.consumed, which no record carries). So
    // an order fits only if it also gives the final read-back of the path-state words of this stream's paths:
    // those whose tag names the stream when its scoring starts and after its last header. Live tag writes
    // keep a path on its stream in every run, so no later stream changes these words.
    function bit final_state_fits(int s, tracker_model start, tracker_model model);
      int path;
      logic [63:0] expected;
      foreach (final_state_reads[i]) begin
        path = int'(final_state_reads[i].request[39:32]);
        if (start.tag[path][12:11] != 2'(s) || model.tag[path][12:11] != 2'(s))
          continue;
        expected = model.access(final_state_reads[i].request);
        if (expected != final_state_reads[i].response) begin
          board.fail($sformatf("final read of address %04h gives %08h, the model %08h after this order",
                               final_state_reads[i].request[47:32], final_state_reads[i].response[31:0],
                               expected[31:0]));
          return 0;
        end
      end
      return 1;
    endfunction

    // Paths whose words can differ between two orders of one stream's live accesses: those whose tag names the
    // stream and those that an access addresses. No other path changes while the stream is searched.
    function void search_paths(int s, tracker_model start, config_op ops[$], output int paths[$]);
      bit listed[int];
      int path;
      for (int p = 0; p < PATHS; p++)
        if (start.tag[p][12:11] == 2'(s))
          listed[p] = 1;
      foreach (ops[i]) begin
        path = -1;
        if (ops[i].request[63:62] >= OP_STATE_WRITE && start.state_decoded(ops[i].request[47:32]))
          path = int'(ops[i].request[39:32]);
        else if (ops[i].request[47:32] < 16'(PATHS))
          path = int'(ops[i].request[47:32]);
        if (path >= 0)
          listed[path] = 1;
      end
      paths = {};
      foreach (listed[p])
        paths.push_back(p);
    endfunction

    // Everything of the model that the rest of the search, the final read-back and the counters can depend on
    function string search_key(int s, int level, int cursor, tracker_model state, int paths[$]);
      string key;
      reassembly_state packet;
      key = $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", level, cursor, state.trigger_count[s],
                      state.capture_count[s], state.aborts[s], state.header_drops[s], state.unmatched,
                      state.finished, state.records, state.trigger_drops);
      foreach (paths[i])
        key = {key, $sformatf(" %h %h %h", state.tag[paths[i]], state.credit[paths[i]],
                              state.sequence_state[paths[i]])};
      packet = state.open_packet[s];
      if (packet.open) begin
        key = {key, $sformatf(" open %0d %0d %0d", packet.path, packet.fragments, packet.first.index)};
        foreach (packet.body[n])
          key = {key, $sformatf(" %h", packet.body[n])};
      end
      return key;
    endfunction

    // The places that access `level` may take from `cursor` on, each with the state after the headers before it
    function search_frame open_frame(int s, int level, int cursor, tracker_model state, string key,
                                     header_record headers[$], config_op ops[$]);
      search_frame frame;
      tracker_model walk;
      int first;
      frame = new;
      frame.level = level;
      frame.cursor = cursor;
      frame.key = key;
      frame.base = state;
      frame.next = 0;
      search_places++;
      if (level == ops.size())
        return frame;
      walk = state.copy();
      board.failed = 0;
      first = (cursor > ops[level].lo_header) ? cursor : ops[level].lo_header;
      if (!advance(walk, headers, cursor, first)) begin
        note_deepest(level, $sformatf("before %s: %s", ops[level].describe(), board.reason));
        return frame;
      end
      for (int k = first; k <= ops[level].hi_header; k++) begin
        if (walk.trigger_count[s] >= ops[level].lo_trigger) begin
          frame.places.push_back(k);
          frame.states.push_back(walk.copy());
        end
        if (k == ops[level].hi_header)
          break;
        board.failed = 0;
        if (!advance(walk, headers, k, k + 1)) begin
          note_deepest(level, $sformatf("before %s: %s", ops[level].describe(), board.reason));
          break;
        end
      end
      // A write is most often granted close to its response, so its last places are tried first.
      if (changes_state(ops[level])) begin
        frame.places.reverse();
        frame.states.reverse();
      end
      return frame;
    endfunction

    function bit changes_state(config_op entry);
      return !entry.request[62] && !entry.response[61];
    endfunction

    function void note_deepest(int level, string text);
      if (level >= deepest) begin
        deepest = level;
        deepest_reason = text;
      end
    endfunction

    // Places each live request of one stream among that stream's headers so that every output matches. The search
    // goes depth first over the places of each access in request order. A place reached again with the same
    // model state (same access, same header, same words and counts) has the same future, so a state that failed
    // once is not searched again; this bounds the search by the number of distinct states, not of orders.
    function bit search(int s, tracker_model start, header_record headers[$], config_op ops[$],
                        output int chosen[$]);
      search_frame frames[$];
      search_frame frame;
      tracker_model trial;
      bit failed[string];
      int paths[$];
      string key;
      int level;
      int k;
      deepest = -1;
      deepest_reason = "";
      search_places = 0;
      chosen = {};
      foreach (ops[i])
        chosen.push_back(0);
      search_paths(s, start, ops, paths);
      board.timed = 0;
      frames.push_back(open_frame(s, 0, 0, start.copy(), search_key(s, 0, 0, start, paths), headers, ops));
      while (frames.size() > 0) begin
        frame = frames[$];
        level = frame.level;
        if (search_places > SEARCH_LIMIT) begin
          deepest_reason = {deepest_reason, $sformatf(" (search stopped after %0d places)", SEARCH_LIMIT)};
          return 0;
        end

        // every access placed: the rest of the stream and its final words
        if (level == ops.size()) begin
          void'(frames.pop_back());
          trial = frame.base.copy();
          board.failed = 0;
          if (advance(trial, headers, frame.cursor, headers.size()) && board.stream_complete(s, trial) &&
              final_state_fits(s, start, trial))
            return 1;
          note_deepest(level, $sformatf("after the last live access: %s", board.reason));
          failed[frame.key] = 1;
          continue;
        end

        if (frame.next >= frame.places.size()) begin
          if (frame.places.size() == 0)
            note_deepest(level, $sformatf("%s fits no place from header %0d on", ops[level].describe(),
                                          frame.cursor));
          failed[frame.key] = 1;
          void'(frames.pop_back());
          continue;
        end
        k = frame.places[frame.next];
        trial = frame.states[frame.next].copy();
        frame.next++;
        if (!response_matches(trial, ops[level])) begin
          note_deepest(level, $sformatf("%s fits no place from header %0d on", ops[level].describe(), k));
          continue;
        end
        // An access that changes no state fits best at its first place, since every later one leaves less.
        if (!changes_state(ops[level]))
          frame.next = frame.places.size();
        key = search_key(s, level + 1, k, trial, paths);
        if (failed.exists(key))
          continue;
        chosen[level] = k;
        frames.push_back(open_frame(s, level + 1, k, trial, key, headers, ops));
      end
      return 0;
    endfunction

    function bit replay(int s, tracker_model model, header_record headers[$], config_op ops[$], int chosen[$]);
      int next_op;
      next_op = 0;
      board.timed = 1;
      board.failed = 0;
      for (int i = 0; i <= headers.size(); i++) begin
        while (next_op < ops.size() && chosen[next_op] == i) begin
          if (!response_matches(model, ops[next_op])) begin
            board.fail($sformatf("live %s does not fit among the headers of stream %0d", ops[next_op].describe(), s));
            return 0;
          end
          next_op++;
        end
        if (i < headers.size() && !advance(model, headers, i, i + 1))
          return 0;
      end
      return board.stream_complete(s, model);
    endfunction

    // accesses whose response does not depend on traffic
    function bit register_only(tracker_model model, logic [63:0] request);
      logic [15:0] address;
      address = request[47:32];
      if (request[63:62] >= OP_STATE_WRITE)
        return !model.state_decoded(address);
      if (address < 16'(PATHS))
        return 0;
      if (request[63:62] == OP_WRITE)
        return 1;
      return !model.register_decoded(address) || address == REG_CONTROL || address == REG_LANE_SETTINGS;
    endfunction

    function bit counter_address(logic [15:0] address);
      return address >= REG_HEADER_DROPS && address <= REG_RECORDS;
    endfunction

    function bit relaxed_counter(logic [15:0] address);
      if (address >= REG_HEC_ERRORS && address < REG_ABORTS)
        return relaxed[address[1:0]];
      if (address == REG_UNMATCHED || address == REG_FINISHED)
        return relaxed[0] | relaxed[1] | relaxed[2] | relaxed[3];
      if (address >= REG_BOND_LOSSES && address < REG_TRIGGER_DROPS)
        return bond_floor[address[1:0]];
      return 0;
    endfunction

    function bit score_epoch(int e, bit last);
      stream_parser parser [STREAMS];
      header_record headers [STREAMS][$];
      config_op live [STREAMS][$];
      config_op final_ops[$];
      tracker_model model;
      tracker_model registers;
      tracker_model start;
      int chosen[$];
      int no_positions[$];
      config_op none[$];
      logic [63:0] expected;
      logic [15:0] address;
      int hec [STREAMS];
      bit cut_off;
      int drops;
      int lane;
      string mismatches[$];
      string text;

      board.release_cycle = release_cycle[e];
      board.trig_mode = last ? trig_mode : PREFIX;
      board.cap_mode = last ? cap_mode : PREFIX;
      board.restart();
      foreach (board.trig_list[s]) begin
        board.trig_list[s].delete();
        board.cap_list[s].delete();
      end
      foreach (trig_seen[i])
        if (trig_seen[i].epoch == e)
          board.trig_list[int'(trig_seen[i].data[112:111])].push_back(trig_seen[i]);
      foreach (cap_seen[i])
        if (cap_seen[i].epoch == e)
          board.cap_list[cap_seen[i].stream].push_back(cap_seen[i]);

      // headers as each extractor finds them
      for (int s = 0; s < STREAMS; s++) begin
        parser[s] = new(s, gen2);
        hec[s] = 0;
        // A control block on one lane of the pair alone ends the bond, and the bonder discards every slot up to
        // the next SYNC pair. A fragment cut there is completed before the abort that the loss carries.
        cut_off = 0;
        foreach (source[s].slots[i]) begin
          if (source[s].slots[i].kind == SLOT_CONTROL && source[s].slots[i].control_mask != 2'b11 && !cut_off) begin
            parser[s].cut();
            cut_off = 1;
          end
          if (source[s].slots[i].kind == SLOT_SYNC)
            cut_off = 0;
          if (source[s].slots[i].bond_loss_before)
            parser[s].abort_cause();
          if (source[s].slots[i].kind == SLOT_DATA && !cut_off)
            parser[s].push_slot(source[s].slots[i]);
        end
        foreach (parser[s].headers[i]) begin
          header_record header;
          header = parser[s].headers[i];
          header.epoch = epoch_of(source[s].slots[header.slot].generated);
          header.arrival = source[s].slots[header.slot].arrival[0];
          header.complete = source[s].slots[header.slot].complete();
          header.processed = 1;
          if (header.epoch == e)
            headers[s].push_back(header);
        end
        foreach (parser[s].error_slots[i])
          if (epoch_of(source[s].slots[parser[s].error_slots[i]].generated) == e)
            hec[s]++;
        if (infer_fates && last) begin
          void'(fates_from_outputs(s, headers[s]));
          carry_aborts(headers[s]);
        end
      end

      // requests by kind
      model = new(PATHS);
      registers = new(PATHS);
      model.sink = scoreboard;
      foreach (op_log[i]) begin
        config_op entry;
        entry = op_log[i];
        if (entry.epoch != e || entry.phase == PHASE_UNCHECKED)
          continue;
        if (register_only(registers, entry.request)) begin
          expected = registers.access(entry.request);
          if (expected != entry.response)
            return fail($sformatf("register access %s, expected response %016h", entry.describe(), expected));
          continue;
        end
        case (entry.phase)
          PHASE_SETUP: begin
            expected = model.access(entry.request);
            if (expected != entry.response)
              return fail($sformatf("set-up access %s, expected response %016h", entry.describe(), expected));
          end
          PHASE_LIVE: begin
            if (entry.stream < 0)
              return fail($sformatf("live access without a stream: %s", entry.describe()));
            entry.lo_trigger = 0;
            foreach (board.trig_list[entry.stream][t])
              if (board.trig_list[entry.stream][t].cycle < entry.req_cycle)
                entry.lo_trigger++;
            entry.lo_header = 0;
            entry.hi_header = 0;
            foreach (headers[entry.stream][h]) begin
              if (headers[entry.stream][h].complete < entry.req_cycle - SETTLE_CYCLES)
                entry.lo_header = h + 1;
              if (headers[entry.stream][h].complete < entry.rsp_cycle)
                entry.hi_header = h + 1;
            end
            live[entry.stream].push_back(entry);
          end
          default:
            final_ops.push_back(entry);
        endcase
      end

      final_state_reads.delete();
      foreach (final_ops[i])
        if (final_ops[i].request[63:62] == OP_STATE_READ)
          final_state_reads.push_back(final_ops[i]);

      // each stream against the model
      for (int s = 0; s < STREAMS; s++) begin
        start = model.copy();
        if (live[s].size() > 0) begin
          if (!search(s, start, headers[s], live[s], chosen))
            return fail({$sformatf("epoch %0d stream %0d: no order of the %0d live accesses fits the outputs (", e, s,
                                   live[s].size()), deepest_reason, $sformatf("; %0d places searched)", search_places)});
          model = start.copy();
          if (!replay(s, model, headers[s], live[s], chosen))
            return fail($sformatf("epoch %0d stream %0d: %s", e, s, board.reason));
        end else begin
          if (!replay(s, model, headers[s], none, no_positions))
            return fail($sformatf("epoch %0d stream %0d: %s", e, s, board.reason));
        end
        model.hec_errors[s] = hec[s];
        model.bond_losses[s] = expected_bond_losses[s];
        drops = 0;
        foreach (headers[s][i])
          if (!headers[s][i].processed)
            drops++;
        if (drops > 0 && !allow_drops)
          return fail($sformatf("stream %0d lost %0d headers in a run that allows none", s, drops));
        offered_total += headers[s].size();
        notes.push_back($sformatf("epoch %0d stream %0d: %0d headers, %0d dropped, %0d trigger and %0d capture %s",
                                  e, s, headers[s].size(), drops, board.trig_list[s].size(),
                                  board.cap_list[s].size(), $sformatf("records, %0d live accesses", live[s].size())));
        if (live[s].size() > 0)
          notes.push_back($sformatf("epoch %0d stream %0d: the order search opened %0d places", e, s, search_places));
      end

      if (!last)
        return 1;

      // counts that only the outputs fix
      foreach (board.trig_missing[s]) begin
        model.trigger_drops += board.trig_missing[s];
        model.aborts[s] += board.cap_missing[s];
        model.records -= board.cap_missing[s];
      end
      finished_total = model.finished;

      foreach (final_ops[i]) begin
        config_op entry;
        entry = final_ops[i];
        address = entry.request[47:32];
        if (entry.request[63:62] == OP_READ && address >= REG_LANE_STATUS && address < REG_LANE_STATUS + LANES) begin
          lane = int'(address[2:0]);
          if ((entry.response[31:0] & lane_mask[lane]) != (lane_expect[lane] & lane_mask[lane]) ||
              entry.response[61])
            mismatches.push_back($sformatf("lane %0d status %08h, expected %08h under mask %08h", lane,
                                           entry.response[31:0], lane_expect[lane], lane_mask[lane]));
          continue;
        end
        expected = model.access(entry.request);
        if (entry.request[63:62] == OP_READ && counter_address(address) && relaxed_counter(address)) begin
          if (entry.response[63:32] != expected[63:32] || entry.response[31:0] < expected[31:0])
            mismatches.push_back($sformatf("counter %04h reads %0d, expected at least %0d", address,
                                           entry.response[31:0], expected[31:0]));
          continue;
        end
        if (expected[61] != entry.response[61])
          mismatches.push_back($sformatf("address %04h (op %0d) error bit %0d, expected %0d", address,
                                         entry.request[63:62], entry.response[61], expected[61]));
        else if (expected != entry.response)
          mismatches.push_back($sformatf("address %04h (op %0d) reads %08h, expected %08h", address,
                                         entry.request[63:62], entry.response[31:0], expected[31:0]));
      end
      if (mismatches.size() > 0) begin
        text = $sformatf("%0d final reads differ:", mismatches.size());
        foreach (mismatches[i])
          if (i < 12)
            text = {text, " ", mismatches[i], ";"};
        return fail(text);
      end
      return 1;
    endfunction

    // stream words of one stream carry strictly increasing times
    function bit check_time_order();
      longint key;
      longint previous_key;
      longint previous_time;
      previous_key = -1;
      if (board.slot_time.first(key)) begin
        do begin
          if (previous_key >= 0 && key / 10000000 == previous_key / 10000000 &&
              board.slot_time[key] <= previous_time)
            return fail($sformatf("stream %0d: time %0d of slot %0d is not after time %0d of slot %0d",
                                  key / 10000000 % STREAMS,
                               board.slot_time[key], key % 10000000, previous_time, previous_key % 10000000));
          previous_key = key;
          previous_time = board.slot_time[key];
        end while (board.slot_time.next(key));
      end
      return 1;
    endfunction
  endclass

  // pins
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [135:0] scan_in = '0;
  wire [135:0] scan_out;
  logic [65:0] phy_data [LANES];
  logic lane_rclk [LANES];
  logic lane_rst_n [LANES];
  wire [255:0] cap_tdata;
  wire [31:0] cap_tkeep;
  wire cap_tlast;
  wire cap_tvalid;
  logic cap_tready = 1'b0;
  wire [127:0] trig_data;
  wire trig_valid;
  logic trig_ready = 1'b0;
  logic [63:0] cfg_req_data = '0;
  logic cfg_req_valid = 1'b0;
  wire cfg_req_ready;
  wire [63:0] cfg_rsp_data;
  wire cfg_rsp_valid;
  logic cfg_rsp_ready = 1'b0;

  tracker dut (
    .phy_data_0(phy_data[0]),
    .phy_data_1(phy_data[1]),
    .phy_data_2(phy_data[2]),
    .phy_data_3(phy_data[3]),
    .phy_data_4(phy_data[4]),
    .phy_data_5(phy_data[5]),
    .phy_data_6(phy_data[6]),
    .phy_data_7(phy_data[7]),
    .lane_rclk_0(lane_rclk[0]),
    .lane_rclk_1(lane_rclk[1]),
    .lane_rclk_2(lane_rclk[2]),
    .lane_rclk_3(lane_rclk[3]),
    .lane_rclk_4(lane_rclk[4]),
    .lane_rclk_5(lane_rclk[5]),
    .lane_rclk_6(lane_rclk[6]),
    .lane_rclk_7(lane_rclk[7]),
    .lane_rst_n_0(lane_rst_n[0]),
    .lane_rst_n_1(lane_rst_n[1]),
    .lane_rst_n_2(lane_rst_n[2]),
    .lane_rst_n_3(lane_rst_n[3]),
    .lane_rst_n_4(lane_rst_n[4]),
    .lane_rst_n_5(lane_rst_n[5]),
    .lane_rst_n_6(lane_rst_n[6]),
    .lane_rst_n_7(lane_rst_n[7]),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_tdata(cap_tdata),
    .cap_tkeep(cap_tkeep),
    .cap_tlast(cap_tlast),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .trig_data(trig_data),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .cfg_req_data(cfg_req_data),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready)
  );

  // run state
  string test_name;
  longint unsigned seed;
  real core_period;
  longint cycle = 0;
  bit lanes_ready = 0;
  real lane_period [LANES];
  real lane_phase [LANES];
  bit lane_enable [LANES];
  bit lane_started [LANES];
  int lane_gap [LANES];
  real core_edge;
  real core_tick;
  traffic_policy policy [STREAMS];
  traffic_source source [STREAMS];
  lane_transmitter transmitter [LANES];
  int skew [STREAMS];
  bit gen2 = 0;
  logic [31:0] lane_settings = 32'h0000_0048;
  bench_stimulus stim;
  config_op outstanding[$];
  config_op driving;
  observed_trigger trig_seen[$];
  observed_capture cap_seen[$];
  logic [31:0] capture_dwords[$];
  int epoch = 0;
  longint epoch_start [int];
  longint release_cycle [int];
  bit core_reset_active = 1;
  longint reset_assert_cycle = 0;
  longint ready_rise_cycle = -1;
  bit ready_fell = 0;
  longint last_output_cycle = 0;
  longint capture_beats = 0;
  int expected_bond_losses [STREAMS];
  bit relaxed [STREAMS];
  // the bond losses of a stream are checked as at least the expected count
  bit bond_floor [STREAMS];
  logic [31:0] lane_expect [LANES];
  logic [31:0] lane_mask [LANES];
  int first_stream = 0;
  int last_stream = 3;
  bit activate = 1;
  int trig_mode = EXACT;
  int cap_mode = EXACT;
  bit infer_fates = 0;
  bit allow_drops = 0;
  int cap_ready_percent = 100;
  int trig_ready_percent = 100;
  int rsp_ready_percent = 100;
  prng handshake_random;
  longint finished_total = 0;
  longint offered_total = 0;
  run_checker scoreboard;
  lane_decoder decoder [LANES];
  bit decode_lanes = 0;
  int resyncs;
  int misaligned;
  // set by a case that drives the pins itself (tests/cases/scan_roots.svh)
  bit pins_direct = 0;

  // failure reporting
  function automatic void fail_now(string text);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", text, test_name, cycle, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clocks
  initial begin
    core_period = 0.94118;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_tick = $realtime - core_edge;
    core_edge = $realtime;
  end

  // PHY drivers, one per lane
  for (genvar k = 0; k < LANES; k++) begin : phy
    initial begin
      real rise;
      lane_rclk[k] = 1'b0;
      phy_data[k] = '0;
      lane_started[k] = 0;
      lane_gap[k] = 0;
      wait (lanes_ready);
      #(lane_phase[k]);
      forever begin
        if (!lane_enable[k]) begin
          lane_rclk[k] = 1'b0;
          wait (lane_enable[k]);
          if (lane_started[k])
            transmitter[k].resume();
        end
        lane_started[k] = 1;
        lane_rclk[k] = 1'b1;
        rise = $realtime;
        #(PHY_DELAY);
        phy_data[k] = transmitter[k].next_word(cycle);
        if (decode_lanes)
          decoder[k].push_word(phy_data[k]);
        #(lane_period[k] / 2.0 - PHY_DELAY);
        lane_rclk[k] = 1'b0;

        // A gap puts the next rising edge a whole number of core cycles after this one, so the clock
        // detector sees exactly that many cycles between toggles. No bit is lost, and the lane stays aligned.
        if (lane_gap[k] > 0) begin
          #(rise + real'(lane_gap[k]) * core_tick - $realtime);
          lane_gap[k] = 0;
        end else begin
          #(lane_period[k] / 2.0);
        end
      end
    end
  end

  // handshake inputs change at the falling edge
  always @(negedge core_clk) begin
    if (!pins_direct) begin
      cap_tready <= handshake_random.chance(cap_ready_percent);
      trig_ready <= handshake_random.chance(trig_ready_percent);
      cfg_rsp_ready <= handshake_random.chance(rsp_ready_percent);
      if (driving == null && stim.op_queue.size() > 0)
        driving = stim.op_queue.pop_front();
      cfg_req_valid <= (driving != null);
      cfg_req_data <= (driving != null) ? driving.request : 64'd0;
    end
  end

  // A netlist starts from any state, and the bench judges no output before the first reset has acted: core_rst_n
  // is low from time 0, and the outputs fall within 8 cycles of it.
  bit outputs_judged = 0;
  always @(posedge core_clk)
    if (cycle >= 8)
      outputs_judged <= 1;

  // configuration port
  always @(posedge core_clk) begin
    config_op op;
    if (!pins_direct) begin
      if (cfg_req_valid && cfg_req_ready) begin
        driving.req_cycle = cycle;
        driving.epoch = epoch;
        outstanding.push_back(driving);
        driving = null;
      end
      if (cfg_rsp_valid && cfg_rsp_ready && outputs_judged) begin
        if (outstanding.size() == 0)
          fail_now($sformatf("configuration response %016h with no request outstanding", cfg_rsp_data));
        op = outstanding.pop_front();
        op.response = cfg_rsp_data;
        op.rsp_cycle = cycle;
        op.done = 1;
        if (cfg_rsp_data[63:62] != op.request[63:62] || cfg_rsp_data[60:56] != 5'd0 ||
            cfg_rsp_data[55:32] != op.request[55:32])
          fail_now($sformatf("configuration response out of order or malformed: %s", op.describe()));
        if (!cfg_rsp_data[61] && (op.request[63:62] == OP_WRITE || op.request[63:62] == OP_STATE_WRITE) &&
            cfg_rsp_data[31:0] != 32'd0)
          fail_now($sformatf("write response carries read data: %s", op.describe()));
      end
    end
  end

  // valid/ready rules and reset behaviour of every output port
  logic [127:0] trig_held;
  logic [255:0] cap_held;
  logic [31:0] cap_keep_held;
  logic cap_last_held;
  logic [63:0] rsp_held;
  bit trig_stalled = 0;
  bit cap_stalled = 0;
  bit rsp_stalled = 0;

  always @(posedge core_clk) begin
    observed_trigger trigger_seen;
    if (!pins_direct) begin
      if (lanes_ready && ($isunknown(cap_tvalid) || $isunknown(trig_valid) || $isunknown(cfg_rsp_valid) ||
                          $isunknown(cfg_req_ready)))
        fail_now("unknown value on a valid or ready output");

      // The reset reaches the units through a synchronizer, so the outputs get a few cycles to fall.
      if (!ready_fell) begin
        if (!cfg_req_ready)
          ready_fell = 1;
        else if (cycle >= reset_assert_cycle + 8)
          fail_now("cfg_req_ready still high 8 cycles after core_rst_n fell");
      end
      if (cycle >= reset_assert_cycle + 8 && (core_reset_active || cycle < release_cycle[epoch] + 5) &&
          (cap_tvalid || trig_valid || cfg_rsp_valid || cfg_req_ready))
        fail_now("a valid or ready output is high while the core is in reset");
      if (ready_fell && cfg_req_ready && ready_rise_cycle < 0 && outputs_judged) begin
        ready_rise_cycle = cycle;
        if (core_reset_active || cycle < release_cycle[epoch] + 64)
          fail_now($sformatf("cfg_req_ready rose %0d cycles after the reset ended, inside the state clear",
                             cycle - release_cycle[epoch]));
      end

      if (trig_stalled && (!trig_valid || trig_data != trig_held))
        fail_now("trig_valid dropped or trig_data changed while trig_ready was low");
      if (cap_stalled && (!cap_tvalid || cap_tdata != cap_held || cap_tkeep != cap_keep_held ||
                          cap_tlast != cap_last_held))
        fail_now("cap_tvalid dropped or the beat changed while cap_tready was low");
      if (rsp_stalled && (!cfg_rsp_valid || cfg_rsp_data != rsp_held))
        fail_now("cfg_rsp_valid dropped or cfg_rsp_data changed while cfg_rsp_ready was low");
      // The outputs are judged only once the first reset has acted: a netlist starts from any state.
      trig_stalled = trig_valid && !trig_ready && outputs_judged;
      cap_stalled = cap_tvalid && !cap_tready && outputs_judged;
      rsp_stalled = cfg_rsp_valid && !cfg_rsp_ready && outputs_judged;
      trig_held = trig_data;
      cap_held = cap_tdata;
      cap_keep_held = cap_tkeep;
      cap_last_held = cap_tlast;
      rsp_held = cfg_rsp_data;

      if (trig_valid && trig_ready && outputs_judged) begin
        if (trig_data[127:126] != 2'b00 || trig_data[125:120] == 6'd0 || trig_data[63:48] != 16'd0)
          fail_now($sformatf("malformed trigger record %s", trigger_text(trig_data)));
        trigger_seen = new;
        trigger_seen.data = trig_data;
        trigger_seen.cycle = cycle;
        trigger_seen.epoch = (cycle < reset_assert_cycle + EPOCH_GUARD) ? epoch - 1 : epoch;
        if (core_reset_active && epoch == 0)
          fail_now("trigger record before the first reset ended");
        trig_seen.push_back(trigger_seen);
        last_output_cycle = cycle;
      end

      if (cap_tvalid && cap_tready && outputs_judged) begin
        take_beat();
        last_output_cycle = cycle;
      end

      // a record cut by a core reset is dropped with the old epoch
      if (epoch > 0 && cycle == reset_assert_cycle + EPOCH_GUARD)
        capture_dwords.delete();
    end
  end

  // capture beats: whole dwords from dword 0, full beats unless flushed
  task automatic take_beat();
    int count;
    count = 0;
    while (count < 8 && cap_tkeep[4*count +: 4] == 4'hF)
      count++;
    if (count == 0 || cap_tkeep != 32'((64'd1 << (4 * count)) - 1))
      fail_now($sformatf("cap_tkeep %08h does not cover whole dwords from dword 0", cap_tkeep));
    if (!cap_tlast && count != 8)
      fail_now($sformatf("partial beat (tkeep %08h) without cap_tlast", cap_tkeep));
    if (cap_tlast && count == 8)
      fail_now("a full beat is marked cap_tlast");
    capture_beats++;
    for (int n = 0; n < count; n++)
      capture_dwords.push_back(cap_tdata[32*n +: 32]);
    parse_capture();
  endtask

  task automatic parse_capture();
    int body;
    observed_capture record;
    while (capture_dwords.size() >= 3) begin
      if (capture_dwords[1][31:24] != 8'hA5 || capture_dwords[2][31:21] != 11'd0 || capture_dwords[2][11])
        fail_now($sformatf("capture stream out of step: record header %08h %08h %08h", capture_dwords[0],
                           capture_dwords[1], capture_dwords[2]));
      body = int'(capture_dwords[2][10:0]);
      if (capture_dwords.size() < 3 + body)
        return;
      record = new;
      record.cycle = cycle;
      record.epoch = (cycle < reset_assert_cycle + EPOCH_GUARD) ? epoch - 1 : epoch;
      record.stream = int'(capture_dwords[2][13:12]);
      repeat (3 + body)
        record.dwords.push_back(capture_dwords.pop_front());
      cap_seen.push_back(record);
    end
  endtask

  // configuration requests
  function automatic config_op cfg_post(logic [1:0] op, logic [15:0] address, logic [31:0] data, int phase,
                                        int stream = -1);
    return stim.cfg_post(op, address, data, phase, stream);
  endfunction

  task automatic cfg_wait(config_op entry, int limit = 4000);
    longint start;
    start = cycle;
    while (!entry.done) begin
      if (cycle - start > limit)
        fail_now(entry.timeout_text(limit));
      @(posedge core_clk);
    end
  endtask

  task automatic cfg_wait_all(int limit = 8000);
    config_op entry;
    entry = stim.first_pending();
    while (entry != null) begin
      cfg_wait(entry, limit);
      entry = stim.first_pending();
    end
  endtask

  task automatic cfg_access(logic [1:0] op, logic [15:0] address, logic [31:0] data, int phase, int stream,
                            output logic [31:0] read_data);
    config_op entry;
    entry = cfg_post(op, address, data, phase, stream);
    cfg_wait(entry);
    read_data = entry.response[31:0];
  endtask

  task automatic read_lane_status(int lane, output logic [31:0] status);
    cfg_access(OP_READ, REG_LANE_STATUS + 16'(lane), 32'd0, PHASE_UNCHECKED, -1, status);
    if ($test$plusargs("trace_status"))
      note($sformatf("lane %0d status %08h", lane, status));
  endtask

  task automatic expect_lane_status(int lane, logic [31:0] value, logic [31:0] mask, string when);
    logic [31:0] status;
    read_lane_status(lane, status);
    if ((status & mask) != (value & mask))
      fail_now(stim.status_text(lane, status, when, value, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_locked(int first, int last, int limit = 6000, int poll = 40);
    logic [31:0] status;
    longint start;
    bit all_locked;
    string seen;
    start = cycle;
    forever begin
      all_locked = 1;
      seen = "";
      for (int k = first; k <= last; k++) begin
        read_lane_status(k, status);
        seen = {seen, $sformatf(" %08h", status)};
        if (!status[0])
          all_locked = 0;
      end
      if (all_locked)
        return;
      if (cycle - start > limit)
        fail_now($sformatf("lanes %0d to %0d not locked after %0d cycles, status%s", first, last, limit, seen));
      wait_cycles(poll);
    end
  endtask

  task automatic wait_unlocked(int lane, int limit = 2000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_lane_status(lane, status);
      if (!status[0])
        return;
      if (cycle - start > limit)
        fail_now($sformatf("lane %0d still locked %0d cycles after the disturbance", lane, limit));
      wait_cycles(4);
    end
  endtask

  // A slip of one lane's line by `bits`, made just after its stream's SYNC slot so that the relock comes well before
  // the next one. Gives the first slot that the slip cuts.
  task automatic slip_lane(int lane, int bits, output int cut);
    traffic_source line;
    longint start;
    line = source[lane / 2];
    start = cycle;
    while (transmitter[lane].next_slot % line.sync_interval != 1) begin
      if (cycle - start > 100 * line.sync_interval)
        fail_now($sformatf("lane %0d made no SYNC slot to slip behind", lane));
      @(posedge core_clk);
    end
    cut = (transmitter[lane].pending_index.size() > 0) ? transmitter[lane].pending_index[0] :
                                                           transmitter[lane].next_slot;
    transmitter[lane].insert(bits);
  endtask

  function automatic longint slot_arrival(int lane, int slot);
    traffic_source line;
    line = source[lane / 2];
    return (slot < line.slots.size()) ? line.slots[slot].arrival[lane % 2] : -1;
  endfunction

  // Lane status read back to back after a slip. The lane reads locked until it loses lock, then unlocked until the
  // first SYNC block of its new lock has crossed, then locked in every read. The losing block is at least the bad
  // limit of blocks past the cut, so that SYNC block is no earlier than the first SYNC slot there, and it is no
  // later than the first SYNC slot two SYNC intervals past the cut. The lane writes a block into its deskew
  // buffer at most 24 cycles after it reaches the pin, the bound that blk_time is checked against, and a read
  // returns the status within 16 cycles.
  task automatic watch_relock(int lane, int cut);
    traffic_source line;
    logic [31:0] status;
    config_op entry;
    int interval;
    int bad_limit;
    int earliest;
    int latest;
    int phase;
    int locked_reads;
    longint fell;
    longint rose;
    longint start;
    line = source[lane / 2];
    interval = line.sync_interval;
    bad_limit = (lane_settings[7:4] == 4'd0) ? 16 : int'(lane_settings[7:4]);
    earliest = (cut + bad_limit + interval - 1) / interval * interval;
    latest = (cut + 2 * interval + interval - 1) / interval * interval;
    phase = 0;
    locked_reads = 0;
    start = cycle;
    while (phase < 2 || locked_reads < 8) begin
      entry = cfg_post(OP_READ, REG_LANE_STATUS + 16'(lane), 32'd0, PHASE_UNCHECKED);
      cfg_wait(entry);
      status = entry.response[31:0];
      if (slot_arrival(lane, latest) >= 0 && entry.req_cycle > slot_arrival(lane, latest) + 40 && !status[0])
        fail_now($sformatf("lane %0d still unlocked at cycle %0d, %0d cycles after SYNC slot %0d reached the pin", lane,
                           entry.req_cycle, entry.req_cycle - slot_arrival(lane, latest), latest));
      case (phase)
        0: if (!status[0]) begin
          phase = 1;
          fell = entry.rsp_cycle;
        end
        1: if (status[0]) begin
          if (slot_arrival(lane, earliest) < 0 || entry.rsp_cycle < slot_arrival(lane, earliest) + 2)
            fail_now($sformatf("lane %0d read locked at cycle %0d after its slip, before SYNC slot %0d %s", lane,
                               entry.rsp_cycle, earliest, "could reach its deskew head"));
          phase = 2;
          rose = entry.rsp_cycle;
        end
        default: begin
          if (!status[0])
            fail_now($sformatf("lane %0d read unlocked again at cycle %0d, after it read locked at cycle %0d", lane,
                               entry.rsp_cycle, rose));
          locked_reads++;
        end
      endcase
      if (cycle - start > 4000)
        fail_now($sformatf("lane %0d did not lose and regain lock within 4000 cycles of its slip", lane));
    end
    note($sformatf("lane %0d slipped at slot %0d: unlocked from cycle %0d, locked from cycle %0d; SYNC slot %0d %s %0d",
                   lane, cut, fell, rose, earliest, "reached the pin at cycle", slot_arrival(lane, earliest)));
  endtask

  // wait until every running stream has made this many more block slots
  task automatic wait_slots(int count, int only = -1);
    int target [STREAMS];
    longint start;
    stim.slot_targets(count, target);
    start = cycle;
    while (!stim.slots_reached(target, only, lane_enable)) begin
      if (cycle - start > 100 * count + 2000)
        fail_now("block slots stopped advancing");
      @(posedge core_clk);
    end
  endtask

  // lanes, sources and path plan
  function automatic void set_lanes(real period, int first_stream, int last_stream);
    for (int k = 0; k < LANES; k++) begin
      lane_period[k] = period * (1.0 + 0.0004 * real'((k / 2) - 1));
      lane_phase[k] = 0.37 * real'(k) + 0.21 * real'(k % 3);
      lane_enable[k] = (k / 2 >= first_stream) && (k / 2 <= last_stream);
    end
  endfunction

  function automatic void make_sources();
    stim.skew = skew;
    stim.gen2 = gen2;
    stim.seed = seed;
    stim.make_sources();
    source = stim.source;
    policy = stim.policy;
    transmitter = stim.transmitter;
  endfunction

  function automatic path_entry add_path(int path, int stream, logic [10:0] key, logic [1:0] path_class, bit capture,
                                         bit trace, bit credit_check, logic [11:0] limit, int weight = 1);
    return stim.add_path(path, stream, key, path_class, capture, trace, credit_check, limit, weight);
  endfunction

  function automatic void standard_plan(int streams, bit all_capture, bit all_trace);
    stim.standard_plan(streams, all_capture, all_trace);
  endfunction

  function automatic void write_plan(int phase);
    stim.write_plan(phase);
  endfunction

  // resets
  task automatic assert_core_reset(real width_ns);
    if (outstanding.size() > 0 || driving != null || stim.op_queue.size() > 0)
      fail_now("configuration traffic outstanding at a core reset");
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    reset_assert_cycle = cycle;
    epoch++;
    epoch_start[epoch] = cycle;
    core_reset_active = 1;
    ready_fell = 0;
    ready_rise_cycle = -1;
    #(width_ns);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    release_cycle[epoch] = cycle;
    core_reset_active = 0;

    // After a short pulse the request port stays open until the synchronized reset arrives. A request taken
    // then is lost with the reset, so the host waits for cfg_req_ready to fall first.
    while (!ready_fell)
      @(posedge core_clk);
    foreach (expected_bond_losses[s])
      expected_bond_losses[s] = 0;
  endtask

  task automatic check_ready_rise(int limit = 200);
    repeat (limit) begin
      if (ready_rise_cycle >= 0)
        break;
      @(posedge core_clk);
    end
    if (ready_rise_cycle < 0)
      fail_now($sformatf("cfg_req_ready still low %0d cycles after the reset ended", limit));
    note($sformatf("cfg_req_ready rose %0d cycles after the reset ended", ready_rise_cycle - release_cycle[epoch]));
  endtask

  task automatic bring_up(int first_stream, int last_stream, bit activate = 1);
    for (int k = 0; k < LANES; k++)
      lane_rst_n[k] = 1'b0;
    core_rst_n = 1'b0;
    core_reset_active = 1;
    reset_assert_cycle = 0;
    epoch_start[0] = 0;
    lanes_ready = 1;
    wait_cycles(20);
    @(negedge core_clk);
    for (int k = 0; k < LANES; k++)
      lane_rst_n[k] = 1'b1;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    release_cycle[0] = cycle;
    core_reset_active = 0;
    if (gen2)
      void'(cfg_post(OP_WRITE, REG_CONTROL, 32'd1, PHASE_SETUP));
    if (lane_settings != 32'h0000_0048)
      void'(cfg_post(OP_WRITE, REG_LANE_SETTINGS, lane_settings, PHASE_SETUP));
    write_plan(PHASE_SETUP);
    check_ready_rise();
    cfg_wait_all();
    wait_locked(2 * first_stream, 2 * last_stream + 1);
    wait_slots(2 * source[first_stream].sync_interval + 10);
    for (int s = first_stream; s <= last_stream; s++)
      source[s].active = activate;
  endtask

  task automatic drain();
    foreach (source[s])
      source[s].active = 0;
    wait_slots(24);
    cap_ready_percent = 100;
    trig_ready_percent = 100;
    rsp_ready_percent = 100;
    while (cycle - last_output_cycle < SETTLE_CYCLES)
      @(posedge core_clk);
  endtask

  task automatic final_readback();
    for (logic [15:0] address = REG_HEADER_DROPS; address <= REG_RECORDS; address++)
      void'(cfg_post(OP_READ, address, 32'd0, PHASE_FINAL));
    for (int k = 0; k < LANES; k++)
      void'(cfg_post(OP_READ, REG_LANE_STATUS + 16'(k), 32'd0, PHASE_FINAL));
    void'(cfg_post(OP_READ, REG_CONTROL, 32'd0, PHASE_FINAL));
    void'(cfg_post(OP_READ, REG_LANE_SETTINGS, 32'd0, PHASE_FINAL));
    for (int p = 0; p < PATHS; p++) begin
      void'(cfg_post(OP_READ, 16'(p), 32'd0, PHASE_FINAL));
      void'(cfg_post(OP_STATE_READ, STATE_CREDIT + 16'(p), 32'd0, PHASE_FINAL));
      void'(cfg_post(OP_STATE_READ, STATE_SEQUENCE + 16'(p), 32'd0, PHASE_FINAL));
    end
    cfg_wait_all();
  endtask

  function automatic logic [31:0] final_read(logic [15:0] address);
    config_op entry;
    for (int i = stim.op_log.size() - 1; i >= 0; i--) begin
      entry = stim.op_log[i];
      if (entry.phase == PHASE_FINAL && entry.request[63:62] == OP_READ && entry.request[47:32] == address)
        return entry.response[31:0];
    end
    return 32'd0;
  endfunction

  function automatic void expect_lanes(int first, int last, bit overflow_free = 1, bit count_losses = 1);
    for (int k = 0; k < LANES; k++) begin
      if (k >= first && k <= last) begin
        lane_expect[k] = 32'h0000_0005;
        lane_mask[k] = {16'hFFFF, count_losses ? 8'hFF : 8'h00, 5'h1F, 1'b1, overflow_free, 1'b1};
      end else begin
        lane_expect[k] = 32'd0;
        lane_mask[k] = 32'hFFFF_FFFF;
      end
    end
  endfunction

  task automatic score();
    run_scorer scorer;
    bit passed;
    note($sformatf("scoring %0d trigger records, %0d capture records, %0d configuration accesses", trig_seen.size(),
                   cap_seen.size(), stim.op_log.size()));
    if (capture_dwords.size() != 0)
      fail_now($sformatf("%0d capture dwords left over after the last record", capture_dwords.size()));
    scorer = new;
    scorer.board = scoreboard;
    scorer.source = source;
    scorer.op_log = stim.op_log;
    scorer.trig_seen = trig_seen;
    scorer.cap_seen = cap_seen;
    scorer.epochs = epoch;
    scorer.epoch_start = epoch_start;
    scorer.release_cycle = release_cycle;
    scorer.expected_bond_losses = expected_bond_losses;
    scorer.relaxed = relaxed;
    scorer.bond_floor = bond_floor;
    scorer.lane_expect = lane_expect;
    scorer.lane_mask = lane_mask;
    scorer.trig_mode = trig_mode;
    scorer.cap_mode = cap_mode;
    scorer.infer_fates = infer_fates;
    scorer.allow_drops = allow_drops;
    scorer.gen2 = gen2;
    passed = scorer.run();
    foreach (scorer.notes[i])
      note(scorer.notes[i]);
    note($sformatf("compared %0d trigger and %0d capture records; time offset %0d to %0d cycles",
                   scoreboard.compared_triggers, scoreboard.compared_captures, scoreboard.delay_low,
                   scoreboard.delay_high));
    if (!passed)
      fail_now(scorer.error);
    finished_total = scorer.finished_total;
    offered_total = scorer.offered_total;
  endtask

  // directed cases
  function automatic void send(int s, logic [31:0] dword);
    stim.send(s, dword);
  endfunction

  function automatic void send_fragment(int s, logic [3:0] pdf, logic [10:0] key, int length, logic [31:0] first);
    stim.send_fragment(s, pdf, key, length, first);
  endfunction

  function automatic void send_grant(int s, logic [10:0] key, logic [11:0] limit);
    stim.send_grant(s, key, limit);
  endfunction

  function automatic config_op live_write(int s, logic [15:0] address, logic [31:0] data);
    return stim.cfg_post(OP_WRITE, address, data, PHASE_LIVE, s);
  endfunction

  function automatic config_op live_state(int s, logic [1:0] op, logic [15:0] address, logic [31:0] data);
    return stim.cfg_post(op, address, data, PHASE_LIVE, s);
  endfunction

  // a read whose value a case states outright, checked apart from the model
  task automatic expect_read(int s, logic [1:0] op, logic [15:0] address, logic [31:0] value);
    config_op entry;
    entry = cfg_post(op, address, 32'd0, PHASE_LIVE, s);
    cfg_wait(entry);
    if (entry.response[31:0] != value || entry.response[61])
      fail_now(stim.read_text(entry, value));
  endtask

  task automatic settle();
    wait_slots(12);
    cfg_wait_all();
    wait_cycles(SETTLE_CYCLES + 20);
  endtask

  function automatic void send_numbers(int s, logic [10:0] key, int length, logic [11:0] numbers[$]);
    stim.send_numbers(s, key, length, numbers);
  endfunction

`include "tests/cases/credit_grants.svh"
`include "tests/cases/sequence_classes.svh"
`include "tests/cases/fragments.svh"
`include "tests/cases/hec_hunt.svh"
`include "tests/cases/tag_priority.svh"
`include "tests/cases/stream_isolation.svh"
`include "tests/cases/sync_lookalike.svh"
`include "tests/cases/config_errors.svh"
`include "tests/cases/bond_control.svh"
`include "tests/cases/lane_settings.svh"
`include "tests/cases/stream_cuts.svh"
`include "tests/cases/long_payloads.svh"
`include "tests/cases/lane_overflow.svh"
`include "tests/cases/restart_rounds.svh"
`include "tests/cases/lock_sweep.svh"
`include "tests/cases/model_credit_ahead_window.svh"
`include "tests/cases/model_credit_behind_window.svh"
`include "tests/cases/model_forward_half_word.svh"
`include "tests/cases/model_forward_written.svh"
`include "tests/cases/model_grant_without_limit.svh"
`include "tests/cases/model_sequence_reserved_bits.svh"
`include "tests/cases/model_sequence_window.svh"
`include "tests/cases/scan_roots.svh"
`include "tests/cases/bond_waits.svh"
`include "tests/cases/bond_lone_hold.svh"
`include "tests/cases/bond_spacing.svh"
`include "tests/cases/capture_line_rate.svh"
`include "tests/cases/gen2_packet_cuts.svh"
`include "tests/cases/fragment_values.svh"
`include "tests/cases/reassembly_space.svh"

  task automatic directed_cases();
    case_credit_grants();
    case_sequence_classes();
    case_fragments();
    case_fragment_values();
    case_hec_hunt();
    case_tag_priority();
    case_stream_isolation();
    case_sync_lookalike();
    case_config_errors();
    case_model_credit_ahead_window();
    case_model_credit_behind_window();
    case_model_forward_half_word();
    case_model_forward_written();
    case_model_grant_without_limit();
    case_model_sequence_reserved_bits();
    case_model_sequence_window();
    case_bond_control();
    case_stream_cuts();
    case_long_payloads();
    case_restart_rounds();
    case_lane_settings();
    case_reassembly_space();
  endtask

  // run set-up: path plan, lanes and traffic mix
  function automatic void prepare();
    expect_lanes(0, 7);
    case (test_name)
      "workload", "line_rate": begin
        standard_plan(4, 0, 0);
        make_sources();
        foreach (source[s]) begin
          source[s].sync_interval = 64;
          policy[s].size_min = (test_name == "workload") ? 16 : 8;
          policy[s].size_max = (test_name == "workload") ? 16 : 32;
        end
        infer_fates = 1;
        allow_drops = 1;
      end
      "gen2x2": begin
        gen2 = 1;
        for (int s = 0; s < STREAMS; s++)
          for (int i = 0; i < 12; i++)
            void'(add_path(12 * s + i, s, 11'(5 + 151 * i + 41 * s), 2'(i % 4), (i % 3 != 2), (i % 3 != 0),
                           (i % 4 < 2), 12'd400));
        set_lanes(6.6, 0, 3);
        make_sources();
        foreach (policy[s]) begin
          policy[s].grant_percent = 15;
          policy[s].backward_percent = 5;
          policy[s].other_percent = 4;
          policy[s].error_percent = 6;
          policy[s].unmatched_percent = 5;
          policy[s].gap_percent = 3;
          policy[s].replay_percent = 3;
          policy[s].straddle_percent = 30;
        end
        scoreboard.time_min = 10;
        scoreboard.time_max = 48;
      end
      "core_reset", "lane_reset", "relock": begin
        standard_plan(4, 0, 1);

        // Lane 0 sits above alignment 44 and lane 4 at 19, and a lock count of 5 lets a wrongly reached
        // lower alignment win the lock.
        if (test_name == "relock") begin
          stim.offset = '{48, 98, 17, 127, 85, 36, 111, 64};
          lane_settings = 32'h0000_0045;
        end
        make_sources();
        if (test_name == "core_reset")
          expect_lanes(0, 7, 1, 0);
        if (test_name == "lane_reset")
          lane_expect[2][15:8] = 8'd3;
        if (test_name == "relock") begin
          for (int k = 0; k < LANES; k++)
            lane_expect[k][15:8] = 8'd1;
          lane_expect[0][15:8] = 8'(RELOCK_SLIPS);
        end
      end
      "stopped_clocks": begin
        standard_plan(4, 0, 1);
        set_lanes(3.3, 0, 1);
        make_sources();
        last_stream = 1;
        expect_lanes(0, 3, 1, 0);
      end
      "skew", "model_check": begin
        skew[1] = 3;
        skew[2] = -5;
        skew[3] = 7;
        standard_plan(4, 1, test_name == "model_check");
        make_sources();
        foreach (policy[s]) begin
          policy[s].multi_percent = 25;
          policy[s].idle_percent = 30;
          policy[s].idle_max = 30;
          policy[s].grant_percent = 5;
          if (test_name == "model_check") begin
            policy[s].idle_percent = 5;
            policy[s].idle_max = 3;
            policy[s].other_percent = 3;
            policy[s].error_percent = 2;
          end
        end
      end
      "config_traffic": begin
        void'(add_path(0, 0, 11'h123, CLASS_PCIE, 1, 1, 1, 12'd1000, 8));
        void'(add_path(1, 0, 11'h2A5, CLASS_DP, 0, 1, 0, 12'd1000, 2));
        for (int s = 1; s < STREAMS; s++)
          for (int i = 0; i < 4; i++)
            void'(add_path(12 * s + i, s, 11'(40 + 13 * i + s), 2'(i), 1, (i % 2 == 1), 0, 12'd1500));
        make_sources();
        policy[0].grant_percent = 10;
        policy[0].gap_percent = 3;
      end
      "backpressure": begin
        standard_plan(4, 1, 0);
        make_sources();
        foreach (policy[s])
          policy[s].multi_percent = 20;
        trig_mode = SUBSEQUENCE;
        cap_mode = SUBSEQUENCE;
      end
      "capture_rate": begin
        standard_plan(4, 1, 0);
        foreach (stim.plan[i])
          stim.plan[i].trace = 0;
        make_sources();
        foreach (source[s]) begin
          source[s].sync_interval = 64;
          policy[s].size_min = 28;
          policy[s].size_max = 28;
        end
      end
      "directed": begin
        standard_plan(4, 0, 1);
        make_sources();
        activate = 0;
        for (int k = 0; k < LANES; k++)
          lane_expect[k][15:8] = 8'd2;
      end
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  endfunction

  // runs
  task automatic exercise_workload();
    config_op first;
    config_op second;
    longint packets;
    longint window;
    wait_cycles(600);
    first = cfg_post(OP_READ, REG_FINISHED, 32'd0, PHASE_UNCHECKED);
    cfg_wait(first);
    while (cycle < first.req_cycle + 8192 - 1)
      @(posedge core_clk);
    second = cfg_post(OP_READ, REG_FINISHED, 32'd0, PHASE_UNCHECKED);
    cfg_wait(second);
    packets = longint'(second.response[31:0] - first.response[31:0]);
    window = second.req_cycle - first.req_cycle;
    $display("FIGURE packets_per_kcycle %0d", packets * 1000 / window);
    note($sformatf("%0d packets finished in %0d cycles", packets, window));
  endtask

  task automatic exercise_core_reset();
    config_op first;
    wait_cycles(2500);

    // Reset with the queues and outputs full. The PHY side finishes its last packet first, so no header
    // straddles the reset.
    foreach (source[s])
      source[s].active = 0;
    wait_slots(3);
    // 150 ns is longer than the 16 blocks that a lane's FIFO and deskew buffer hold, with every lane clock running.
    // The restart that core reset starts holds the lane side from the reset on, so no lane may read an overflow
    // once it has relocked.
    assert_core_reset(150.0);
    first = cfg_post(OP_STATE_WRITE, STATE_CREDIT + 16'd40, 32'h5A_3C7_123, PHASE_SETUP);
    void'(cfg_post(OP_STATE_READ, STATE_CREDIT + 16'd40, 32'd0, PHASE_SETUP));
    void'(cfg_post(OP_STATE_WRITE, STATE_SEQUENCE + 16'd40, 32'h0024_1ABC, PHASE_SETUP));
    void'(cfg_post(OP_STATE_READ, STATE_SEQUENCE + 16'd40, 32'd0, PHASE_SETUP));
    void'(cfg_post(OP_READ, 16'd40, 32'd0, PHASE_SETUP));
    cfg_wait(first);
    check_ready_rise();
    if (first.req_cycle != ready_rise_cycle)
      fail_now($sformatf("first access taken at cycle %0d, cfg_req_ready rose at %0d", first.req_cycle,
                         ready_rise_cycle));
    write_plan(PHASE_SETUP);
    cfg_wait_all();
    wait_locked(0, 7);
    for (int k = 0; k < LANES; k++)
      expect_lane_status(k, 32'h5, 32'h7, "after relock");
    wait_slots(2 * source[0].sync_interval + 10);
    foreach (source[s])
      source[s].active = 1;
    wait_cycles(2500);
  endtask

  task automatic exercise_lane_reset();
    wait_cycles(1500);

    // lane 2 reset while the other streams run
    source[1].active = 0;
    wait_slots(20, 1);
    @(negedge core_clk);
    lane_rst_n[2] = 1'b0;
    source[1].mark_next = 1;
    expected_bond_losses[1]++;
    #(37.0);
    @(negedge core_clk);
    lane_rst_n[2] = 1'b1;
    void'(live_state(1, OP_STATE_READ, STATE_SEQUENCE + 16'd17, 32'd0));
    expect_lane_status(2, 32'h4, 32'h5, "just after its lane reset");
    wait_locked(2, 3);
    wait_slots(2 * source[1].sync_interval + 10, 1);
    source[1].active = 1;
    wait_cycles(1500);

    // lane reset with the lane clock stopped: the lane must come back unlocked
    source[1].active = 0;
    wait_slots(20, 1);
    lane_enable[2] = 0;
    source[1].mark_next = 1;
    expected_bond_losses[1]++;
    wait_cycles(100);
    expect_lane_status(2, 32'h0, 32'h5, "with its clock stopped");
    @(negedge core_clk);
    lane_rst_n[2] = 1'b0;
    #(20.0);
    @(negedge core_clk);
    lane_rst_n[2] = 1'b1;
    void'(live_state(1, OP_STATE_READ, STATE_CREDIT + 16'd17, 32'd0));
    expect_lane_status(2, 32'h0, 32'h1, "after a lane reset with its clock stopped");
    wait_cycles(50);
    lane_enable[2] = 1;
    wait_cycles(2);
    expect_lane_status(2, 32'h0, 32'h1, "as its clock returns");
    wait_locked(2, 3);
    wait_slots(2 * source[1].sync_interval + 10, 1);
    source[1].active = 1;
    wait_cycles(1500);

    // A 1.2 ns lane reset between two lane_rclk edges is seen on the core side alone, and that must restart
    // the lane all the same.
    source[1].active = 0;
    wait_slots(20, 1);
    expect_lane_status(2, 32'h0000_0205, 32'h0000_FF07, "before a short lane reset");
    @(posedge lane_rclk[2]);
    #(0.8);
    lane_rst_n[2] = 1'b0;
    source[1].mark_next = 1;
    expected_bond_losses[1]++;
    #(1.2);
    lane_rst_n[2] = 1'b1;
    expect_lane_status(2, 32'h0000_0304, 32'h0000_FF07, "just after a short lane reset");
    wait_locked(2, 3);
    expect_lane_status(2, 32'h0000_0305, 32'h0000_FF07, "relocked after a short lane reset");
    wait_slots(2 * source[1].sync_interval + 10, 1);
    source[1].active = 1;
    wait_cycles(1000);
  endtask

  // Clock gaps on both lanes of stream 0, so the pair stays aligned. Rising edges 32 core cycles apart leave
  // 31 quiet cycles, one short of the timeout, and the lane must not notice. At 33 cycles the clock counts
  // as lost for a cycle and the lane restarts.
  task automatic clock_gaps();
    source[0].active = 0;
    wait_slots(20, 0);
    lane_gap[0] = 32;
    lane_gap[1] = 32;
    wait_cycles(200);
    for (int k = 0; k < 2; k++)
      expect_lane_status(k, 32'h0000_0005, 32'hFFFF_FFFF, "after a 32-cycle clock gap");
    wait_slots(20, 0);
    lane_gap[0] = 33;
    lane_gap[1] = 33;
    source[0].mark_next = 1;
    expected_bond_losses[0]++;
    wait_unlocked(0);
    wait_locked(0, 1);
    for (int k = 0; k < 2; k++)
      expect_lane_status(k, 32'h0000_0105, 32'hFFFF_FFFF, "after a 33-cycle clock gap");
    wait_slots(2 * source[0].sync_interval + 10, 0);
    source[0].active = 1;
    wait_cycles(800);
  endtask

  task automatic exercise_stopped_clocks();
    config_op first;
    lane_rst_n[4] = 1'b0;
    lane_rst_n[5] = 1'b0;
    for (int k = 4; k < LANES; k++)
      expect_lane_status(k, 32'h0, 32'hFFFF_FFFF, "never clocked");
    wait_cycles(1500);
    clock_gaps();

    // lane 1 stops, then a 1 ns core reset while it is stopped
    foreach (source[s])
      source[s].active = 0;
    wait_slots(20);
    lane_enable[1] = 0;
    wait_cycles(100);
    expect_lane_status(1, 32'h0, 32'h5, "with its clock stopped");
    assert_core_reset(1.0);
    first = cfg_post(OP_STATE_WRITE, STATE_CREDIT + 16'd40, 32'h01_0A0_005, PHASE_SETUP);
    void'(cfg_post(OP_STATE_READ, STATE_CREDIT + 16'd40, 32'd0, PHASE_SETUP));
    cfg_wait(first);
    check_ready_rise();
    write_plan(PHASE_SETUP);
    cfg_wait_all();
    wait_cycles(200);
    expect_lane_status(1, 32'h0, 32'h5, "stopped across the core reset");
    for (int k = 4; k < LANES; k++)
      expect_lane_status(k, 32'h0, 32'hFFFF_FFFF, "never clocked, after the core reset");
    lane_enable[1] = 1;
    wait_cycles(2);
    expect_lane_status(1, 32'h0, 32'h1, "as its clock returns");
    wait_locked(0, 3);
    wait_slots(2 * source[0].sync_interval + 10);
    source[0].active = 1;
    source[1].active = 1;
    wait_cycles(1500);
    lone_lanes();
  endtask

  // Lane 5 runs while lane 4 stays in reset without a clock, and lane 7 runs alone for 400 cycles, far more
  // than the nine block times that a lone SYNC head is held, before lane 6 starts. Neither locked lane may
  // back up, and stream 3 must bond at the first SYNC pair after lane 6 locks.
  task automatic lone_lanes();
    lane_rst_n[5] = 1'b1;
    lane_enable[5] = 1;
    lane_enable[7] = 1;
    wait_locked(5, 5);
    wait_locked(7, 7);
    wait_cycles(400);
    expect_lane_status(5, 32'h0000_0005, 32'hFFFF_FFFF, "running beside a lane in reset");
    expect_lane_status(7, 32'h0000_0005, 32'hFFFF_FFFF, "running alone");
    transmitter[6].resume();
    lane_enable[6] = 1;
    wait_locked(6, 6, 6000, 4);
    send_fragment(3, 4'b0011, stim.plan[36].key, 8, 32'h3636_0001);
    send_fragment(3, 4'b0011, stim.plan[37].key, 12, 32'h3636_0002);
    wait_slots(2 * source[3].sync_interval + 10, 3);
    source[3].active = 1;
    wait_cycles(800);
    for (int k = 5; k < LANES; k++) begin
      lane_expect[k] = 32'h0000_0005;
      lane_mask[k] = 32'hFFFF_FFFF;
    end
  endtask

  task automatic exercise_relock();
    int index;
    int cut;
    int watchers;
    logic [11:0] number;
    wait_cycles(1500);

    // open a tunneled packet on path 0, then slip lane 0 in its middle
    source[0].active = 0;
    wait_slots(4, 0);
    index = policy[0].find(stim.plan[0].key);
    number = policy[0].take_sequence(index);
    send_fragment(0, 4'b0010, stim.plan[0].key, 12, {20'h12345, number});
    wait_slots(16, 0);
    slip_lane(0, 5, cut);
    source[0].mark_next = 1;
    expected_bond_losses[0] = 1;
    relaxed[0] = 1;
    watch_relock(0, cut);
    wait_locked(0, 1);
    wait_slots(2 * source[0].sync_interval + 10, 0);
    send_fragment(0, 4'b0001, stim.plan[0].key, 8, 32'h0BAD_F00D);
    source[0].active = 1;
    wait_cycles(1000);

    // every lane slips once, the even lanes of all streams first, then the odd ones
    watchers = 0;
    foreach (source[s]) begin
      source[s].active = 0;
      relaxed[s] = 1;
    end
    wait_slots(16);
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < STREAMS; s++) begin
        slip_lane(2*s+h, 3 + 2 * s + h, cut);
        source[s].mark_next = 1;
        expected_bond_losses[s]++;
        watchers++;
        fork
          automatic int lane = 2*s+h;
          automatic int first = cut;
          begin
            watch_relock(lane, first);
            watchers--;
          end
        join_none
      end
      while (watchers > 0)
        @(posedge core_clk);
      wait_locked(0, 7);
      for (int k = 0; k < LANES; k++)
        expect_lane_status(k, {16'd0, 8'(((k % 2 <= h) ? 1 : 0) + ((k == 0) ? 1 : 0)), 8'h05}, 32'hFFFF_FFFF,
                           $sformatf("after slip %0d", h));
      wait_slots(2 * source[0].sync_interval + 10);
    end

    // more relocks of lane 0 above alignment 44
    for (int n = 2; n < RELOCK_SLIPS; n++) begin
      slip_lane(0, 3, cut);
      source[0].mark_next = 1;
      expected_bond_losses[0]++;
      watch_relock(0, cut);
      wait_locked(0, 1);
      expect_lane_status(0, {16'd0, 8'(n + 1), 8'h05}, 32'hFFFF_FFFF, "after another slip");
      wait_slots(2 * source[0].sync_interval + 10, 0);
    end

    // lanes 2 and 3 overflow behind a burst of one-dword packets (tests/cases/lane_overflow.svh)
    lane_overflow();

    // lane 0 through all 132 alignments with runs of good headers one short of the lock count and then exactly
    // at it, and its lock-loss counter to saturation (tests/cases/lock_sweep.svh)
    lock_sweep();
    foreach (source[s])
      source[s].active = 1;
    wait_cycles(1000);
  endtask

  task automatic exercise_config_traffic();
    config_op entry;
    logic [31:0] tag0;
    logic [31:0] tag1;
    int choice;
    tag0 = stim.plan[0].tag_value();
    wait_cycles(600);
    for (int n = 0; n < 80; n++) begin
      choice = handshake_random.range(0, 9);
      case (choice)
        0: entry = live_state(0, OP_STATE_WRITE, STATE_CREDIT, {8'(handshake_random.next()),
                                                                  12'(handshake_random.next()),
                                                                  12'(handshake_random.next())});
        1: entry = live_state(0, OP_STATE_WRITE, STATE_SEQUENCE, {3'd0, 8'(handshake_random.next()),
                                                                    8'(handshake_random.next()), 1'b1,
                                                                    12'(handshake_random.next())});
        2, 3: entry = live_state(0, OP_STATE_READ, STATE_CREDIT, 32'd0);
        4, 5: entry = live_state(0, OP_STATE_READ, STATE_SEQUENCE, 32'd0);
        6: begin
          tag0[16] = ~tag0[16];
          entry = live_write(0, 16'd0, tag0);
        end
        7: begin
          tag0[18] = ~tag0[18];
          tag0[14:13] = 2'(handshake_random.range(0, 2));
          entry = live_write(0, 16'd0, tag0);
        end
        8: begin
          tag1 = stim.plan[1].tag_value();
          tag1[15] = handshake_random.chance(50);
          entry = live_write(0, 16'd1, tag1);
        end
        default: entry = cfg_post(OP_READ, 16'd0, 32'd0, PHASE_LIVE, 0);
      endcase
      wait_cycles(handshake_random.range(0, 24));
    end
    cfg_wait_all();
    wait_cycles(400);
  endtask

  task automatic exercise_backpressure();
    wait_cycles(500);
    cap_ready_percent = 0;
    wait_cycles(600);
    trig_ready_percent = 0;
    wait_cycles(1500);
    cap_ready_percent = 100;
    wait_cycles(400);
    trig_ready_percent = 100;
    wait_cycles(300);
    cap_ready_percent = 30;
    trig_ready_percent = 20;
    rsp_ready_percent = 40;
    for (int n = 0; n < 40; n++)
      void'(cfg_post(OP_READ, REG_RECORDS, 32'd0, PHASE_UNCHECKED));
    wait_cycles(1500);
    cap_ready_percent = 100;
    trig_ready_percent = 100;
    rsp_ready_percent = 100;
    wait_cycles(500);
  endtask

  task automatic exercise_capture_rate();
    longint beats;
    longint start;
    wait_cycles(1000);
    beats = capture_beats;
    start = cycle;
    wait_cycles(4096);
    beats = capture_beats - beats;
    $display("FIGURE capture_beats_per_kcycle %0d", beats * 1000 / (cycle - start));
    note($sformatf("%0d capture beats in %0d cycles", beats, cycle - start));
    case_capture_line_rate();
  endtask

  task automatic exercise();
    case (test_name)
      "workload": exercise_workload();
      "line_rate": wait_cycles(16384);
      "gen2x2": begin
        wait_cycles(7000);
        case_gen2_packet_cuts();
      end
      "core_reset": exercise_core_reset();
      "lane_reset": exercise_lane_reset();
      "stopped_clocks": exercise_stopped_clocks();
      "relock": exercise_relock();
      "skew": wait_cycles(4000);
      "config_traffic": exercise_config_traffic();
      "backpressure": exercise_backpressure();
      "capture_rate": exercise_capture_rate();
      "directed": begin
        source[2].active = 1;
        source[3].active = 1;
        directed_cases();
      end
      default: ;
    endcase
  endtask

  // The drop figure comes straight from the counters, so it is printed even when scoring fails.
  function automatic void report_drops();
    longint drops;
    if (test_name != "line_rate")
      return;
    drops = 0;
    for (int s = 0; s < STREAMS; s++) begin
      drops += longint'(final_read(REG_HEADER_DROPS + 16'(s)));
      note($sformatf("stream %0d: %0d header drops", s, final_read(REG_HEADER_DROPS + 16'(s))));
    end
    $display("FIGURE line_rate_drops %0d", drops);
    note("header queue occupancy is not visible at the ports; the drop counters above are what the ports give");
  endfunction

  // figures and checks that need the scored run
  function automatic void conclude();
    longint drops;
    longint missing_triggers;
    longint missing_records;
    drops = 0;
    for (int s = 0; s < STREAMS; s++)
      drops += longint'(final_read(REG_HEADER_DROPS + 16'(s)));
    if (test_name == "workload")
      note($sformatf("headers offered %0d, finished %0d, dropped %0d", offered_total, finished_total, drops));
    if (test_name == "backpressure") begin
      missing_triggers = 0;
      missing_records = 0;
      foreach (scoreboard.trig_missing[s]) begin
        missing_triggers += scoreboard.trig_missing[s];
        missing_records += scoreboard.cap_missing[s];
      end
      note($sformatf("%0d trigger records dropped, %0d packets aborted under backpressure", missing_triggers,
                     missing_records));
      if (missing_triggers == 0 || missing_records == 0)
        fail_now("backpressure lost no trigger record or no packet, so the run tested nothing");
    end
  endfunction

  // Self-test of the line coding: the bench decodes its own PHY words and finds them among the sent slots
  function automatic int lane_compare(int lane);
    lane_decoder decoded;
    traffic_source sent;
    int half;
    int slot;
    int resume;
    int words;
    logic [127:0] expected;
    decoded = decoder[lane];
    sent = source[lane / 2];
    half = lane % 2;
    slot = -1;
    words = 0;
    resyncs = 0;
    misaligned = 0;
    foreach (decoded.payloads[i]) begin
      if (decoded.controls[i])
        continue;
      if (slot >= 0) begin
        slot++;
        while (slot < sent.slots.size() && sent.slots[slot].kind != SLOT_DATA)
          slot++;
      end
      if (slot >= 0 && slot < sent.slots.size() && half_payload(sent.slots[slot], half) == decoded.payloads[i]) begin
        words++;
        continue;
      end

      // A slip passes a few misaligned blocks before lock is lost, then the lane goes on from a later slot.
      resume = (slot < 0) ? 0 : slot;
      while (resume < sent.slots.size() && !(sent.slots[resume].kind == SLOT_DATA &&
                                             half_payload(sent.slots[resume], half) == decoded.payloads[i]))
        resume++;
      if (decoded.payloads[i] != '0 && resume < sent.slots.size()) begin
        if (slot >= 0)
          resyncs++;
        slot = resume;
        words++;
      end else begin
        misaligned++;
        if (slot >= 0)
          slot--;
      end
    end
    return words;
  endfunction

  function automatic logic [127:0] half_payload(stream_slot slot, int half);
    logic [127:0] payload;
    for (int n = 0; n < 4; n++)
      payload[32*n +: 32] = slot.dwords[4*half + n];
    return payload;
  endfunction

  task automatic run_model_check();
    int words;
    foreach (source[s])
      source[s].active = 1;
    for (int k = 0; k < LANES; k++)
      decoder[k] = new;
    decode_lanes = 1;
    lanes_ready = 1;
    wait_cycles(3000);
    transmitter[0].insert(5);
    transmitter[1].insert(5);
    wait_cycles(3000);
    for (int k = 0; k < LANES; k++) begin
      words = lane_compare(k);
      note($sformatf("lane %0d: %0d data blocks match the slots, %0d gaps, %0d misaligned, %0d lock losses", k, words,
                     resyncs, misaligned, decoder[k].lock_losses));
      if (words < 700 || misaligned > 8 || resyncs != (k < 2) || decoder[k].lock_losses != (k < 2))
        fail_now($sformatf("lane %0d decoded with %0d gaps and %0d misaligned blocks", k, resyncs, misaligned));
    end
  endtask

  // watchdog
  initial begin
    longint limit;
    wait (lanes_ready);
    limit = (test_name == "relock") ? 90000 : (test_name == "directed") ? 170000 : 60000;
    void'($value$plusargs("watchdog=%d", limit));
    forever begin
      @(posedge core_clk);
      if (cycle > limit)
        fail_now($sformatf("watchdog: run still going after %0d cycles", limit));
    end
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    handshake_random = new(seed + 77);
    stim = new;
    scoreboard = new;
    scoreboard.time_min = 3;
    scoreboard.time_max = 24;
    foreach (skew[s]) begin
      skew[s] = 0;
      expected_bond_losses[s] = 0;
      relaxed[s] = 0;
      bond_floor[s] = 0;
    end
    for (int k = 0; k < LANES; k++)
      lane_rst_n[k] = 1'b0;
    set_lanes(3.3, 0, 3);

    prepare();
    if (test_name == "model_check") begin
      run_model_check();
    end else begin
      bring_up(first_stream, last_stream, activate);
      exercise();
      drain();
      final_readback();
      report_drops();
      score();
      conclude();
      if (test_name == "directed") begin
        case_bond_lone_hold();
        case_bond_waits();
        case_bond_spacing();
        case_scan_roots();
      end
    end

    note($sformatf("run took %0d cycles", cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
