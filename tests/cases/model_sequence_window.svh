// Protocol model case: sequence steps at the edge of the class window (model_sequence_window.txt)
task automatic case_model_sequence_window();
  logic [11:0] numbers[$];
  void'(live_write(0, 16'd1, {13'd0, 3'b000, 1'b1, CLASS_USB, 2'd0, 11'h011}));
  void'(live_write(0, 16'd2, {13'd0, 3'b000, 1'b1, CLASS_PCIE, 2'd0, 11'h012}));
  void'(live_state(0, OP_STATE_WRITE, STATE_SEQUENCE + 16'd1, 32'd0));
  void'(live_state(0, OP_STATE_WRITE, STATE_SEQUENCE + 16'd2, 32'd0));
  settle();

  // USB, 3 bits
  numbers = {12'h000, 12'h001, 12'h006, 12'h002, 12'h00B};
  send_numbers(0, 11'h011, 4, numbers);
  settle();
  expect_read(0, OP_STATE_READ, STATE_SEQUENCE + 16'd1, 32'h0040_1004);

  // PCIe, 12 bits, then the class changes under the stored number
  numbers = {12'h105, 12'h905, 12'h106};
  send_numbers(0, 11'h012, 4, numbers);
  settle();
  void'(live_write(0, 16'd2, {13'd0, 3'b000, 1'b1, CLASS_USB, 2'd0, 11'h012}));
  settle();
  numbers = {12'h00E};
  send_numbers(0, 11'h012, 4, numbers);
  settle();
  expect_read(0, OP_STATE_READ, STATE_SEQUENCE + 16'd2, 32'h0020_3007);
endtask
