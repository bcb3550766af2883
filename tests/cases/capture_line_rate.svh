// Capture at line rate with 96-byte packets

  // A gap stretches one period of both lanes of stream s to 5 core cycles, so its blocks arrive 1.4 ns later
  // from then on. The lanes stay locked and bonded.
  task automatic delay_stream(int s, int gaps);
    repeat (gaps) begin
      lane_gap[2 * s] = 5;
      lane_gap[2 * s + 1] = 5;
      while (lane_gap[2 * s] != 0 || lane_gap[2 * s + 1] != 0)
        @(posedge core_clk);
    end
  endtask

  task automatic read_abort_counts(output longint count [STREAMS]);
    logic [31:0] value;
    for (int s = 0; s < STREAMS; s++) begin
      cfg_access(OP_READ, REG_ABORTS + 16'(s), 32'd0, PHASE_UNCHECKED, -1, value);
      count[s] = longint'(value);
    end
  endtask

  // Single-fragment packets of 96 bytes (Length 92, 27-dword records) back to back on all four streams, with
  // cap_tready high. Before each phase stream s falls 3s gaps further behind stream 0, about 4.5s cycles, so the
  // six phases move the streams through a packet time (21 cycles) and more against each other. The gaps and the
  // counter reads lie outside the measured windows.
  task automatic case_capture_line_rate();
    longint opening [STREAMS];
    longint closing [STREAMS];
    longint beats;
    longint start;
    longint aborts;
    string counts;
    foreach (policy[s]) begin
      policy[s].size_min = 96;
      policy[s].size_max = 96;
    end
    aborts = 0;
    for (int phase = 0; phase < 6; phase++) begin
      for (int s = 1; s < STREAMS; s++)
        delay_stream(s, 3 * s);
      wait_cycles(500);
      read_abort_counts(opening);
      beats = capture_beats;
      start = cycle;
      wait_cycles(4000);
      beats = capture_beats - beats;
      read_abort_counts(closing);
      counts = "";
      for (int s = 0; s < STREAMS; s++) begin
        counts = {counts, $sformatf(" %0d", closing[s] - opening[s])};
        aborts += closing[s] - opening[s];
      end
      note($sformatf("96-byte packets, phase %0d: %0d capture beats per 1000 cycles, aborts per stream%s", phase,
                     beats * 1000 / (cycle - start), counts));
    end
    if (aborts > 0)
      fail_now($sformatf("%0d packets of 96 bytes aborted with cap_tready high", aborts));
  endtask
