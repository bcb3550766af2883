// Header hunting after HEC errors, idle dwords, skipped PDF 1x headers and the ignored SuppID bit
task automatic case_hec_hunt();
  logic [31:0] inner;

  inner = usb4_header(4'b0011, 11'h105, 8'd0);

  // idle dwords between packets are skipped
  send(0, 32'd0);
  send_fragment(0, 4'b0011, 11'h105, 4, 32'h7777_0001);
  repeat (5)
    send(0, 32'd0);

  // a PDF 1x header is skipped with its payload, even when the payload looks like a header
  send(0, usb4_header(4'b1000, 11'h105, 8'd8));
  send(0, inner);
  send(0, inner);
  send(0, usb4_header(4'b1101, 11'h0FF, 8'd0));

  // after a HEC error the next dword is taken as a header
  send(0, usb4_header(4'b0011, 11'h105, 8'd8) ^ 32'h0000_0001);
  send(0, inner);
  send(0, 32'h1234_5678);
  send(0, 32'd0);

  // errors in a row, then a clean packet with SuppID set
  send(0, 32'hDEAD_BEEF);
  send(0, 32'hFFFF_FFFF);
  send(0, usb4_header(4'b0011, 11'h105, 8'd4, 1'b1));
  send(0, 32'h7777_0002);
  settle();
endtask
