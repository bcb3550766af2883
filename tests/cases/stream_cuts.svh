// Bond losses inside fragments. A fragment cut by the loss keeps its length and its dwords that did not arrive
// read as zeros, a header whose first payload dword did not arrive carries a value of 0, and the loss aborts the
// stream's open packet on the first header after the next bond (interface, Streams).

// An ordered set on lane A alone ends the bond, and the stream bonds again at the next SYNC pair. What the
// source still held for the stream is never sent. We return as soon as that SYNC slot is made, so that what the
// case sends next starts the first stream word of the new bond and no idle dwords stand in for the zeros of a
// cut fragment.
task automatic cut_stream(int s);
  int first;
  int control;
  longint start;
  first = source[s].slots.size();
  source[s].control_mask = 2'b01;
  source[s].control_next = 1;
  source[s].mark_next = 1;
  expected_bond_losses[s]++;
  control = -1;
  start = cycle;
  forever begin
    for (int i = first; control < 0 && i < source[s].slots.size(); i++)
      if (source[s].slots[i].kind == SLOT_CONTROL) begin
        control = i;
        source[s].pending.delete();
      end
    if (control >= 0 && source[s].slots.size() > control + 1 &&
        source[s].slots[source[s].slots.size() - 1].kind == SLOT_SYNC)
      break;
    if (cycle - start > 2000)
      fail_now($sformatf("stream %0d made no SYNC slot after its bond loss", s));
    @(posedge core_clk);
  end
endtask

// wait until the source has put all but this many of its queued dwords into block slots
task automatic wait_sent(int s, int left);
  longint start;
  start = cycle;
  while (source[s].pending.size() > left) begin
    if (cycle - start > 2000)
      fail_now($sformatf("stream %0d still holds %0d dwords to send", s, source[s].pending.size()));
    @(posedge core_clk);
  end
endtask

task automatic case_stream_cuts();
  // path 21 on stream 1: PCIe, captured and traced
  void'(live_write(1, 16'd21, {13'd0, 3'b011, 1'b1, CLASS_PCIE, 2'd1, 11'h121}));
  settle();

  // a one-fragment packet of 31 dwords cut after its first stream word: its record still holds 31 body dwords,
  // the last 23 of them zeros
  send_fragment(1, 4'b0011, 11'h121, 120, 32'h5151_0001);
  wait_sent(1, 23);
  cut_stream(1);
  send_fragment(1, 4'b0011, 11'h121, 8, 32'h5151_0002);
  settle();

  // an open packet whose middle fragment is cut: the fragment is kept with its zeros and the packet is aborted
  // by the first header after the next bond, which opens a packet of its own
  send_fragment(1, 4'b0010, 11'h121, 8, 32'h5252_0001);
  send(1, 32'd0);
  send(1, 32'd0);
  send(1, 32'd0);
  send(1, 32'd0);
  send_fragment(1, 4'b0000, 11'h121, 64, 32'h5252_0002);
  wait_sent(1, 9);
  cut_stream(1);
  send_fragment(1, 4'b0010, 11'h121, 8, 32'h5252_0003);
  send_fragment(1, 4'b0001, 11'h121, 8, 32'h5252_0004);
  settle();

  // a header in the last dword of a word, whose first payload dword never arrives: its sequence number reads 0
  repeat (7)
    send(1, 32'd0);
  send_fragment(1, 4'b0011, 11'h121, 8, 32'h5353_0001);
  wait_sent(1, 2);
  cut_stream(1);
  send_fragment(1, 4'b0011, 11'h121, 8, 32'h5353_0002);
  settle();
endtask
