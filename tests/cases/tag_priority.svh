// Tag match: the lowest matching index wins, invalid tags and tags of another stream never match
task automatic case_tag_priority();
  // paths 9 and 10 hold the same key on stream 0, path 12 the same key but invalid
  void'(live_write(0, 16'd9, {13'd0, 3'b010, 1'b1, CLASS_NONE, 2'd0, 11'h107}));
  void'(live_write(0, 16'd10, {13'd0, 3'b011, 1'b1, CLASS_NONE, 2'd0, 11'h107}));
  void'(live_write(0, 16'd12, {13'd0, 3'b011, 1'b0, CLASS_NONE, 2'd0, 11'h108}));
  void'(live_write(1, 16'd20, {13'd0, 3'b011, 1'b1, CLASS_NONE, 2'd1, 11'h108}));
  settle();
  send_fragment(0, 4'b0011, 11'h107, 4, 32'h8888_0001);
  send_fragment(0, 4'b0011, 11'h108, 4, 32'h8888_0002);
  settle();

  // with path 9 invalid, path 10 takes the key
  void'(live_write(0, 16'd9, {13'd0, 3'b010, 1'b0, CLASS_NONE, 2'd0, 11'h107}));
  settle();
  send_fragment(0, 4'b0011, 11'h107, 4, 32'h8888_0003);
  settle();
  void'(live_write(0, 16'd9, 32'd0));
  void'(cfg_post(OP_READ, 16'd10, 32'd0, PHASE_LIVE, 0));
  void'(cfg_post(OP_READ, 16'd12, 32'd0, PHASE_LIVE, 0));
  settle();
endtask
