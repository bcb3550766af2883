// Bonding: ordered sets on both lanes are consumed, an ordered set on one lane alone loses the bond
task automatic case_bond_control();
  logic [31:0] tag;

  tag = {13'd0, 3'b011, 1'b1, CLASS_NONE, 2'd1, 11'h110};
  void'(live_write(1, 16'd17, tag));
  settle();
  send_fragment(1, 4'b0011, 11'h110, 8, 32'h9999_0001);
  wait_slots(10, 1);
  source[1].control_mask = 2'b11;
  source[1].control_next = 1;
  send_fragment(1, 4'b0011, 11'h110, 8, 32'h9999_0002);
  settle();

  // one lane only: the bond is lost until the next SYNC
  send_fragment(1, 4'b0010, 11'h110, 8, 32'h9999_0003);
  wait_slots(10, 1);
  source[1].control_mask = 2'b01;
  source[1].control_next = 1;
  source[1].mark_next = 1;
  expected_bond_losses[1]++;
  wait_slots(2 * source[1].sync_interval + 10, 1);
  send_fragment(1, 4'b0001, 11'h110, 8, 32'h9999_0004);
  send_fragment(1, 4'b0011, 11'h110, 8, 32'h9999_0005);
  settle();
endtask
