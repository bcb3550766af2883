// Protocol model case: a limit 0x800 ahead of consumed is an overrun (model_credit_ahead_window.txt)
task automatic case_model_credit_ahead_window();
  void'(live_write(0, 16'd0, {13'd0, 3'b100, 1'b1, CLASS_PCIE, 2'd0, 11'h010}));
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT, 32'd0));
  settle();
  send_fragment(0, 4'b0000, 11'h010, 4, 32'h0);
  send_grant(0, 11'h010, 12'h401);
  send_grant(0, 11'h010, 12'h801);
  send_fragment(0, 4'b0000, 11'h010, 4, 32'h0);
  settle();
  expect_read(0, OP_STATE_READ, STATE_CREDIT, 32'h0280_1002);
endtask
