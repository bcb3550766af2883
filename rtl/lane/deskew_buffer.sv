// Eight-block deskew buffer and the lane bus output registers.
// Blocks enter at the tail through a clock gate per entry. Every cycle the output registers load the head, or
// the block behind it when a pop takes effect, so a desk_pop at the pins in cycle t shows the new head from
// cycle t+2. A pop counts only if blk_valid was high in the cycle of the request and no flush came in between.
module deskew_buffer #(
  parameter int WIDTH = 178
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             flush,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop_request,
  input  logic             test_enable,
  output logic [3:0]       count,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [2:0]       target_index;
  logic [2:0]       head_index;
  logic             valid_seen;
  logic             pop;
  logic             show;
  logic [WIDTH-1:0] entries [8];

  // Pointers
  assign pop          = pop_request && valid_seen && !flush && (count != 4'd0);
  assign target_index = flush ? 3'd0 : write_index;

  always_ff @(posedge clock)
    if (!reset_n) begin
      read_index  <= 3'd0;
      write_index <= 3'd0;
      count       <= 4'd0;
    end
    else if (flush) begin
      read_index  <= 3'd0;
      write_index <= 3'(write_valid);
      count       <= 4'(write_valid);
    end
    else begin
      if (write_valid)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      count <= count + 4'(write_valid) - 4'(pop);
    end

  // Storage
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clock),
      .enable      (write_valid && (target_index == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry <= write_data;

    assign entries[e] = entry;
  end

  // Output registers
  // A block written in this cycle reaches the output a cycle later, so an empty buffer reads as empty here.
  assign head_index = read_index + 3'(pop);
  assign show       = reset_n && !flush && (count > 4'(pop));

  always_ff @(posedge clock) begin
    head_valid <= show;
    head       <= show ? entries[head_index] : '0;
  end

  always_ff @(posedge clock)
    if (!reset_n)
      valid_seen <= 1'b0;
    else
      valid_seen <= head_valid && !flush;

endmodule
