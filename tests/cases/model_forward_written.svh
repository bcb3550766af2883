// Protocol model case: one path one to three slots apart sees the update before it (model_forward_written.txt)
task automatic case_model_forward_written();
  int gaps[$];
  gaps = {0, 1, 2, 3, 5};
  void'(live_write(0, 16'd0, {13'd0, 3'b100, 1'b1, CLASS_PCIE, 2'd0, 11'h010}));
  void'(live_write(0, 16'd1, {13'd0, 3'b000, 1'b1, CLASS_NONE, 2'd0, 11'h011}));
  settle();
  foreach (gaps[run]) begin
    void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT, 32'h0000_1000));
    settle();
    send_fragment(0, 4'b0000, 11'h010, 0, 32'h0);
    repeat (gaps[run])
      send(0, 32'd0);
    if (run == 4)
      send_fragment(0, 4'b0000, 11'h011, 0, 32'h0);
    send_fragment(0, 4'b0000, 11'h010, 0, 32'h0);
    settle();
    expect_read(0, OP_STATE_READ, STATE_CREDIT, 32'h0100_1002);
  end
endtask
