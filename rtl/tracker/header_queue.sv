// Header queue of one stream, a ring of slots with one-hot pointers. The extractor never pushes into a full
// queue. The entry offered by the extractor is loaded into the free slot at the write pointer in every cycle
// in which the queue is not full, and a push moves the write pointer past it.
module header_queue
  import tracker_pkg::*;
#(
  parameter int  DEPTH       = 8,
  localparam int LEVEL_BITS  = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hdr_entry_t            push_entry,  // has_value is not stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pop,
  output hdr_entry_t            head,
  output logic                  empty,
  output logic [LEVEL_BITS-1:0] level
);

  // stored form of an entry
  // has_value and dwords follow from the other fields. A Gen 2x2 data header is the only entry whose dword
  // count is not 1 + ceil(length/4), and it is the only one with four dwords and a length of 16.
  typedef struct packed {
    logic [TIME_BITS-1:0] time_stamp;
    logic [10:0]          key;
    logic [3:0]           pdf;
    logic [7:0]           length;
    logic [11:0]          value;
    logic                 packet;
    logic                 stored;
    logic                 abort_before;
  } slot_t;

  slot_t              slots [DEPTH];
  slot_t              incoming;
  logic [DEPTH-1:0]   write_pointer;
  logic [DEPTH-1:0]   read_pointer;
  logic               remove;
  logic               full;

  assign incoming.time_stamp = push_entry.time_stamp;
  assign incoming.key = push_entry.key;
  assign incoming.pdf = push_entry.pdf;
  assign incoming.length = push_entry.length;
  assign incoming.value = push_entry.value;
  assign incoming.packet = push_entry.dwords == 7'd4 && push_entry.length == 8'd16;
  assign incoming.stored = push_entry.stored;
  assign incoming.abort_before = push_entry.abort_before;

  assign remove = pop && !empty;
  assign full = level == LEVEL_BITS'(DEPTH);

  // The slots form a ring with one-hot pointers. Each slot loads through its own clock gate, so the storage
  // needs no load multiplexers, and the head is read through an and-or multiplexer on the read pointer. The
  // gate enables come from registers only. The slot at the write pointer is free unless the queue is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (remove) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      level <= level + LEVEL_BITS'(push) - LEVEL_BITS'(remove);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer[i] && !full),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    slot_t value;

    always_ff @(posedge slot_clk) begin
      value <= incoming;
    end

    assign slots[i] = value;
  end

  // head
  slot_t      first;
  logic [6:0] usb4_dwords;

  always_comb begin
    first = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first = first | (slots[i] & {$bits(slot_t){read_pointer[i]}});
    end
  end

  assign empty = level == '0;
  assign usb4_dwords = 7'd1 + {1'b0, first.length[7:2]} + {6'd0, |first.length[1:0]};

  assign head.time_stamp = first.time_stamp;
  assign head.key = first.key;
  assign head.pdf = first.pdf;
  assign head.length = first.length;
  assign head.value = first.value;
  assign head.has_value = |first.length[7:2] & (first.pdf[3:2] == 2'b01 | (first.pdf[3:2] == 2'b00 & first.pdf[1]));
  assign head.dwords = first.pdf[3:2] != 2'b00 ? 7'd0 : (first.packet ? 7'd4 : usb4_dwords);
  assign head.stored = first.stored;
  assign head.abort_before = first.abort_before;

endmodule
