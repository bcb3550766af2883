// Bonds lane A (even) and lane B (odd) of a pair into one stream of 256-bit words.
// Unbonded, we pop whichever lane has not yet reached a SYNC ordered set, and when both heads are SYNC we pop
// them together and the pair is bonded. Bonded, both heads are popped together: two data blocks make a word,
// two control blocks are dropped, and a mix of the two loses the bond. After every pop the bus is ignored
// until the new head has come through the lane and our capture registers. Only the control bits of the lane
// bus are captured. The lane holds its head in its output registers until a pop, so the extractor reads the word
// from the bus itself while it waits there (next_valid) and takes it in the cycle that emits it.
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

  // lone SYNC wait
  // The two lanes' blk_locked rise with their first SYNC heads, up to the pair skew apart, so a locked lane
  // keeps its SYNC head while the partner is not locked, but only for about nine block times (63 cycles, 127
  // at half rate) so that it cannot back up into its 16 blocks of FIFO and deskew buffer.
  logic       lone_wait;
  logic [6:0] lone_cycles;
  logic       lone_expired;

  assign lone_wait = !bonded && (a_locked != b_locked) && ((a_locked && a_sync) || (b_locked && b_sync));
  assign lone_expired = lone_cycles == (half_rate ? 7'd127 : 7'd63);

  always_ff @(posedge clk)
    if (!rst_n || !lone_wait)
      lone_cycles <= 7'd0;
    else if (!lone_expired)
      lone_cycles <= lone_cycles + 7'd1;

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
          pop_a = a_valid && !a_sync;
          pop_b = b_valid && !b_sync;
        end
      end else if (a_locked) begin
        pop_a = a_valid && (!a_sync || lone_expired);
      end else if (b_locked) begin
        pop_b = b_valid && (!b_sync || lone_expired);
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
  assign word_valid = emit;
  // A word is emitted at least three cycles after the last pop, when the captured bits show the heads that are
  // still on the bus. A lane that flushes in the cycle of the emit shows zeros here.
  assign word.data = {b_blk_data, a_blk_data};
  assign word.time_stamp = a_blk_time;
  assign word_resync = resync_pending;
  assign word_lost = lost_pending;

endmodule
