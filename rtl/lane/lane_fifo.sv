// Eight-entry asynchronous FIFO from lane_rclk to core_clk with Gray pointers.
// No reset moves a pointer. The write pointer is cleared only inside the restart handshake, while the read side
// treats the FIFO as empty, and the read side then loads its pointer from the synchronized write pointer.
// Storage is written from lane_rclk registers through a clock gate per entry and read by a core_clk mux into
// the read register.
module lane_fifo (
  input  logic         write_clock,
  input  logic         write_restart,
  input  logic         write_valid,
  input  logic [129:0] write_data,
  output logic         write_accepted,
  output logic         overflow,
  input  logic         read_clock,
  input  logic         read_load,
  input  logic         read_enable,
  output logic         read_empty,
  output logic [129:0] read_data,
  input  logic         test_enable
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    to_binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      to_binary[i] = to_binary[i+1] ^ gray[i];
  endfunction

  logic [3:0]   write_binary;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_synced;
  logic [3:0]   read_binary;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_synced;
  logic         full;
  logic [129:0] entries [8];

  // Pointer synchronizers
  // Both pointers jump by more than one Gray step only while the lane side is held in restart, so a torn
  // sample of a jump is never used.
  sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (write_clock),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (read_clock),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // Write side
  assign full           = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_accepted = write_valid && !full && !write_restart;

  always_ff @(posedge write_clock)
    if (write_restart) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      overflow     <= 1'b0;
    end
    else begin
      if (write_accepted) begin
        write_binary <= write_binary + 4'd1;
        write_gray   <= to_gray(write_binary + 4'd1);
      end
      if (write_valid && full)
        overflow <= 1'b1;
    end

  // Storage
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clock;
    logic [129:0] entry;

    clock_gate u_gate (
      .clk         (write_clock),
      .enable      (write_accepted && (write_binary[2:0] == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry <= write_data;

    assign entries[e] = entry;
  end

  // Read side
  assign read_empty = (read_gray == write_gray_synced);

  always_ff @(posedge read_clock)
    if (read_load) begin
      read_binary <= to_binary(write_gray_synced);
      read_gray   <= write_gray_synced;
    end
    else if (read_enable) begin
      read_binary <= read_binary + 4'd1;
      read_gray   <= to_gray(read_binary + 4'd1);
    end

  always_ff @(posedge read_clock)
    if (read_enable)
      read_data <= entries[read_binary[2:0]];

endmodule
