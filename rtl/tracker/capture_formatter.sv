// Capture output. Whole records are taken from the four reassembly units in round robin, the
// header is built from the head descriptor and sent with the first entries, and each piece of up
// to 11 dwords is rotated to the fill of a two-beat accumulator. A full low beat leaves through a
// register slice with a skid register, so cap_tready reaches only the registers at the pins, and
// a partial beat is flushed with cap_tlast after 8 cycles in which nothing was added. Wide
// registers load through clock gates instead of load multiplexers, but for the data register at
// the pins, which loads through multiplexers.
module capture_formatter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // head records and entry buffers of the four reassembly units, stream s in slice s
  input  logic [191:0]          head_time,
  input  logic [27:0]           head_path,
  input  logic [31:0]           head_fragments,
  input  logic [43:0]           head_body,
  input  logic [1023:0]         entry_data,
  input  logic [7:0]            entry_valid,
  input  logic [15:0]           entry_count,
  input  logic [7:0]            entry_end,
  input  logic [3:0]            entry_ready,
  output logic [7:0]            entry_take,

  // capture stream
  output logic [255:0]          cap_tdata,
  output logic [31:0]           cap_tkeep,
  output logic                  cap_tlast,
  output logic                  cap_tvalid,
  input  logic                  cap_tready,

  output logic [1:0]            records_sent
);

  // served stream
  // The pick register names the stream whose record is served in this cycle, so the wide
  // select below is driven by a register. started is set once the header has gone.
  logic [3:0] pick;
  logic       pick_any;
  logic       started;

  assign pick_any = pick != 4'd0;

  logic [255:0] picked_data;
  logic [1:0]   picked_valid;
  logic [1:0]   picked_count [2];
  logic [1:0]   picked_end;
  logic [47:0]  picked_time;
  logic [6:0]   picked_path;
  logic [7:0]   picked_fragments;
  logic [10:0]  picked_body;
  logic [1:0]   picked_stream;

  always_comb begin
    picked_data = '0;
    picked_valid = '0;
    picked_count[0] = '0;
    picked_count[1] = '0;
    picked_end = '0;
    picked_time = '0;
    picked_path = '0;
    picked_fragments = '0;
    picked_body = '0;
    for (int s = 0; s < 4; s++) begin
      if (pick[s]) begin
        picked_data = picked_data | entry_data[256*s +: 256];
        picked_valid = picked_valid | entry_valid[2*s +: 2];
        picked_count[0] = picked_count[0] | entry_count[4*s +: 2];
        picked_count[1] = picked_count[1] | entry_count[4*s+2 +: 2];
        picked_end = picked_end | entry_end[2*s +: 2];
        picked_time = picked_time | head_time[48*s +: 48];
        picked_path = picked_path | head_path[7*s +: 7];
        picked_fragments = picked_fragments | head_fragments[8*s +: 8];
        picked_body = picked_body | head_body[11*s +: 11];
      end
    end
  end

  assign picked_stream = {pick[3] || pick[2], pick[3] || pick[1]};

  // room in the accumulator
  // The accumulator holds up to 16 dwords, and dwords 0 to 7 form the beat that leaves next.
  logic [511:0] accumulator;
  logic [4:0]   fill;
  logic [2:0]   offset;
  logic         skid_valid;
  logic         pop;
  logic         accept;

  assign offset = fill[2:0];
  assign pop = (fill[4] || fill[3]) && !skid_valid;
  assign accept = !fill[4] && (!fill[3] || !skid_valid);

  // piece taken from the served stream
  // A second entry joins only behind a full first entry of the same record, so the piece is
  // contiguous, and only if the accumulator keeps room for it.
  logic       take_first;
  logic       take_second;
  logic [3:0] first_dwords;
  logic [3:0] second_dwords;
  logic       record_done;

  assign take_first = pick_any && picked_valid[0] && accept;
  assign take_second = take_first && picked_valid[1] && picked_count[0] == 2'd3 && !picked_end[0]
    && (started || 4'(offset) + 4'(picked_count[1]) <= 4'd8);
  assign first_dwords = (started ? 4'd1 : 4'd4) + 4'(picked_count[0]);
  assign second_dwords = (started ? 4'd5 : 4'd8) + 4'(picked_count[1]);
  assign record_done = take_first && (picked_end[0] || (take_second && picked_end[1]));

  for (genvar s = 0; s < 4; s++) begin : g_take
    assign entry_take[2*s +: 2] = pick[s] ? {take_second, take_first} : 2'd0;
  end

  logic [95:0]  header;
  logic [351:0] piece;

  assign header[31:0] = picked_time[31:0];
  assign header[63:32] = {8'hA5, picked_fragments, picked_time[47:32]};
  assign header[95:64] = {11'd0, picked_path, picked_stream, 1'b0, picked_body};
  assign piece = started ? {96'd0, picked_data} : {picked_data, header};

  // accumulator update
  // A piece is taken only when the fill is below 8 or the full low beat leaves, so it always
  // lands at the fill modulo 8. Dwords from the fill up are free, so a take loads all of them
  // from the rotated piece, which keeps the clock enables simple. Whatever lands beyond the
  // new fill is never sent as a kept dword.
  logic [511:0] rotated;
  logic [15:0]  load_dword;
  logic [4:0]   base_fill;
  logic [4:0]   fill_first;
  logic [4:0]   fill_second;
  logic [4:0]   new_fill;
  logic         flush;
  logic         push;
  logic [2:0]   idle_cycles;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      rotated[32*d +: 32] = '0;
      for (int o = 0; o < 8; o++) begin
        if (offset == 3'(o) && d - o >= 0 && d - o < 11) begin
          rotated[32*d +: 32] = piece[32*(d-o) +: 32];
        end
      end
      load_dword[d] = take_first && 5'(d) >= 5'(offset);
    end
  end

  // both sums are formed before the take is known
  assign base_fill = pop ? fill - 5'd8 : fill;
  assign fill_first = 5'(offset) + 5'(first_dwords);
  assign fill_second = 5'(offset) + 5'(second_dwords);
  assign new_fill = !take_first ? base_fill : (take_second ? fill_second : fill_first);
  assign flush = !take_first && idle_cycles == 3'd7 && fill != 5'd0 && fill < 5'd8 && !skid_valid;
  assign push = pop || flush;

  // accumulator dwords, only the low beat has a second source
  for (genvar d = 0; d < 16; d++) begin : g_dword
    localparam bit LOW_BEAT = d < 8;
    logic        dword_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_dword[d] || (LOW_BEAT && pop)),
      .test_enable (test_enable),
      .gated_clk   (dword_clk)
    );

    if (LOW_BEAT) begin : g_low
      always_ff @(posedge dword_clk) begin
        value <= load_dword[d] ? rotated[32*d +: 32] : accumulator[32*d+256 +: 32];
      end
    end else begin : g_high
      always_ff @(posedge dword_clk) begin
        value <= rotated[32*d +: 32];
      end
    end

    assign accumulator[32*d +: 32] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (flush) begin
      fill <= '0;
    end else begin
      fill <= new_fill;
    end
  end

  // records ending in each beat of the accumulator
  logic [1:0] ends_low;
  logic [1:0] ends_high;
  logic [1:0] base_ends_low;
  logic [1:0] base_ends_high;
  logic       end_in_low;

  assign base_ends_low = pop ? ends_high : ends_low;
  assign base_ends_high = pop ? 2'd0 : ends_high;
  assign end_in_low = take_second ? fill_second <= 5'd8 : fill_first <= 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_low <= '0;
      ends_high <= '0;
    end else if (flush) begin
      ends_low <= '0;
    end else begin
      ends_low <= base_ends_low + 2'(record_done && end_in_low);
      ends_high <= base_ends_high + 2'(record_done && !end_in_low);
    end
  end

  // A partial beat leaves at the end of the eighth cycle without a take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= 3'd0;
    end else if (take_first || flush) begin
      idle_cycles <= 3'd0;
    end else if (idle_cycles != 3'd7) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  // stream choice
  // A record is taken whole, so the pick holds until the piece that ends it. The stream served
  // in this cycle still shows the entries it is giving up and is left out of the next choice. A
  // new record is chosen only when its unit reports it ready to start.
  logic [3:0] candidate;
  logic [3:0] chosen;
  logic [3:0] priority_stream;
  logic       hold_pick;

  for (genvar s = 0; s < 4; s++) begin : g_choice
    localparam int P1 = (s + 3) % 4;
    localparam int P2 = (s + 2) % 4;
    localparam int P3 = (s + 1) % 4;

    assign candidate[s] = entry_ready[s] && !pick[s];
    assign chosen[s] = candidate[s] && (priority_stream[s]
      || (priority_stream[P1] && !candidate[P1])
      || (priority_stream[P2] && !candidate[P2] && !candidate[P1])
      || (priority_stream[P3] && !candidate[P3] && !candidate[P2] && !candidate[P1]));
  end

  assign hold_pick = pick_any && !record_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= 4'd0;
      started <= 1'b0;
      priority_stream <= 4'd1;
    end else if (hold_pick) begin
      started <= started || take_first;
    end else begin
      pick <= chosen;
      started <= 1'b0;
      if (chosen != 4'd0) begin
        priority_stream <= {chosen[2:0], chosen[3]};
      end
    end
  end

  // register slice at the pins
  logic [255:0] skid_data;
  logic [7:0]   skid_keep;
  logic         skid_last;
  logic [1:0]   skid_ends;
  logic [1:0]   output_ends;
  logic         output_free;
  logic         output_load;
  logic [7:0]   beat_keep;

  assign beat_keep = pop ? 8'hFF : 8'((9'd1 << fill[2:0]) - 9'd1);
  assign output_free = !cap_tvalid || cap_tready;
  assign output_load = output_free && (skid_valid || push);

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && !skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= accumulator[255:0];
    skid_keep <= beat_keep;
    skid_last <= flush;
    skid_ends <= ends_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_tvalid <= 1'b0;
    end else if (output_free) begin
      cap_tvalid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_tkeep <= '0;
      cap_tlast <= 1'b0;
      output_ends <= 2'd0;
    end else if (output_load) begin
      for (int i = 0; i < 8; i++) begin
        cap_tkeep[4*i +: 4] <= {4{skid_valid ? skid_keep[i] : beat_keep[i]}};
      end
      cap_tlast <= skid_valid ? skid_last : flush;
      output_ends <= skid_valid ? skid_ends : ends_low;
    end
  end

  // The data register at the pins loads through multiplexers, not clock gates. cap_tready reaches the load enable
  // from the pin, and a clock gate's clock pin sits a subtree ahead of the registers it clocks, so the gate's
  // enable check takes that much off the pin's budget: with one gate a dword, six of the eight enables missed
  // setup after the top's clock tree, by up to 29.4 ps, and were the design's only setup misses at that stage. A
  // multiplexer's select is checked at the register's own clock.
  always_ff @(posedge clk) begin
    if (output_load) begin
      cap_tdata <= skid_valid ? skid_data : accumulator[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_sent <= 2'd0;
    end else begin
      records_sent <= cap_tvalid && cap_tready ? output_ends : 2'd0;
    end
  end

endmodule
