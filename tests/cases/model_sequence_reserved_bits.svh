// Protocol model case: bits 31:29 of the sequence word read 0 (model_sequence_reserved_bits.txt)
task automatic case_model_sequence_reserved_bits();
  // path 21 on stream 1 stands in for path 5
  void'(live_write(1, 16'd21, {13'd0, 3'b000, 1'b1, CLASS_PCIE, 2'd1, 11'h015}));
  void'(live_state(1, OP_STATE_WRITE, STATE_SEQUENCE + 16'd21, 32'hFFFF_FFFF));
  expect_read(1, OP_STATE_READ, STATE_SEQUENCE + 16'd21, 32'h1FFF_FFFF);
  void'(live_state(1, OP_STATE_WRITE, STATE_CREDIT + 16'd21, 32'hFFFF_FFFF));
  expect_read(1, OP_STATE_READ, STATE_CREDIT + 16'd21, 32'hFFFF_FFFF);
  settle();
endtask
