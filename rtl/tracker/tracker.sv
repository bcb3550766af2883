// Tracker top with eight lane partitions, four bonded streams, the state pipeline and the output ports
module tracker
  import tracker_pkg::*;
#(
  parameter int TRACKED_PATHS = 48
) (
  input  logic [65:0]   phy_data_0,
  input  logic          lane_rclk_0,
  input  logic          lane_rst_n_0,
  input  logic [65:0]   phy_data_1,
  input  logic          lane_rclk_1,
  input  logic          lane_rst_n_1,
  input  logic [65:0]   phy_data_2,
  input  logic          lane_rclk_2,
  input  logic          lane_rst_n_2,
  input  logic [65:0]   phy_data_3,
  input  logic          lane_rclk_3,
  input  logic          lane_rst_n_3,
  input  logic [65:0]   phy_data_4,
  input  logic          lane_rclk_4,
  input  logic          lane_rst_n_4,
  input  logic [65:0]   phy_data_5,
  input  logic          lane_rclk_5,
  input  logic          lane_rst_n_5,
  input  logic [65:0]   phy_data_6,
  input  logic          lane_rclk_6,
  input  logic          lane_rst_n_6,
  input  logic [65:0]   phy_data_7,
  input  logic          lane_rclk_7,
  input  logic          lane_rst_n_7,

  input  logic          core_clk,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic          core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [135:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [135:0]  scan_out,

  output logic [255:0]  cap_tdata,
  output logic [31:0]   cap_tkeep,
  output logic          cap_tlast,
  output logic          cap_tvalid,
  input  logic          cap_tready,

  output logic [127:0]  trig_data,
  output logic          trig_valid,
  input  logic          trig_ready,

  input  logic [63:0]   cfg_req_data,
  input  logic          cfg_req_valid,
  output logic          cfg_req_ready,
  output logic [63:0]   cfg_rsp_data,
  output logic          cfg_rsp_valid,
  input  logic          cfg_rsp_ready
);

  localparam int UNITS = 14;
  localparam int UNIT_CONFIG = 0;
  localparam int UNIT_ARBITER = 1;
  localparam int UNIT_MATCH = 2;
  localparam int UNIT_STATE = 3;
  localparam int UNIT_TRIGGER = 4;
  localparam int UNIT_FRONT = 5;
  localparam int UNIT_REASSEMBLY = 9;
  localparam int UNIT_CAPTURE = 13;

  // clock and reset
  logic clk;
  logic [UNITS-1:0] unit_rst_n;
  logic [LANES-1:0] lane_core_rst_n;

  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk)
  );

  reset_fanout #(
    .UNITS (UNITS),
    .LANES (LANES)
  ) u_reset_fanout (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .unit_rst_n      (unit_rst_n),
    .lane_core_rst_n (lane_core_rst_n)
  );

  // the top's own scan chains, tied off until insertion
  assign scan_out[135:96] = '0;

  // lane partitions
  logic [127:0]         blk_data [LANES];
  // a stream word takes the time of its A lane, so the B lanes' times are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TIME_BITS-1:0] blk_time [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]     blk_valid;
  logic [LANES-1:0]     blk_control;
  logic [LANES-1:0]     blk_ordered_set;
  logic [LANES-1:0]     blk_locked;
  logic [LANES-1:0]     desk_pop;
  logic [LANES-1:0]     sts_overflow;
  logic [7:0]           sts_lock_losses [LANES];
  logic [LANES-1:0]     sts_clock_present;
  logic [3:0]           ctl_lock_count;
  logic [3:0]           ctl_bad_limit;
  logic                 ctl_restart;
  logic [STREAMS-1:0]   ctl_gen2x2;

  lane u_lane0 (
    .lane_rclk         (lane_rclk_0),
    .lane_rst_n        (lane_rst_n_0),
    .phy_data          (phy_data_0),
    .scan_in           (scan_in[11:0]),
    .scan_out          (scan_out[11:0]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[0]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[0]),
    .blk_time          (blk_time[0]),
    .blk_valid         (blk_valid[0]),
    .blk_control       (blk_control[0]),
    .blk_ordered_set   (blk_ordered_set[0]),
    .blk_locked        (blk_locked[0]),
    .desk_pop          (desk_pop[0]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[0]),
    .sts_lock_losses   (sts_lock_losses[0]),
    .sts_clock_present (sts_clock_present[0])
  );

  lane u_lane1 (
    .lane_rclk         (lane_rclk_1),
    .lane_rst_n        (lane_rst_n_1),
    .phy_data          (phy_data_1),
    .scan_in           (scan_in[23:12]),
    .scan_out          (scan_out[23:12]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[1]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[1]),
    .blk_time          (blk_time[1]),
    .blk_valid         (blk_valid[1]),
    .blk_control       (blk_control[1]),
    .blk_ordered_set   (blk_ordered_set[1]),
    .blk_locked        (blk_locked[1]),
    .desk_pop          (desk_pop[1]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[1]),
    .sts_lock_losses   (sts_lock_losses[1]),
    .sts_clock_present (sts_clock_present[1])
  );

  lane u_lane2 (
    .lane_rclk         (lane_rclk_2),
    .lane_rst_n        (lane_rst_n_2),
    .phy_data          (phy_data_2),
    .scan_in           (scan_in[35:24]),
    .scan_out          (scan_out[35:24]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[2]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[2]),
    .blk_time          (blk_time[2]),
    .blk_valid         (blk_valid[2]),
    .blk_control       (blk_control[2]),
    .blk_ordered_set   (blk_ordered_set[2]),
    .blk_locked        (blk_locked[2]),
    .desk_pop          (desk_pop[2]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[2]),
    .sts_lock_losses   (sts_lock_losses[2]),
    .sts_clock_present (sts_clock_present[2])
  );

  lane u_lane3 (
    .lane_rclk         (lane_rclk_3),
    .lane_rst_n        (lane_rst_n_3),
    .phy_data          (phy_data_3),
    .scan_in           (scan_in[47:36]),
    .scan_out          (scan_out[47:36]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[3]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[3]),
    .blk_time          (blk_time[3]),
    .blk_valid         (blk_valid[3]),
    .blk_control       (blk_control[3]),
    .blk_ordered_set   (blk_ordered_set[3]),
    .blk_locked        (blk_locked[3]),
    .desk_pop          (desk_pop[3]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[3]),
    .sts_lock_losses   (sts_lock_losses[3]),
    .sts_clock_present (sts_clock_present[3])
  );

  lane u_lane4 (
    .lane_rclk         (lane_rclk_4),
    .lane_rst_n        (lane_rst_n_4),
    .phy_data          (phy_data_4),
    .scan_in           (scan_in[59:48]),
    .scan_out          (scan_out[59:48]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[4]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[4]),
    .blk_time          (blk_time[4]),
    .blk_valid         (blk_valid[4]),
    .blk_control       (blk_control[4]),
    .blk_ordered_set   (blk_ordered_set[4]),
    .blk_locked        (blk_locked[4]),
    .desk_pop          (desk_pop[4]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[4]),
    .sts_lock_losses   (sts_lock_losses[4]),
    .sts_clock_present (sts_clock_present[4])
  );

  lane u_lane5 (
    .lane_rclk         (lane_rclk_5),
    .lane_rst_n        (lane_rst_n_5),
    .phy_data          (phy_data_5),
    .scan_in           (scan_in[71:60]),
    .scan_out          (scan_out[71:60]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[5]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[5]),
    .blk_time          (blk_time[5]),
    .blk_valid         (blk_valid[5]),
    .blk_control       (blk_control[5]),
    .blk_ordered_set   (blk_ordered_set[5]),
    .blk_locked        (blk_locked[5]),
    .desk_pop          (desk_pop[5]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[5]),
    .sts_lock_losses   (sts_lock_losses[5]),
    .sts_clock_present (sts_clock_present[5])
  );

  lane u_lane6 (
    .lane_rclk         (lane_rclk_6),
    .lane_rst_n        (lane_rst_n_6),
    .phy_data          (phy_data_6),
    .scan_in           (scan_in[83:72]),
    .scan_out          (scan_out[83:72]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[6]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[6]),
    .blk_time          (blk_time[6]),
    .blk_valid         (blk_valid[6]),
    .blk_control       (blk_control[6]),
    .blk_ordered_set   (blk_ordered_set[6]),
    .blk_locked        (blk_locked[6]),
    .desk_pop          (desk_pop[6]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[6]),
    .sts_lock_losses   (sts_lock_losses[6]),
    .sts_clock_present (sts_clock_present[6])
  );

  lane u_lane7 (
    .lane_rclk         (lane_rclk_7),
    .lane_rst_n        (lane_rst_n_7),
    .phy_data          (phy_data_7),
    .scan_in           (scan_in[95:84]),
    .scan_out          (scan_out[95:84]),
    .core_clk          (clk),
    .core_rst_n        (lane_core_rst_n[7]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .blk_data          (blk_data[7]),
    .blk_time          (blk_time[7]),
    .blk_valid         (blk_valid[7]),
    .blk_control       (blk_control[7]),
    .blk_ordered_set   (blk_ordered_set[7]),
    .blk_locked        (blk_locked[7]),
    .desk_pop          (desk_pop[7]),
    .ctl_lock_count    (ctl_lock_count),
    .ctl_bad_limit     (ctl_bad_limit),
    .ctl_restart       (ctl_restart),
    .sts_overflow      (sts_overflow[7]),
    .sts_lock_losses   (sts_lock_losses[7]),
    .sts_clock_present (sts_clock_present[7])
  );

  // streams
  logic                   clearing;
  hdr_entry_t [STREAMS-1:0] queue_head;
  logic [STREAMS-1:0]     queue_valid;
  logic [STREAMS-1:0]     queue_pop;
  logic [STREAMS-1:0]     header_drop;
  logic [STREAMS-1:0]     header_error;
  logic [STREAMS-1:0]     bond_loss;
  logic [STREAMS-1:0]     reassembly_abort;

  logic                   dec_valid;
  logic [1:0]             dec_stream;
  logic                   dec_keep;
  logic                   dec_sop;
  logic                   dec_eop;
  logic [6:0]             dec_path;
  logic                   dec_stored;
  logic [6:0]             dec_dwords;
  logic [47:0]            dec_time;
  logic                   dec_abort_before;

  logic [191:0]           head_time;
  logic [27:0]            head_path;
  logic [31:0]            head_fragments;
  logic [43:0]            head_body;
  logic [1023:0]          entry_data;
  logic [7:0]             entry_valid;
  logic [15:0]            entry_count;
  logic [7:0]             entry_end;
  logic [3:0]             entry_ready;
  logic [7:0]             entry_take;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic         queue_empty;
    logic [8:0]   ram_free;
    logic         frag_alloc;
    logic [4:0]   frag_alloc_entries;
    logic         frag_wr_valid;
    logic [127:0] frag_wr_data;

    stream_front u_front (
      .clk                (clk),
      .rst_n              (unit_rst_n[UNIT_FRONT + stream]),
      .test_enable        (scan_en),
      .hold               (clearing),
      .gen2_mode          (ctl_gen2x2[stream]),
      .a_blk_data         (blk_data[2*stream]),
      .a_blk_time         (blk_time[2*stream]),
      .a_blk_valid        (blk_valid[2*stream]),
      .a_blk_control      (blk_control[2*stream]),
      .a_blk_ordered_set  (blk_ordered_set[2*stream]),
      .a_blk_locked       (blk_locked[2*stream]),
      .a_desk_pop         (desk_pop[2*stream]),
      .b_blk_data         (blk_data[2*stream+1]),
      .b_blk_time         (blk_time[2*stream+1]),
      .b_blk_valid        (blk_valid[2*stream+1]),
      .b_blk_control      (blk_control[2*stream+1]),
      .b_blk_ordered_set  (blk_ordered_set[2*stream+1]),
      .b_blk_locked       (blk_locked[2*stream+1]),
      .b_desk_pop         (desk_pop[2*stream+1]),
      .queue_head         (queue_head[stream]),
      .queue_empty        (queue_empty),
      .queue_pop          (queue_pop[stream]),
      // the queue level is watched by the testbench only
      /* verilator lint_off PINCONNECTEMPTY */
      .queue_level        (),
      /* verilator lint_on PINCONNECTEMPTY */
      .ram_free           (ram_free),
      .frag_alloc         (frag_alloc),
      .frag_alloc_entries (frag_alloc_entries),
      .frag_wr_valid      (frag_wr_valid),
      .frag_wr_data       (frag_wr_data),
      .header_drop        (header_drop[stream]),
      .header_error       (header_error[stream]),
      .bond_loss          (bond_loss[stream])
    );

    assign queue_valid[stream] = ~queue_empty;

    reassembly #(
      .STREAM (stream)
    ) u_reassembly (
      .clk                (clk),
      .rst_n              (unit_rst_n[UNIT_REASSEMBLY + stream]),
      .test_enable        (scan_en),
      .ram_free           (ram_free),
      .frag_alloc         (frag_alloc),
      .frag_alloc_entries (frag_alloc_entries),
      .frag_wr_valid      (frag_wr_valid),
      .frag_wr_data       (frag_wr_data),
      .dec_valid          (dec_valid),
      .dec_stream         (dec_stream),
      .dec_keep           (dec_keep),
      .dec_sop            (dec_sop),
      .dec_eop            (dec_eop),
      .dec_path           (dec_path),
      .dec_stored         (dec_stored),
      .dec_dwords         (dec_dwords),
      .dec_time           (dec_time),
      .dec_abort_before   (dec_abort_before),
      .abort_pulse        (reassembly_abort[stream]),
      .head_time          (head_time[48*stream +: 48]),
      .head_path          (head_path[7*stream +: 7]),
      .head_fragments     (head_fragments[8*stream +: 8]),
      .head_body          (head_body[11*stream +: 11]),
      .entry_data         (entry_data[256*stream +: 256]),
      .entry_valid        (entry_valid[2*stream +: 2]),
      .entry_count        (entry_count[4*stream +: 4]),
      .entry_end          (entry_end[2*stream +: 2]),
      .entry_ready        (entry_ready[stream]),
      .entry_take         (entry_take[2*stream +: 2])
    );
  end

  // capture
  logic [1:0] records_sent;

  capture_formatter u_capture (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_CAPTURE]),
    .test_enable    (scan_en),
    .head_time      (head_time),
    .head_path      (head_path),
    .head_fragments (head_fragments),
    .head_body      (head_body),
    .entry_data     (entry_data),
    .entry_valid    (entry_valid),
    .entry_count    (entry_count),
    .entry_end      (entry_end),
    .entry_ready    (entry_ready),
    .entry_take     (entry_take),
    .cap_tdata      (cap_tdata),
    .cap_tkeep      (cap_tkeep),
    .cap_tlast      (cap_tlast),
    .cap_tvalid     (cap_tvalid),
    .cap_tready     (cap_tready),
    .records_sent   (records_sent)
  );

  // arbiter
  logic        state_request;
  logic        state_write;
  logic        state_sequence;
  logic [6:0]  state_path;
  logic [31:0] state_data;
  logic        state_grant;
  logic        slot_valid_state;
  logic        slot_config;
  logic [1:0]  slot_stream;
  hdr_entry_t  slot_entry;
  logic        slot_config_write;
  logic        slot_config_sequence;
  logic [6:0]  slot_config_path;
  logic [31:0] slot_config_data;

  path_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (unit_rst_n[UNIT_ARBITER]),
    .enable               (~clearing),
    .config_request       (state_request),
    .config_write         (state_write),
    .config_sequence      (state_sequence),
    .config_path          (state_path),
    .config_data          (state_data),
    .config_grant         (state_grant),
    .queue_valid          (queue_valid),
    .queue_head           (queue_head),
    .queue_pop            (queue_pop),
    .slot_valid           (slot_valid_state),
    .slot_config          (slot_config),
    .slot_stream          (slot_stream),
    .slot_entry           (slot_entry),
    .slot_config_write    (slot_config_write),
    .slot_config_sequence (slot_config_sequence),
    .slot_config_path     (slot_config_path),
    .slot_config_data     (slot_config_data)
  );

  // tag match
  logic        tag_write;
  logic [6:0]  tag_index;
  logic [18:0] tag_write_data;
  logic [18:0] tag_read_data;
  logic        match_hit;
  logic [6:0]  match_path;
  logic [1:0]  match_class;
  logic        match_capture;
  logic        match_trace;
  logic        match_credit_check;

  tag_match #(
    .TRACKED_PATHS (TRACKED_PATHS)
  ) u_tag_match (
    .clk                (clk),
    .rst_n              (unit_rst_n[UNIT_MATCH]),
    .test_enable        (scan_en),
    .tag_write          (tag_write),
    .tag_index          (tag_index),
    .tag_write_data     (tag_write_data),
    .tag_read_data      (tag_read_data),
    .lookup_key         (slot_entry.key),
    .lookup_stream      (slot_stream),
    .match_hit          (match_hit),
    .match_path         (match_path),
    .match_class        (match_class),
    .match_capture      (match_capture),
    .match_trace        (match_trace),
    .match_credit_check (match_credit_check)
  );

  // state pipeline
  logic         state_response_valid;
  logic [31:0]  state_response_data;
  logic         event_valid;
  logic [127:0] event_record;
  logic         unmatched_pulse;
  logic         finished_pulse;

  state_pipeline #(
    .TRACKED_PATHS (TRACKED_PATHS)
  ) u_state_pipeline (
    .clk                  (clk),
    .rst_n                (unit_rst_n[UNIT_STATE]),
    .clearing             (clearing),
    .slot_valid           (slot_valid_state),
    .slot_config          (slot_config),
    .slot_stream          (slot_stream),
    .slot_entry           (slot_entry),
    .slot_config_write    (slot_config_write),
    .slot_config_sequence (slot_config_sequence),
    .slot_config_path     (slot_config_path),
    .slot_config_data     (slot_config_data),
    .match_hit            (match_hit),
    .match_path           (match_path),
    .match_class          (match_class),
    .match_capture        (match_capture),
    .match_trace          (match_trace),
    .match_credit_check   (match_credit_check),
    .state_response_valid (state_response_valid),
    .state_response_data  (state_response_data),
    .dec_valid            (dec_valid),
    .dec_stream           (dec_stream),
    .dec_keep             (dec_keep),
    .dec_sop              (dec_sop),
    .dec_eop              (dec_eop),
    .dec_path             (dec_path),
    .dec_stored           (dec_stored),
    .dec_dwords           (dec_dwords),
    .dec_time             (dec_time),
    .dec_abort_before     (dec_abort_before),
    .event_valid          (event_valid),
    .event_record         (event_record),
    .unmatched_pulse      (unmatched_pulse),
    .finished_pulse       (finished_pulse)
  );

  // trigger
  logic trigger_drop;

  trigger_formatter u_trigger (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_TRIGGER]),
    .test_enable  (scan_en),
    .event_valid  (event_valid),
    .event_record (event_record),
    .trig_data    (trig_data),
    .trig_valid   (trig_valid),
    .trig_ready   (trig_ready),
    .drop_pulse   (trigger_drop)
  );

  // configuration
  logic [63:0] lane_lock_losses;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lock_losses[8*lane +: 8] = sts_lock_losses[lane];
    end
  end

  config_regs #(
    .TRACKED_PATHS (TRACKED_PATHS)
  ) u_config (
    .clk                  (clk),
    .rst_n                (unit_rst_n[UNIT_CONFIG]),
    .clearing             (clearing),
    .cfg_req_data         (cfg_req_data),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_ready        (cfg_req_ready),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_ready        (cfg_rsp_ready),
    .tag_write            (tag_write),
    .tag_index            (tag_index),
    .tag_write_data       (tag_write_data),
    .tag_read_data        (tag_read_data),
    .state_request        (state_request),
    .state_write          (state_write),
    .state_sequence       (state_sequence),
    .state_path           (state_path),
    .state_data           (state_data),
    .state_grant          (state_grant),
    .state_response_valid (state_response_valid),
    .state_response_data  (state_response_data),
    .ctl_gen2x2           (ctl_gen2x2),
    .ctl_lock_count       (ctl_lock_count),
    .ctl_bad_limit        (ctl_bad_limit),
    .ctl_restart          (ctl_restart),
    .header_drop          (header_drop),
    .hec_error            (header_error),
    .reassembly_abort     (reassembly_abort),
    .bond_loss            (bond_loss),
    .trigger_drop         (trigger_drop),
    .unmatched_header     (unmatched_pulse),
    .packet_finished      (finished_pulse),
    .records_sent         (records_sent),
    .lane_locked          (blk_locked),
    .lane_overflow        (sts_overflow),
    .lane_clock_present   (sts_clock_present),
    .lane_lock_losses     (lane_lock_losses)
  );

endmodule
