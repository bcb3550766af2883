// Payloads that span several stream words, and stream words packed with one-dword packets
task automatic case_long_payloads();
  // path 22 on stream 1: DisplayPort, captured and traced
  void'(live_write(1, 16'd22, {13'd0, 3'b011, 1'b1, CLASS_DP, 2'd1, 11'h122}));
  settle();

  // A PDF 1x packet of 200 bytes spans seven stream words and is skipped with its payload, also where the payload
  // holds valid headers. A credit grant of 100 bytes carries its limit in payload dword 0, and the rest is skipped.
  send(1, usb4_header(4'b1010, 11'h122, 8'd200));
  for (int n = 0; n < 50; n++)
    send(1, (n % 3 == 0) ? usb4_header(4'b0011, 11'h122, 8'd0) : 32'hC0DE_0000 + 32'(n));
  send_fragment(1, 4'b0011, 11'h122, 8, 32'h5454_0001);
  send_fragment(1, 4'b0100, 11'h122, 100, {20'hABCDE, 12'd700});
  send_fragment(1, 4'b0011, 11'h122, 12, 32'h5454_0002);
  settle();

  // 24 stream words of eight one-dword PDF 1x packets. Each header takes a cursor step, so the extractor falls
  // behind the arriving words, its input buffer fills and the bonder holds the pops. The lanes' buffers absorb
  // the backlog: nothing is lost, no lane overflows, and the packets after the burst are tracked as usual.
  repeat (24 * 8)
    send(1, usb4_header(4'b1000, 11'h055, 8'd0));
  send_fragment(1, 4'b0011, 11'h122, 8, 32'h5454_0003);
  send_fragment(1, 4'b0011, 11'h122, 8, 32'h5454_0004);
  settle();
endtask
