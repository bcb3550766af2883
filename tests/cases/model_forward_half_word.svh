// Protocol model case: two paths back to back must not share a forward (model_forward_half_word.txt)
// With the default 64 paths every path has a word of its own, so paths 0 and 1 stand in for 0 and 64.
task automatic case_model_forward_half_word();
  int gaps[$];
  gaps = {0, 1, 2};
  void'(live_write(0, 16'd0, {13'd0, 3'b000, 1'b1, CLASS_PCIE, 2'd0, 11'h010}));
  void'(live_write(0, 16'd1, {13'd0, 3'b000, 1'b1, CLASS_PCIE, 2'd0, 11'h020}));
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT, 32'h0001_0000));
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT + 16'd1, 32'h0011_0100));
  settle();
  foreach (gaps[run]) begin
    send_fragment(0, 4'b0000, (run == 1) ? 11'h020 : 11'h010, 0, 32'h0);
    repeat (gaps[run])
      send(0, 32'd0);
    send_fragment(0, 4'b0000, (run == 1) ? 11'h010 : 11'h020, 0, 32'h0);
    settle();
    expect_read(0, OP_STATE_READ, STATE_CREDIT, 32'h0001_0001 + 32'(run));
    expect_read(0, OP_STATE_READ, STATE_CREDIT + 16'd1, 32'h0011_0101 + 32'(run));
  end
endtask
