// Credit grants forward and backward, overruns at zero and negative credit, saturating violation count
task automatic case_credit_grants();
  logic [31:0] tag;

  // path 2 on stream 0: class none, trace, credit check
  tag = {13'd0, 1'b1, 1'b1, 1'b0, 1'b1, CLASS_NONE, 2'd0, 11'h100};
  void'(live_write(0, 16'd2, tag));
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT + 16'd2, {8'd0, 12'd3, 12'd0}));
  settle();

  // three fragments fit the limit of 3, the fourth overruns
  repeat (4)
    send_fragment(0, 4'b0011, 11'h100, 4, 32'h0);
  send_grant(0, 11'h100, 12'd10);
  send_grant(0, 11'h100, 12'd8);
  send_grant(0, 11'h100, 12'd10 + 12'd2047);
  send_grant(0, 11'h100, 12'd9 + 12'd2047 + 12'd2048);
  send_fragment(0, 4'b0011, 11'h100, 4, 32'h0);
  settle();

  // more consumed than granted reads as an overrun too
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT + 16'd2, {8'd7, 12'd5, 12'd10}));
  settle();
  send_fragment(0, 4'b0010, 11'h100, 0, 32'h0);
  send_fragment(0, 4'b0001, 11'h100, 12, 32'h0);
  settle();

  // the violation count saturates at 255
  void'(live_state(0, OP_STATE_WRITE, STATE_CREDIT + 16'd2, {8'hFE, 12'd5, 12'd5}));
  settle();
  repeat (2)
    send_fragment(0, 4'b0011, 11'h100, 4, 32'h0);
  send_grant(0, 11'h100, 12'd1);
  settle();
  void'(live_state(0, OP_STATE_READ, STATE_CREDIT + 16'd2, 32'd0));

  // grant without credit check and on an untraced path changes the limit silently
  tag = {13'd0, 1'b0, 1'b0, 1'b0, 1'b1, CLASS_NONE, 2'd0, 11'h100};
  void'(live_write(0, 16'd2, tag));
  settle();
  send_grant(0, 11'h100, 12'd77);
  send_fragment(0, 4'b0011, 11'h100, 4, 32'h0);
  settle();
  void'(live_state(0, OP_STATE_READ, STATE_CREDIT + 16'd2, 32'd0));
  settle();
endtask
