// Only a data fragment with SOP and a credit grant carry a value (interface, USB4 transport packets), so the
// middle and last fragments of a packet give [95:84] = 0 in their trigger records, whatever their Length and
// payload dword 0. The last one sits at dword 7 of a word, with its payload dword 0 in the next.
task automatic case_fragment_values();
  logic [11:0] expected [3];
  int from;
  int seen;
  void'(live_write(0, 16'd11, {13'd0, 3'b011, 1'b1, CLASS_DP, 2'd0, 11'h5D7}));
  settle();

  from = trig_seen.size();
  send_fragment(0, 4'b0010, 11'h5D7, 12, 32'h5D70_0005);
  send_fragment(0, 4'b0000, 11'h5D7, 8, 32'h5D70_0002);
  send_fragment(0, 4'b0001, 11'h5D7, 31, 32'h5D70_0001);
  settle();

  expected = '{12'h005, 12'h000, 12'h000};
  seen = 0;
  for (int i = from; i < trig_seen.size(); i++)
    if (trig_seen[i].data[112:111] == 2'd0 && trig_seen[i].data[110:100] == 11'h5D7) begin
      if (seen > 2 || trig_seen[i].data[95:84] != expected[seen])
        fail_now($sformatf("trigger record %0d of key 0x5D7: %s, expected value %03h", seen,
                           trigger_text(trig_seen[i].data), (seen > 2) ? 12'h000 : expected[seen]));
      seen++;
    end
  if (seen != 3)
    fail_now($sformatf("%0d trigger records of key 0x5D7, expected 3", seen));
endtask
