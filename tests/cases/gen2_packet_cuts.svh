// Gen 2x2 header packets cut by short resets of lane A (interface, USB 3.2 Gen 2x2 header packets and Streams).
// Each packet has its framing dword, HP0 and HP1 in dwords 5 to 7 of one stream word, and HP2 and HP3 in dwords 0
// and 1 of the next, which come from lane 0. A reset of lane 0, 1 to 8 ns long, lands at steps of half a cycle
// around the time that this second word reaches the extractor. A packet is either cut, so that it fails its CRC
// and leaves no record, or it is whole in its trigger and its capture record. Every other dword of the stream is
// idle, so a lane that flushes cannot change anything else the stream carries.
task automatic case_gen2_packet_cuts();
  path_entry path;
  logic [31:0] hp [4];
  int first;
  int second;
  int trig_from;
  int cap_from;
  bit traced;
  int captured;
  observed_capture record;

  // path 1 captures and traces
  path = stim.plan[1];
  source[0].active = 0;
  wait_sent(0, 0);
  wait_slots(4, 0);

  for (int n = 0; n < 24; n++) begin
    hp[1] = {20'hB0000 + 20'(n), 12'(n + 1)};
    hp[2] = source[0].random.next();
    // HP3's CRC must also fail over HP0, HP1 and zeros, the packet as a cut leaves it
    do
      hp[0] = {16'(source[0].random.next()), 5'd0, path.key};
    while (crc16(hp[0], hp[1], 32'd0) == 16'd0);
    hp[3] = {16'hC000 + 16'(n), crc16(hp[0], hp[1], hp[2])};

    wait_sent(0, 0);
    repeat (5)
      send(0, 32'd0);
    send(0, GEN2_FRAMING);
    foreach (hp[i])
      send(0, hp[i]);

    // the two data slots of the packet, and lane A's block of the second on the line
    first = -1;
    second = -1;
    while (second < 0 || source[0].slots[second].arrival[0] < 0) begin
      @(posedge core_clk);
      for (int i = source[0].slots.size() - 1; i >= 0 && first < 0; i--)
        if (source[0].slots[i].kind == SLOT_DATA && source[0].slots[i].dwords[5] == GEN2_FRAMING &&
            source[0].slots[i].dwords[6] == hp[0])
          first = i;
      for (int i = first + 1; first >= 0 && second < 0 && i < source[0].slots.size(); i++)
        if (source[0].slots[i].kind == SLOT_DATA)
          second = i;
    end

    // lane reset
    trig_from = trig_seen.size();
    cap_from = cap_seen.size();
    wait_cycles(18 + n / 2);
    #(core_period * 0.5 * (n % 2) + 0.1);
    lane_rst_n[0] = 1'b0;
    source[0].mark_next = 1;
    expected_bond_losses[0]++;
    lane_expect[0][15:8]++;
    #(1.0 + (n % 8));
    lane_rst_n[0] = 1'b1;
    wait_locked(0, 1);
    wait_slots(2 * source[0].sync_interval + 10, 0);

    // records of the packet
    traced = 0;
    captured = 0;
    for (int i = trig_from; i < trig_seen.size(); i++)
      if (trig_seen[i].data[112:111] == 2'd0) begin
        if (trig_seen[i].data[110:100] != path.key || trig_seen[i].data[95:84] != hp[1][11:0] || traced)
          fail_now($sformatf("reset %0d: trigger record %s, expected one for key %0d value %03h", n,
                             trigger_text(trig_seen[i].data), path.key, hp[1][11:0]));
        traced = 1;
      end
    for (int i = cap_from; i < cap_seen.size(); i++)
      if (cap_seen[i].stream == 0) begin
        record = cap_seen[i];
        if (record.dwords.size() != 7 || record.dwords[3] != hp[0] || record.dwords[4] != hp[1] ||
            record.dwords[5] != hp[2] || record.dwords[6] != hp[3])
          fail_now($sformatf("reset %0d: capture record %s, the packet was %08h %08h %08h %08h", n,
                             scoreboard.capture_text(record), hp[0], hp[1], hp[2], hp[3]));
        captured++;
      end
    if (captured != int'(traced))
      fail_now($sformatf("reset %0d: %0d trigger and %0d capture records for one packet", n, traced, captured));

    // A cut packet counts a CRC error. HP2 and HP3 did not arrive, so the model reads them as zeros.
    if (!traced) begin
      source[0].slots[second].dwords[0] = 32'd0;
      source[0].slots[second].dwords[1] = 32'd0;
    end
    if (traced)
      note($sformatf("reset %0d: packet whole", n));
    else
      note($sformatf("reset %0d: packet cut", n));
  end
endtask
