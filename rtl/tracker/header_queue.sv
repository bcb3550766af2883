// Header queue of one stream. Entries shift towards slot 0, which is the head, so the head comes straight from
// registers. The extractor never pushes into a full queue.
module header_queue
  import tracker_pkg::*;
#(
  parameter int  DEPTH       = 8,
  localparam int LEVEL_BITS  = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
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
  logic [DEPTH-1:0]   filled;
  logic [DEPTH-1:0]   kept;
  logic [DEPTH-1:0]   take;
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   stay;
  logic               remove;

  assign incoming.time_stamp = push_entry.time_stamp;
  assign incoming.key = push_entry.key;
  assign incoming.pdf = push_entry.pdf;
  assign incoming.length = push_entry.length;
  assign incoming.value = push_entry.value;
  assign incoming.packet = push_entry.dwords == 7'd4 && push_entry.length == 8'd16;
  assign incoming.stored = push_entry.stored;
  assign incoming.abort_before = push_entry.abort_before;

  assign remove = pop && filled[0];

  // The selects are written as and-or terms that are not complements of each other, which maps to one cell
  // per bit. Slots above the tail are don't-care.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[i] = remove ? (i < DEPTH - 1 && filled[i < DEPTH - 1 ? i + 1 : i]) : filled[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      take[i] = push && !kept[i] && (i == 0 || kept[i == 0 ? 0 : i - 1]);
      shift[i] = remove && i < DEPTH - 1 && !take[i];
      stay[i] = !remove && !take[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      slots[i] <= (incoming & {$bits(slot_t){take[i]}}) |
                  (slots[i < DEPTH - 1 ? i + 1 : i] & {$bits(slot_t){shift[i]}}) |
                  (slots[i] & {$bits(slot_t){stay[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      level <= '0;
    end else begin
      filled <= kept | take;
      level <= level + LEVEL_BITS'(|take) - LEVEL_BITS'(remove);
    end
  end

  // head
  slot_t      first;
  logic [6:0] usb4_dwords;

  assign first = slots[0];
  assign empty = !filled[0];
  assign usb4_dwords = 7'd1 + {1'b0, first.length[7:2]} + {6'd0, |first.length[1:0]};

  assign head.time_stamp = first.time_stamp;
  assign head.key = first.key;
  assign head.pdf = first.pdf;
  assign head.length = first.length;
  assign head.value = first.value;
  assign head.has_value = |first.length[7:2];
  assign head.dwords = first.pdf[3:2] != 2'b00 ? 7'd0 : (first.packet ? 7'd4 : usb4_dwords);
  assign head.stored = first.stored;
  assign head.abort_before = first.abort_before;

endmodule
