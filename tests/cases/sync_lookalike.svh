// A data block that reads sixteen 8'h4B bytes on the line is data, not a SYNC ordered set
task automatic case_sync_lookalike();
  // Twenty payload dwords fill the first half of at least one block slot, and lane 0's transmitter rewrites
  // that half so that the block reads sixteen 8'h4B bytes on the line. A lane that took it for SYNC would
  // reseed its descrambler and garble the packets that follow.
  transmitter[0].lookalikes = 1;
  send(0, usb4_header(4'b0011, 11'h7F0, 8'd80));
  repeat (20)
    send(0, 32'h4B4B_4B4B);
  send(0, usb4_header(4'b0011, 11'h7F0, 8'd80));
  repeat (20)
    send(0, 32'h4B4B_4B4B);
  for (int n = 0; n < 6; n++)
    send_fragment(0, 4'b0011, 11'h010, 12, 32'h4B4B_0000 + 32'(n));
  settle();
endtask
