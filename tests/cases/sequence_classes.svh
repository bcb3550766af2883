// Sequence checks by class: in order, gap, PCIe replay, DisplayPort and USB errors, 3-bit wrap, class none
task automatic case_sequence_classes();
  logic [11:0] numbers[$];

  // paths 3 to 6 on stream 0, all traced
  void'(live_write(0, 16'd3, {13'd0, 3'b010, 1'b1, CLASS_PCIE, 2'd0, 11'h101}));
  void'(live_write(0, 16'd4, {13'd0, 3'b010, 1'b1, CLASS_DP, 2'd0, 11'h102}));
  void'(live_write(0, 16'd5, {13'd0, 3'b010, 1'b1, CLASS_USB, 2'd0, 11'h103}));
  void'(live_write(0, 16'd6, {13'd0, 3'b010, 1'b1, CLASS_NONE, 2'd0, 11'h104}));
  for (int p = 3; p <= 6; p++)
    void'(live_state(0, OP_STATE_WRITE, STATE_SEQUENCE + 16'(p), 32'd0));
  settle();

  // PCIe: start at 10, in order, gap, replay, replay at exactly half the space
  numbers = {12'd10, 12'd11, 12'd13, 12'd12, 12'd14, 12'd15, 12'd15 + 12'd2048, 12'd16};
  send_numbers(0, 11'h101, 8, numbers);

  // DisplayPort: behind is an error and resynchronizes
  numbers = {12'd100, 12'd101, 12'd99, 12'd100, 12'd150, 12'd151};
  send_numbers(0, 11'h102, 4, numbers);

  // USB: 3-bit numbers, wrap, the half-way distance and upper bits that must be ignored
  numbers = {12'd6, 12'd7, 12'd0, 12'd1, 12'd5, 12'd3, 12'hFF4, 12'd5};
  send_numbers(0, 11'h103, 4, numbers);

  // class none and fragments that carry no sequence number
  send_fragment(0, 4'b0011, 11'h104, 4, 32'h0000_0AAA);
  send_fragment(0, 4'b0011, 11'h104, 4, 32'h0000_0333);
  send_fragment(0, 4'b0010, 11'h101, 3, 32'h0000_0999);
  send_fragment(0, 4'b0001, 11'h101, 12, 32'h0000_0777);
  send_fragment(0, 4'b0000, 11'h102, 8, 32'h0000_0555);
  send_fragment(0, 4'b0011, 11'h103, 0, 32'h0);
  settle();

  // saturating replay and gap counts, and a cleared started bit
  void'(live_state(0, OP_STATE_WRITE, STATE_SEQUENCE + 16'd3, {3'd0, 8'hFE, 8'hFE, 1'b1, 12'd40}));
  void'(live_state(0, OP_STATE_WRITE, STATE_SEQUENCE + 16'd4, {3'd0, 8'h00, 8'h05, 1'b0, 12'd7}));
  settle();
  numbers = {12'd39, 12'd38, 12'd42, 12'd45, 12'd47};
  send_numbers(0, 11'h101, 4, numbers);
  numbers = {12'h500, 12'h502};
  send_numbers(0, 11'h102, 4, numbers);
  settle();
  for (int p = 3; p <= 6; p++)
    void'(live_state(0, OP_STATE_READ, STATE_SEQUENCE + 16'(p), 32'd0));
  settle();
endtask
