// A tag matches headers of its own stream only
task automatic case_stream_isolation();
  // path 14 tracks key 0x051 on stream 1, and no path has that key on streams 0 and 2
  send_fragment(0, 4'b0011, 11'h051, 4, 32'h5151_0001);
  send_fragment(2, 4'b0011, 11'h051, 8, 32'h5151_0002);
  send_fragment(0, 4'b0010, 11'h051, 8, 32'h5151_0003);
  send_fragment(0, 4'b0001, 11'h051, 4, 32'h5151_0004);
  settle();
endtask
