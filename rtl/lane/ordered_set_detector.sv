// SYNC ordered set: a control block of sixteen 8'h4B bytes
module ordered_set_detector (
  input  logic         control,
  input  logic [127:0] payload,
  output logic         sync_block
);

  assign sync_block = control && (payload == {16{8'h4B}});

endmodule
