// A data block that reads sixteen 8'h4B bytes on the line is data, not a SYNC ordered set
task automatic case_sync_lookalike();
  // Every lane gets two such blocks. Each stream sends a captured packet of twenty 8'h4B4B4B4B payload dwords, so
  // that at least one slot holds four of them in each half, and that lane's transmitter rewrites its half so that
  // the block reads sixteen 8'h4B bytes on the line. A lane that took it for SYNC would reseed its descrambler and
  // garble its half of every slot up to the next true SYNC, which the eighteen short fragments after each packet
  // and the packet's own captured tail would show. Two rounds, about twelve slots apart, keep at least one of the
  // blocks clear of the last slot before a SYNC, where a reseed would go unseen.
  // traced and captured paths of the plan, path 12 being turned off by then
  int path [STREAMS] = '{0, 16, 28, 40};
  longint since;
  longint target [STREAMS];
  bit found;

  since = cycle;
  for (int s = 0; s < STREAMS; s++) begin
    transmitter[2 * s].lookalikes = 2;
    transmitter[2 * s + 1].lookalikes = 2;
    for (int round = 0; round < 2; round++) begin
      send(s, usb4_header(4'b0011, stim.plan[path[s]].key, 8'd80));
      repeat (20)
        send(s, 32'h4B4B_4B4B);
      for (int n = 0; n < 18; n++)
        send_fragment(s, 4'b0011, stim.plan[path[s]].key, 12, 32'h4B4B_0000 + 32'(18 * round + n));
    end
    target[s] = source[s].taken + longint'(source[s].pending.size());
  end
  foreach (target[s])
    while (source[s].taken < target[s])
      @(posedge core_clk);
  settle();

  for (int k = 0; k < LANES; k++)
    if (transmitter[k].lookalikes != 0)
      fail_now($sformatf("lane %0d carried %0d of its two SYNC look-alike blocks", k, 2 - transmitter[k].lookalikes));

  // every short fragment has its trigger record
  for (int s = 0; s < STREAMS; s++)
    for (int n = 0; n < 36; n++) begin
      found = 0;
      foreach (trig_seen[i])
        if (trig_seen[i].cycle >= since && trig_seen[i].data[112:111] == 2'(s) &&
            trig_seen[i].data[110:100] == stim.plan[path[s]].key && trig_seen[i].data[71:64] == 8'd12 &&
            trig_seen[i].data[95:84] == 12'(n))
          found = 1;
      if (!found)
        fail_now($sformatf("stream %0d: no trigger record for fragment %0d sent after the SYNC look-alike blocks",
                           s, n));
    end
endtask
