// Protocol model case: a grant with no limit changes nothing but raises TRACE (model_grant_without_limit.txt)
task automatic case_model_grant_without_limit();
  void'(live_write(0, 16'd0, {13'd0, 3'b110, 1'b1, CLASS_PCIE, 2'd0, 11'h010}));
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT, 32'h0000_5000));
  settle();
  send_fragment(0, 4'b0100, 11'h010, 0, 32'h0);
  settle();
  expect_read(0, OP_STATE_READ, STATE_CREDIT, 32'h0000_5000);
  send_grant(0, 11'h010, 12'h009);
  settle();
  expect_read(0, OP_STATE_READ, STATE_CREDIT, 32'h0000_9000);

  // without trace neither grant raises a record
  void'(live_write(0, 16'd0, {13'd0, 3'b100, 1'b1, CLASS_PCIE, 2'd0, 11'h010}));
  settle();
  send_fragment(0, 4'b0100, 11'h010, 2, 32'h0);
  send_grant(0, 11'h010, 12'h00A);
  settle();
  expect_read(0, OP_STATE_READ, STATE_CREDIT, 32'h0000_A000);
endtask
