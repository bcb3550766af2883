// A burst longer than the lanes' buffers, run at the end of +test=relock. The extractor of stream 1 takes one
// cursor step per header, so 160 stream words of eight one-dword PDF 1x packets each put it behind the arriving
// words, and the bonder holds its pops long enough that the FIFOs of lanes 2 and 3 fill and lose blocks. Both
// lanes must report sts_overflow in their status (bit 1) and stay locked. A lost data block leaves the lane's
// descrambler out of step until the next SYNC, so, as after a slip, the stream carries blocks whose contents the
// model does not predict (the run already reads the stream's counters as at least the model's), and the pair
// may lose its bond at a SYNC slot (its bond losses are read as at least the expected count). A short reset of
// both lanes then restarts them: the flag must be clear once they have relocked, and each counts one lock loss.
task automatic lane_overflow();
  bond_floor[1] = 1;
  repeat (160 * 8)
    send(1, usb4_header(4'b1000, 11'h055, 8'd0));
  wait_sent(1, 0);
  wait_slots(20, 1);
  for (int k = 2; k < 4; k++)
    expect_lane_status(k, 32'h0000_0007, 32'h0000_0007, "after a burst longer than its buffers");
  @(negedge core_clk);
  lane_rst_n[2] = 1'b0;
  lane_rst_n[3] = 1'b0;
  source[1].mark_next = 1;
  expected_bond_losses[1]++;
  #(10.0);
  @(negedge core_clk);
  lane_rst_n[2] = 1'b1;
  lane_rst_n[3] = 1'b1;
  wait_locked(2, 3);
  for (int k = 2; k < 4; k++) begin
    expect_lane_status(k, 32'h0000_0005, 32'h0000_0007, "relocked after the lane reset that follows an overflow");
    lane_expect[k][15:8]++;
  end
  wait_slots(2 * source[1].sync_interval + 10, 1);
endtask
