// Block lock with fast relock over all 132 alignments.
// Every alignment has its own run counter of good sync headers, and the 66 alignments in the window are
// checked each cycle. When unlocked, the lowest alignment whose run reaches the lock count is taken one cycle
// later through a registered priority step, so the first block written is the one after the block that
// completed the run. When locked, bad headers at the locked alignment are counted against the bad limit, and
// 64 good headers in a row clear that count. The run counters keep running while locked.
module block_lock (
  input  logic        clock,
  input  logic        clear,
  input  logic        load_settings,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  bad_limit,
  input  logic        phase,
  input  logic [68:0] header_bits,
  input  logic [3:0]  locked_header,
  input  logic        write_accepted,
  output logic        locked,
  output logic [6:0]  lock_offset,
  output logic        load_block,
  output logic        block_valid,
  output logic        block_control,
  output logic        block_first
);

  localparam int OFFSETS = 66;

  logic [3:0]           lock_count_copy;
  logic [3:0]           bad_limit_copy;
  logic [3:0]           lock_threshold;
  logic [3:0]           bad_threshold;
  logic [OFFSETS-1:0]   header_good;
  logic [2*OFFSETS-1:0] reached;
  logic [OFFSETS-1:0]   qualify;
  logic [6:0]           lowest;
  logic [127:0]         qualify_padded;
  logic                 tree_valid [128];
  logic [6:0]           tree_index [128];
  logic                 lock_taken;
  logic                 lock_phase;
  logic [3:0]           bad_count;
  logic [5:0]           good_run;
  logic                 locked_good;
  logic                 locked_control;
  logic                 lose;

  // Settings copies
  // Loaded only during a restart handshake. The core side may change the settings during one, but the same write
  // raises a restart cause, so the handshake runs one more round and loads them again once they are steady.
  always_ff @(posedge clock)
    if (load_settings) begin
      lock_count_copy <= lock_count;
      bad_limit_copy  <= bad_limit;
    end

  // A setting of 0 means 16, which the wrap of the subtraction gives for free
  assign lock_threshold = lock_count_copy - 4'd1;
  assign bad_threshold  = bad_limit_copy - 4'd1;

  // Header checks and run counters
  for (genvar o = 0; o < OFFSETS; o++) begin : g_header
    assign header_good[o] = (header_bits[o+3:o] == 4'b1100) || (header_bits[o+3:o] == 4'b0011);
  end

  for (genvar a = 0; a < 2 * OFFSETS; a++) begin : g_alignment
    localparam int   OFFSET = a % OFFSETS;
    localparam logic UPPER = (a >= OFFSETS);

    run_counter u_run (
      .clock     (clock),
      .clear     (clear),
      .check     (phase == UPPER),
      .good      (header_good[OFFSET]),
      .threshold (lock_threshold),
      .reached   (reached[a])
    );
  end

  always_ff @(posedge clock)
    if (clear)
      qualify <= '0;
    else
      qualify <= reached[OFFSETS-1:0] | reached[2*OFFSETS-1:OFFSETS];

  // Lowest qualifying offset
  // A binary tree of seven levels, since a plain scan over 66 bits would be a 66-deep chain. Pairs are merged
  // in place, each level setting one index bit when only the upper half of a pair qualifies.
  assign qualify_padded = 128'(qualify);

  always_comb begin
    for (int n = 0; n < 128; n++) begin
      tree_valid[n] = qualify_padded[n];
      tree_index[n] = 7'd0;
    end
    for (int level = 0; level < 7; level++)
      for (int n = 0; n < 64; n++)
        if (n < (64 >> level)) begin
          tree_index[n] = tree_valid[2*n] ? tree_index[2*n] : (tree_index[2*n+1] | (7'd1 << level));
          tree_valid[n] = tree_valid[2*n] || tree_valid[2*n+1];
        end
    lowest = tree_index[0];
  end

  assign lock_taken = !locked && (qualify != '0);

  // Locked alignment
  assign load_block     = locked && (phase == lock_phase);
  assign locked_good    = (locked_header == 4'b1100) || (locked_header == 4'b0011);
  assign locked_control = (locked_header == 4'b0011);
  assign lose           = load_block && !locked_good && (bad_count >= bad_threshold);

  always_ff @(posedge clock)
    if (clear) begin
      locked    <= 1'b0;
      bad_count <= 4'd0;
      good_run  <= 6'd0;
    end
    else if (lock_taken) begin
      locked    <= 1'b1;
      bad_count <= 4'd0;
      good_run  <= 6'd0;
    end
    else if (load_block) begin
      if (locked_good) begin
        good_run <= good_run + 6'd1;
        if (good_run == 6'd63)
          bad_count <= 4'd0;
      end
      else begin
        good_run <= 6'd0;
        if (lose)
          locked <= 1'b0;
        else
          bad_count <= bad_count + 4'd1;
      end
    end

  // The qualify register is a cycle old, so the alignment it found belongs to the other phase
  always_ff @(posedge clock)
    if (lock_taken) begin
      lock_offset <= lowest;
      lock_phase  <= ~phase;
    end

  // Block register
  // A block with a bad header that does not lose lock is passed on as a data block, so the descrambler
  // stays in step when only the header was hit.
  always_ff @(posedge clock) begin
    block_valid   <= !clear && load_block && !lose;
    block_control <= locked_control;
  end

  // The first flag waits for a block that actually enters the FIFO
  always_ff @(posedge clock)
    if (clear)
      block_first <= 1'b0;
    else if (lock_taken)
      block_first <= 1'b1;
    else if (write_accepted)
      block_first <= 1'b0;

endmodule
