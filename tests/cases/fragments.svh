// Reassembly of multi-fragment packets: joins, foreign fragments, new SOP while open, aborts, short fragments
task automatic case_fragments();
  // path 7 captures and traces, path 8 captures only
  void'(live_write(0, 16'd7, {13'd0, 3'b011, 1'b1, CLASS_NONE, 2'd0, 11'h105}));
  void'(live_write(0, 16'd8, {13'd0, 3'b001, 1'b1, CLASS_NONE, 2'd0, 11'h106}));
  settle();

  // three fragments make one record
  send_fragment(0, 4'b0010, 11'h105, 12, 32'h1111_0001);
  send_fragment(0, 4'b0000, 11'h105, 16, 32'h1111_0002);
  send_fragment(0, 4'b0001, 11'h105, 5, 32'h1111_0003);

  // unmatched headers, a grant and another path's middle fragment do not join
  send_fragment(0, 4'b0010, 11'h105, 8, 32'h2222_0001);
  send_fragment(0, 4'b0011, 11'h7EE, 8, 32'h2222_0002);
  send_grant(0, 11'h105, 12'd300);
  send_fragment(0, 4'b0000, 11'h106, 8, 32'h2222_0003);
  send_fragment(0, 4'b0001, 11'h105, 4, 32'h2222_0004);

  // a new SOP aborts the open packet
  send_fragment(0, 4'b0010, 11'h105, 8, 32'h3333_0001);
  send_fragment(0, 4'b0010, 11'h106, 8, 32'h3333_0002);
  send_fragment(0, 4'b0001, 11'h106, 8, 32'h3333_0003);

  // a HEC error aborts the open packet and its tail is discarded
  send_fragment(0, 4'b0010, 11'h105, 8, 32'h4444_0001);
  send(0, usb4_header(4'b0000, 11'h105, 8'd4) ^ 32'h0000_0010);
  send(0, 32'd0);
  send_fragment(0, 4'b0001, 11'h105, 8, 32'h4444_0002);

  // short and empty fragments, and an EOP with nothing open
  send_fragment(0, 4'b0011, 11'h106, 0, 32'h0);
  send_fragment(0, 4'b0010, 11'h106, 2, 32'h5555_0001);
  send_fragment(0, 4'b0001, 11'h106, 7, 32'h5555_0002);
  send_fragment(0, 4'b0001, 11'h105, 4, 32'h6666_0001);
  settle();
endtask
