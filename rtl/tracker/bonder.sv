// Bonds lane A (even) and lane B (odd) of a pair into one stream of 256-bit words.
// Unbonded, we pop whichever lane has not yet reached a SYNC ordered set, and when both heads are SYNC we pop
// them together and the pair is bonded. A SYNC head waits for its partner until seven of the partner's blocks that
// came after it in the line have gone by, judged by the heads' blk_time, and a SYNC at the head of a lane without a
// backlog also waits a while for the partner to lock. Bonded, both heads are popped together: two data blocks make
// a word, two control blocks are dropped, and a mix of the two loses the bond. The decisions use registered copies
// of the control bits, and the extractor reads the word from the bus itself while it waits there (next_valid) and
// takes it in the cycle that emits it.
module bonder
  import tracker_pkg::*;
#(
  parameter int POP_LATENCY = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,
  input  logic                 half_rate,

  // lane A
  input  logic [127:0]         a_blk_data,
  input  logic [TIME_BITS-1:0] a_blk_time,
  input  logic                 a_blk_valid,
  input  logic                 a_blk_control,
  input  logic                 a_blk_ordered_set,
  input  logic                 a_blk_locked,
  output logic                 a_desk_pop,

  // lane B
  input  logic [127:0]         b_blk_data,
  input  logic [TIME_BITS-1:0] b_blk_time,
  input  logic                 b_blk_valid,
  input  logic                 b_blk_control,
  input  logic                 b_blk_ordered_set,
  input  logic                 b_blk_locked,
  output logic                 b_desk_pop,

  // stream words
  input  logic                 word_ready,
  output logic                 next_valid,
  output logic                 word_valid,
  output stream_word_t         word,
  output logic                 word_resync,
  output logic                 word_lost,

  output logic                 bond_loss
);

  localparam int QUIET_BITS = $clog2(POP_LATENCY + 1);

  // lane bus capture, control bits only
  logic                 a_valid;
  logic                 a_control;
  logic                 a_sync;
  logic                 a_locked;
  logic                 b_valid;
  logic                 b_control;
  logic                 b_sync;
  logic                 b_locked;

  always_ff @(posedge clk) begin
    a_control <= a_blk_control;
    b_control <= b_blk_control;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_sync <= 1'b0;
      a_locked <= 1'b0;
      b_valid <= 1'b0;
      b_sync <= 1'b0;
      b_locked <= 1'b0;
    end else begin
      a_valid <= a_blk_valid;
      a_sync <= a_blk_valid & a_blk_ordered_set;
      a_locked <= a_blk_locked;
      b_valid <= b_blk_valid;
      b_sync <= b_blk_valid & b_blk_ordered_set;
      b_locked <= b_blk_locked;
    end
  end

  // head order
  // Every lane's timestamp reads alike, so the two heads' blk_time show which of them came later in the line. Both
  // heads lie within their lanes' last 16 blocks, so ten bits of the difference are enough.
  localparam int ORDER_BITS = 10;

  logic [ORDER_BITS-1:0] time_gap;
  logic                  a_later;
  logic                  b_later;

  assign time_gap = b_blk_time[ORDER_BITS-1:0] - a_blk_time[ORDER_BITS-1:0];

  always_ff @(posedge clk) begin
    a_later <= time_gap[ORDER_BITS-1];
    b_later <= !time_gap[ORDER_BITS-1] && time_gap != '0;
  end

  // bond state
  logic                  bonded;
  logic [QUIET_BITS-1:0] quiet;
  logic                  resync_pending;
  logic                  lost_pending;
  logic                  settled;
  logic                  pop_a;
  logic                  pop_b;
  logic                  emit;
  logic                  enter;
  logic                  leave;

  assign settled = quiet == '0 && !hold;

  // The bus shows a data word of the bond, which is emitted when the extractor is ready for it.
  assign next_valid = bonded && a_locked && b_locked && settled && a_valid && b_valid && !a_control && !b_control;

  // lanes without a backlog
  // A lane is fresh from its lock until its first SYNC leaves the head, because its buffers were flushed at the
  // lock, and it is drained once its head has run empty since its last pop. Only such a lane has room to wait for
  // a partner that is not locked yet. A captured valid bit is never stale while low, as a pop needs it high.
  logic a_fresh;
  logic b_fresh;
  logic a_drained;
  logic b_drained;

  always_ff @(posedge clk) begin
    if (!rst_n || !a_locked) begin
      a_fresh <= 1'b1;
    end else if (pop_a && a_sync) begin
      a_fresh <= 1'b0;
    end

    if (!rst_n || !b_locked) begin
      b_fresh <= 1'b1;
    end else if (pop_b && b_sync) begin
      b_fresh <= 1'b0;
    end

    if (!rst_n || pop_a) begin
      a_drained <= 1'b0;
    end else if (!a_valid) begin
      a_drained <= 1'b1;
    end

    if (!rst_n || pop_b) begin
      b_drained <= 1'b0;
    end else if (!b_valid) begin
      b_drained <= 1'b1;
    end
  end

  // lone SYNC hold
  // The two lanes' blk_locked rise with their first SYNC heads, up to the pair skew apart, so a fresh or drained
  // lane keeps its SYNC head while the partner is not locked. The hold ends once that SYNC has been at the head for
  // 63 cycles (127 at half rate), about nine block times, counted also while both lanes were locked, so that the
  // lane cannot back up into its 16 blocks of FIFO and deskew buffer.
  logic [6:0] hold_limit;
  logic [6:0] a_sync_cycles;
  logic [6:0] b_sync_cycles;
  logic       a_lone;
  logic       b_lone;

  assign hold_limit = half_rate ? 7'd127 : 7'd63;
  assign a_lone = a_sync && (a_fresh || a_drained) && a_sync_cycles < hold_limit;
  assign b_lone = b_sync && (b_fresh || b_drained) && b_sync_cycles < hold_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !a_locked || !a_sync || pop_a)
      a_sync_cycles <= 7'd0;
    else if (a_sync_cycles < hold_limit)
      a_sync_cycles <= a_sync_cycles + 7'd1;

    if (!rst_n || !b_locked || !b_sync || pop_b)
      b_sync_cycles <= 7'd0;
    else if (b_sync_cycles < hold_limit)
      b_sync_cycles <= b_sync_cycles + 7'd1;
  end

  // SYNC wait with both lanes locked
  // The partner's SYNC of the same slot is at most seven of its blocks after the waiting SYNC in the line, so we
  // count the partner's pops of blocks written into its deskew buffer later than the SYNC into ours. Blocks that were
  // already in the partner's deskew buffer come earlier and do not count; a block that waited in its FIFO counts by
  // the time it entered the buffer. Once seven have gone by and the next is no SYNC either, the SYNC is discarded
  // with it.
  logic [2:0] partner_blocks;
  logic       partner_gone;

  assign partner_gone = partner_blocks == 3'd7;

  always_ff @(posedge clk)
    if (!rst_n || bonded || !a_locked || !b_locked || a_sync == b_sync || (pop_a && pop_b))
      partner_blocks <= 3'd0;
    else if (!partner_gone && ((a_sync && pop_b && b_later) || (b_sync && pop_a && a_later)))
      partner_blocks <= partner_blocks + 3'd1;

  always_comb begin
    pop_a = 1'b0;
    pop_b = 1'b0;
    emit = 1'b0;
    enter = 1'b0;
    leave = 1'b0;

    if (bonded) begin
      if (!a_locked || !b_locked) begin
        leave = 1'b1;
      end else if (settled && a_valid && b_valid) begin
        if (a_control != b_control) begin
          // both heads belong to one slot, so a SYNC among them has lost its partner
          pop_a = 1'b1;
          pop_b = 1'b1;
          leave = 1'b1;
        end else if (a_control) begin
          pop_a = 1'b1;
          pop_b = 1'b1;
        end else if (word_ready) begin
          pop_a = 1'b1;
          pop_b = 1'b1;
          emit = 1'b1;
        end
      end
    end else if (settled) begin
      if (a_locked && b_locked) begin
        if (a_sync && b_sync) begin
          pop_a = 1'b1;
          pop_b = 1'b1;
          enter = 1'b1;
        end else begin
          pop_a = a_valid && (!a_sync || (partner_gone && b_valid));
          pop_b = b_valid && (!b_sync || (partner_gone && a_valid));
        end
      end else if (a_locked) begin
        pop_a = a_valid && !a_lone;
      end else if (b_locked) begin
        pop_b = b_valid && !b_lone;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bonded <= 1'b0;
      quiet <= '0;
      resync_pending <= 1'b0;
      lost_pending <= 1'b0;
      bond_loss <= 1'b0;
    end else begin
      if (enter) begin
        bonded <= 1'b1;
      end else if (leave) begin
        bonded <= 1'b0;
      end

      if (pop_a || pop_b) begin
        quiet <= QUIET_BITS'(POP_LATENCY);
      end else if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end

      if (enter) begin
        resync_pending <= 1'b1;
      end else if (emit) begin
        resync_pending <= 1'b0;
      end

      if (leave) begin
        lost_pending <= 1'b1;
      end else if (emit) begin
        lost_pending <= 1'b0;
      end

      bond_loss <= leave;
    end
  end

  // outputs
  assign a_desk_pop = pop_a;
  assign b_desk_pop = pop_b;
  // A word is emitted at least three cycles after the last pop, when the captured bits show the heads that are
  // still on the bus. A lane that flushes in the cycle of the emit shows an empty bus, so the live valid bits
  // hold that word back. Its pops stay, and the bond is lost in the next cycle with blk_locked.
  assign word_valid = emit && a_blk_valid && b_blk_valid;
  assign word.data = {b_blk_data, a_blk_data};
  assign word.time_stamp = a_blk_time;
  assign word_resync = resync_pending;
  assign word_lost = lost_pending;

endmodule
