// Lane partition: one PHY lane from 66-bit words to descrambled, timestamped blocks on core_clk.
// The lane_rclk side aligns and locks 128b/132b blocks and writes them into an asynchronous FIFO. The core_clk
// side reads that FIFO, descrambles, marks SYNC ordered sets, adds the timestamp and fills the deskew buffer,
// whose head drives the lane bus. Every input is registered once at its pin.
module lane (
  input  logic         lane_rclk,
  input  logic         lane_rst_n,
  input  logic [65:0]  phy_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  output logic [127:0] blk_data,
  output logic [47:0]  blk_time,
  output logic         blk_valid,
  output logic         blk_control,
  output logic         blk_ordered_set,
  output logic         blk_locked,
  input  logic         desk_pop,
  input  logic [3:0]   ctl_lock_count,
  input  logic [3:0]   ctl_bad_limit,
  input  logic         ctl_restart,
  output logic         sts_overflow,
  output logic [7:0]   sts_lock_losses,
  output logic         sts_clock_present
);

  // Lane domain
  logic         lane_clock;
  logic         lane_reset_n;
  logic         lane_restart;
  logic         lane_clear;
  logic [65:0]  phy_word;
  logic         phase;
  logic [68:0]  header_bits;
  logic [3:0]   locked_header;
  logic [127:0] block_payload;
  logic [6:0]   lock_offset;
  logic         load_block;
  logic         locked;
  logic         block_valid;
  logic         block_control;
  logic         block_first;
  logic         write_accepted;
  logic         overflow;

  // Core domain
  logic         core_clock;
  logic         core_reset_n;
  logic         lane_reset_seen_n;
  logic         pop_request;
  logic [3:0]   lock_count;
  logic [3:0]   bad_limit;
  logic         restart_request;
  logic         pending;
  logic         load_read_pointer;
  logic         restart_cause;
  logic         clock_present;
  logic         read_empty;
  logic         read_enable;
  logic         read_valid;
  logic [129:0] read_data;
  logic [127:0] read_payload;
  logic         read_control;
  logic         read_first;
  logic         read_sync;
  logic         deskew_flush;
  logic         deskew_write;
  logic         deskew_room;
  logic [3:0]   deskew_count;
  logic         advance;
  logic         reseed;
  logic         synced;
  logic         lock_lost;
  logic [127:0] descrambled;
  logic [127:0] block_data;
  logic [47:0]  timestamp;
  logic [177:0] head;

  // Clock roots
  clock_mux u_lane_clock_mux (
    .clk0    (lane_rclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (lane_clock)
  );

  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clock)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 12'd0;

  // Lane reset in both domains
  sync u_lane_reset_sync (
    .clk (lane_clock),
    .d   (lane_rst_n),
    .q   (lane_reset_n)
  );

  sync u_lane_reset_core_sync (
    .clk (core_clock),
    .d   (lane_rst_n),
    .q   (lane_reset_seen_n)
  );

  // Core pin registers
  always_ff @(posedge core_clock) begin
    core_reset_n    <= core_rst_n;
    pop_request     <= desk_pop;
    lock_count      <= ctl_lock_count;
    bad_limit       <= ctl_bad_limit;
    restart_request <= ctl_restart;
  end

  // Alignment and lock
  assign lane_clear = !lane_reset_n || lane_restart;

  phy_register u_phy_register (
    .clock    (lane_clock),
    .phy_data (phy_data),
    .word     (phy_word)
  );

  block_aligner u_aligner (
    .clock         (lane_clock),
    .clear         (lane_clear),
    .word          (phy_word),
    .lock_offset   (lock_offset),
    .load_block    (load_block),
    .phase         (phase),
    .header_bits   (header_bits),
    .locked_header (locked_header),
    .payload       (block_payload)
  );

  block_lock u_lock (
    .clock          (lane_clock),
    .clear          (lane_clear),
    .load_settings  (lane_restart),
    .lock_count     (lock_count),
    .bad_limit      (bad_limit),
    .phase          (phase),
    .header_bits    (header_bits),
    .locked_header  (locked_header),
    .write_accepted (write_accepted),
    .locked         (locked),
    .lock_offset    (lock_offset),
    .load_block     (load_block),
    .block_valid    (block_valid),
    .block_control  (block_control),
    .block_first    (block_first)
  );

  // Crossing
  lane_fifo u_fifo (
    .write_clock    (lane_clock),
    .write_restart  (lane_restart),
    .write_valid    (block_valid),
    .write_data     ({block_payload, block_control, block_first}),
    .write_accepted (write_accepted),
    .overflow       (overflow),
    .read_clock     (core_clock),
    .read_load      (load_read_pointer),
    .read_enable    (read_enable),
    .read_empty     (read_empty),
    .read_data      (read_data),
    .test_enable    (scan_en)
  );

  assign restart_cause = restart_request || !lane_reset_seen_n || !clock_present;

  restart_handshake u_restart (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .cause             (restart_cause),
    .pending           (pending),
    .load_read_pointer (load_read_pointer),
    .lane_clock        (lane_clock),
    .lane_reset_n      (lane_reset_n),
    .lane_restart      (lane_restart)
  );

  clock_detector u_clock_detector (
    .lane_clock   (lane_clock),
    .lane_reset_n (lane_reset_n),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .present      (clock_present)
  );

  // FIFO read
  // Room counts the block already in the read register, so the deskew buffer never takes a ninth block.
  assign deskew_room = (deskew_count + 4'(read_valid)) < 4'd8;
  assign read_enable = !pending && !read_empty && deskew_room;

  always_ff @(posedge core_clock)
    if (!core_reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;

  assign read_payload = read_data[129:2];
  assign read_control = read_data[1];
  assign read_first   = read_data[0];

  // Descrambling and SYNC detection
  ordered_set_detector u_ordered_set_detector (
    .control    (read_control),
    .payload    (read_payload),
    .sync_block (read_sync)
  );

  relock_filter u_relock_filter (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .pending       (pending),
    .block_valid   (read_valid),
    .block_control (read_control),
    .block_first   (read_first),
    .block_sync    (read_sync),
    .lock_lost     (lock_lost),
    .flush         (deskew_flush),
    .write         (deskew_write),
    .advance       (advance),
    .reseed        (reseed),
    .synced        (synced)
  );

  descrambler u_descrambler (
    .clock       (core_clock),
    .advance     (advance),
    .reseed      (reseed),
    .scrambled   (read_payload),
    .descrambled (descrambled)
  );

  assign block_data = read_control ? read_payload : descrambled;

  timestamp_counter u_timestamp (
    .clock     (core_clock),
    .reset_n   (core_reset_n),
    .timestamp (timestamp)
  );

  // Deskew buffer and lane bus
  deskew_buffer u_deskew (
    .clock       (core_clock),
    .reset_n     (core_reset_n),
    .flush       (deskew_flush),
    .write_valid (deskew_write),
    .write_data  ({block_data, timestamp, read_control, read_sync}),
    .pop_request (pop_request),
    .test_enable (scan_en),
    .count       (deskew_count),
    .head_valid  (blk_valid),
    .head        (head)
  );

  assign blk_data        = head[177:50];
  assign blk_time        = head[49:2];
  assign blk_control     = head[1];
  assign blk_ordered_set = head[0];

  // Status
  lane_status u_status (
    .core_clock      (core_clock),
    .core_reset_n    (core_reset_n),
    .pending         (pending),
    .synced          (synced),
    .lane_locked     (locked),
    .lane_overflow   (overflow),
    .blk_locked      (blk_locked),
    .lock_lost       (lock_lost),
    .sts_overflow    (sts_overflow),
    .sts_lock_losses (sts_lock_losses)
  );

  assign sts_clock_present = clock_present;

endmodule
