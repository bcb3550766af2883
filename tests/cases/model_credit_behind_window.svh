// Protocol model case: consumed 0x800 past the limit overruns, 0x7FF does not (model_credit_behind_window.txt)
task automatic case_model_credit_behind_window();
  // the path sits on stream 1 at path 19 so that its tag keeps its stream
  void'(live_write(1, 16'd19, {13'd0, 3'b100, 1'b1, CLASS_DP, 2'd1, 11'h013}));
  void'(live_state(1, OP_STATE_WRITE, STATE_CREDIT + 16'd19, 32'h0080_0000));
  settle();
  send_fragment(1, 4'b0000, 11'h013, 4, 32'h0);
  send_fragment(1, 4'b0000, 11'h013, 4, 32'h0);
  settle();
  expect_read(1, OP_STATE_READ, STATE_CREDIT + 16'd19, 32'h0180_0002);
endtask
