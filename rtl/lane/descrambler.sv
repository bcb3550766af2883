// Parallel descrambler for the additive x^23+x^21+x^16+x^8+x^5+x^2+1 sequence, 128 bits per data block.
// Constant functions step the serial LFSR of the line format symbolically, so every key bit and every state bit
// after a block becomes the parity of a fixed set of current state bits. We keep the key of the coming data block
// in a register beside the state, which leaves a single XOR in the data path.
module descrambler (
  input  logic         clock,
  input  logic         advance,
  input  logic         reseed,
  input  logic [127:0] scrambled,
  output logic [127:0] descrambled
);

  localparam int          WIDTH = 23;
  localparam int          BLOCK = 128;
  localparam logic [22:0] SEED  = 23'h1DBFBC;

  // LFSR masks: bit j of the flat vector is the dependence on state bit j, one 23-bit mask per state bit
  function automatic logic [WIDTH*WIDTH-1:0] stepped(input logic [WIDTH*WIDTH-1:0] lfsr);
    logic [WIDTH-1:0] feedback;
    feedback = lfsr[WIDTH*22 +: WIDTH] ^ lfsr[WIDTH*20 +: WIDTH] ^ lfsr[WIDTH*15 +: WIDTH]
             ^ lfsr[WIDTH*7 +: WIDTH] ^ lfsr[WIDTH*4 +: WIDTH] ^ lfsr[WIDTH*1 +: WIDTH];
    return {lfsr[WIDTH*(WIDTH-1)-1:0], feedback};
  endfunction

  function automatic logic [WIDTH*WIDTH-1:0] identity();
    for (int j = 0; j < WIDTH; j++)
      identity[WIDTH*j +: WIDTH] = WIDTH'(1) << j;
  endfunction

  // Output bit i of the sequence, for i from 0 to two blocks
  function automatic logic [WIDTH*2*BLOCK-1:0] key_masks();
    logic [WIDTH*WIDTH-1:0] lfsr;
    lfsr = identity();
    for (int i = 0; i < 2 * BLOCK; i++) begin
      key_masks[WIDTH*i +: WIDTH] = lfsr[WIDTH*22 +: WIDTH];
      lfsr = stepped(lfsr);
    end
  endfunction

  // State after one block
  function automatic logic [WIDTH*WIDTH-1:0] state_masks();
    state_masks = identity();
    for (int i = 0; i < BLOCK; i++)
      state_masks = stepped(state_masks);
  endfunction

  localparam logic [WIDTH*2*BLOCK-1:0] KEY_MASKS   = key_masks();
  localparam logic [WIDTH*WIDTH-1:0]   STATE_MASKS = state_masks();

  logic [WIDTH-1:0] state;
  logic [BLOCK-1:0] key;
  logic [WIDTH-1:0] next_state;
  logic [BLOCK-1:0] next_key;
  logic [BLOCK-1:0] seed_key;

  for (genvar j = 0; j < WIDTH; j++) begin : g_state
    assign next_state[j] = ^(state & STATE_MASKS[WIDTH*j +: WIDTH]);
  end

  for (genvar i = 0; i < BLOCK; i++) begin : g_key
    assign next_key[i] = ^(state & KEY_MASKS[WIDTH*(BLOCK+i) +: WIDTH]);
    assign seed_key[i] = ^(SEED & KEY_MASKS[WIDTH*i +: WIDTH]);
  end

  always_ff @(posedge clock)
    if (reseed) begin
      state <= SEED;
      key   <= seed_key;
    end
    else if (advance) begin
      state <= next_state;
      key   <= next_key;
    end

  assign descrambled = scrambled ^ key;

endmodule
