// Front end of one stream: bonder, header extractor and header queue
module stream_front
  import tracker_pkg::*;
#(
  parameter int  HDR_QUEUE_DEPTH = 8,
  parameter int  POP_LATENCY     = 2,
  localparam int LEVEL_BITS      = $clog2(HDR_QUEUE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,
  input  logic                  gen2_mode,

  // lane A
  input  logic [127:0]          a_blk_data,
  input  logic [TIME_BITS-1:0]  a_blk_time,
  input  logic                  a_blk_valid,
  input  logic                  a_blk_control,
  input  logic                  a_blk_ordered_set,
  input  logic                  a_blk_locked,
  output logic                  a_desk_pop,

  // lane B
  input  logic [127:0]          b_blk_data,
  input  logic [TIME_BITS-1:0]  b_blk_time,
  input  logic                  b_blk_valid,
  input  logic                  b_blk_control,
  input  logic                  b_blk_ordered_set,
  input  logic                  b_blk_locked,
  output logic                  b_desk_pop,

  // header queue
  output hdr_entry_t            queue_head,
  output logic                  queue_empty,
  input  logic                  queue_pop,
  output logic [LEVEL_BITS-1:0] queue_level,

  // reassembly write port
  input  logic [8:0]            ram_free,
  output logic                  frag_alloc,
  output logic [4:0]            frag_alloc_entries,
  output logic                  frag_wr_valid,
  output logic [127:0]          frag_wr_data,

  // counter pulses
  output logic                  header_drop,
  output logic                  header_error,
  output logic                  bond_loss
);

  logic         word_valid;
  logic         next_valid;
  logic         word_ready;
  stream_word_t word;
  logic         word_resync;
  logic         word_lost;
  logic         queue_push;
  hdr_entry_t   queue_entry;

  bonder #(
    .POP_LATENCY (POP_LATENCY)
  ) u_bonder (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .half_rate         (gen2_mode),
    .a_blk_data        (a_blk_data),
    .a_blk_time        (a_blk_time),
    .a_blk_valid       (a_blk_valid),
    .a_blk_control     (a_blk_control),
    .a_blk_ordered_set (a_blk_ordered_set),
    .a_blk_locked      (a_blk_locked),
    .a_desk_pop        (a_desk_pop),
    .b_blk_data        (b_blk_data),
    .b_blk_time        (b_blk_time),
    .b_blk_valid       (b_blk_valid),
    .b_blk_control     (b_blk_control),
    .b_blk_ordered_set (b_blk_ordered_set),
    .b_blk_locked      (b_blk_locked),
    .b_desk_pop        (b_desk_pop),
    .word_ready        (word_ready),
    .next_valid        (next_valid),
    .word_valid        (word_valid),
    .word              (word),
    .word_resync       (word_resync),
    .word_lost         (word_lost),
    .bond_loss         (bond_loss)
  );

  header_extractor #(
    .QUEUE_DEPTH (HDR_QUEUE_DEPTH)
  ) u_extractor (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .hold               (hold),
    .gen2_mode          (gen2_mode),
    .word_valid         (word_valid),
    .word               (word),
    .word_resync        (word_resync),
    .word_lost          (word_lost),
    .next_valid         (next_valid),
    .word_ready         (word_ready),
    .queue_level        (queue_level),
    .queue_push         (queue_push),
    .queue_entry        (queue_entry),
    .ram_free           (ram_free),
    .frag_alloc         (frag_alloc),
    .frag_alloc_entries (frag_alloc_entries),
    .frag_wr_valid      (frag_wr_valid),
    .frag_wr_data       (frag_wr_data),
    .header_drop        (header_drop),
    .header_error       (header_error)
  );

  header_queue #(
    .DEPTH (HDR_QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (queue_push),
    .push_entry  (queue_entry),
    .pop         (queue_pop),
    .head        (queue_head),
    .empty       (queue_empty),
    .level       (queue_level)
  );

endmodule
