// Joins three PHY words and cuts the 132-bit block at the locked alignment.
// Word t-2 sits at window bits 65:0, so a block may start at any window offset from 0 to 65 and still end
// inside the window. The phase bit tells which half of the 132 alignments those offsets stand for: offset o
// is alignment o in phase 0 and alignment 66 + o in phase 1.
module block_aligner (
  input  logic         clock,
  input  logic         clear,
  input  logic [65:0]  word,
  input  logic [6:0]   lock_offset,
  input  logic         load_block,
  output logic         phase,
  output logic [68:0]  header_bits,
  output logic [3:0]   locked_header,
  output logic [127:0] payload
);

  logic [65:0]  word_middle;
  logic [65:0]  word_oldest;
  logic [196:0] window;
  logic [131:0] shifted;

  always_ff @(posedge clock) begin
    word_middle <= word;
    word_oldest <= word_middle;
  end

  always_ff @(posedge clock)
    if (clear)
      phase <= 1'b0;
    else
      phase <= ~phase;

  // Window and header bits
  assign window      = {word[64:0], word_middle, word_oldest};
  assign header_bits = window[68:0];

  // Block at the locked offset
  assign shifted       = 132'(window >> lock_offset);
  assign locked_header = shifted[3:0];

  always_ff @(posedge clock)
    if (load_block)
      payload <= shifted[131:4];

endmodule
