// Read-modify-write of the credit state and the sequence state of each tracked path.
// A slot from the arbiter is matched, reads both register files, is updated in one cycle and is
// written back, so one header or configuration access finishes every cycle. Every slot that
// names a path carries both state words through the write-data registers, so the forward mux can
// take the latest value from there, whether the slot changed it or not. After reset both
// register files are cleared word by word while `clearing` holds the rest of the top off.
module state_pipeline
  import tracker_pkg::*;
#(
  parameter int TRACKED_PATHS = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             clearing,

  // slot from the arbiter registers
  input  logic             slot_valid,
  input  logic             slot_config,
  input  logic [1:0]       slot_stream,
  input  hdr_entry_t       slot_entry,
  input  logic             slot_config_write,
  input  logic             slot_config_sequence,
  input  logic [6:0]       slot_config_path,
  input  logic [31:0]      slot_config_data,

  // match result, read-address cycle
  input  logic             match_hit,
  input  logic [6:0]       match_path,
  input  logic [1:0]       match_class,
  input  logic             match_capture,
  input  logic             match_trace,
  input  logic             match_credit_check,

  // configuration path-state result
  output logic             state_response_valid,
  output logic [31:0]      state_response_data,

  // decision port
  output logic             dec_valid,
  output logic [1:0]       dec_stream,
  output logic             dec_keep,
  output logic             dec_sop,
  output logic             dec_eop,
  output logic [6:0]       dec_path,
  output logic             dec_stored,
  output logic [6:0]       dec_dwords,
  output logic [47:0]      dec_time,
  output logic             dec_abort_before,

  // event request
  output logic             event_valid,
  output logic [127:0]     event_record,

  // counter pulses
  output logic             unmatched_pulse,
  output logic             finished_pulse
);

  localparam bit WIDE = TRACKED_PATHS > 64;

  // match cycle registers
  logic        match_valid;
  logic        match_config;
  logic [1:0]  match_stream;
  hdr_entry_t  match_entry;
  logic        match_config_write;
  logic        match_config_sequence;
  logic [6:0]  match_config_path;
  logic [31:0] match_config_data;
  logic        match_data;
  logic        match_grant;
  logic [11:0] match_value_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_config <= slot_config;
    match_stream <= slot_stream;
    match_entry <= slot_entry;
    match_config_write <= slot_config_write;
    match_config_sequence <= slot_config_sequence;
    match_config_path <= slot_config_path;
    match_config_data <= slot_config_data;
    match_data <= slot_entry.pdf[3:2] == 2'b00;
    match_grant <= slot_entry.pdf[3:2] == 2'b01;
    match_value_next <= slot_entry.value + 12'd1;
  end

  // read-address cycle
  logic        update_path_valid;
  logic [6:0]  update_path;
  logic        write_path_valid;
  logic [6:0]  write_path;

  logic        header;
  logic        hit;
  logic [6:0]  path;
  logic        path_valid;
  logic        forward_recent;
  logic        forward_older;
  logic        narrow;
  logic [11:0] sequence_mask;
  logic        data_update;
  logic        grant_update;
  logic        sequence_update;
  logic        config_credit_write;
  logic        config_sequence_write;

  assign header = match_valid & ~match_config;
  assign hit = header & match_hit;
  assign path = match_config ? match_config_path : match_path;
  assign path_valid = match_valid & (match_config | match_hit);

  // The register file returns the old word when it is read at the edge that writes it, so the
  // two slots ahead of this one are compared here and their results forwarded in the update.
  assign forward_recent = path_valid & update_path_valid & (path == update_path);
  assign forward_older = path_valid & write_path_valid & (path == write_path) & ~forward_recent;

  assign narrow = match_class == CLASS_USB;
  assign sequence_mask = narrow ? 12'h007 : 12'hFFF;

  // slot kind
  assign data_update = hit & match_data;
  assign grant_update = hit & match_grant & match_entry.has_value;
  assign sequence_update = data_update & match_entry.pdf[1] & match_entry.has_value & (match_class != CLASS_NONE);
  assign config_credit_write = match_valid & match_config & match_config_write & ~match_config_sequence;
  assign config_sequence_write = match_valid & match_config & match_config_write & match_config_sequence;

  logic [63:0] credit_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sequence_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // update cycle registers
  logic        update_header;
  logic        update_hit;
  logic        update_config;
  logic        update_config_sequence;
  logic        select_read_low;
  logic        select_read_high;
  logic        select_write;
  logic        select_written;
  logic        update_data;
  logic        update_grant;
  logic        update_sequence;
  logic        update_credit_check;
  logic        update_pcie;
  logic        update_narrow;
  logic        update_config_credit_write;
  logic        update_config_sequence_write;
  logic        update_credit_hold;
  logic        update_sequence_hold;
  logic        update_trace;
  logic        update_grant_header;
  logic [11:0] update_mask;
  logic [11:0] update_sequence_value;
  logic [11:0] update_sequence_next;
  logic [11:0] update_value;
  logic [31:0] update_config_data;
  logic [1:0]  update_stream;
  logic [10:0] update_key;
  logic [3:0]  update_pdf;
  logic [7:0]  update_length;
  logic [47:0] update_time;
  logic        update_keep;
  logic        update_sop;
  logic        update_eop;
  logic        update_stored;
  logic [6:0]  update_dwords;
  logic        update_abort_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_header <= 1'b0;
      update_hit <= 1'b0;
      update_config <= 1'b0;
      update_path_valid <= 1'b0;
      select_read_low <= 1'b0;
      select_read_high <= 1'b0;
      select_write <= 1'b0;
      select_written <= 1'b0;
      update_data <= 1'b0;
      update_grant <= 1'b0;
      update_sequence <= 1'b0;
      update_config_credit_write <= 1'b0;
      update_config_sequence_write <= 1'b0;
      update_credit_hold <= 1'b0;
      update_sequence_hold <= 1'b0;
    end else begin
      update_header <= header;
      update_hit <= hit;
      update_config <= match_valid & match_config;
      update_path_valid <= path_valid;
      select_read_low <= path_valid & ~forward_recent & ~forward_older & ~(WIDE & path[6]);
      select_read_high <= path_valid & ~forward_recent & ~forward_older & WIDE & path[6];
      select_write <= forward_recent;
      select_written <= forward_older;
      update_data <= data_update;
      update_grant <= grant_update;
      update_sequence <= sequence_update;
      update_config_credit_write <= config_credit_write;
      update_config_sequence_write <= config_sequence_write;
      update_credit_hold <= ~(data_update | grant_update | config_credit_write);
      update_sequence_hold <= ~(sequence_update | config_sequence_write);
    end
  end

  always_ff @(posedge clk) begin
    update_path <= path;
    update_config_sequence <= match_config_sequence;
    update_credit_check <= match_credit_check;
    update_pcie <= match_class == CLASS_PCIE;
    update_narrow <= narrow;
    update_trace <= match_trace;
    update_grant_header <= match_grant;
    update_mask <= sequence_mask;
    update_sequence_value <= match_entry.value & sequence_mask;
    update_sequence_next <= match_value_next & sequence_mask;
    update_value <= match_entry.value;
    update_config_data <= match_config_data;
    update_stream <= match_stream;
    update_key <= match_entry.key;
    update_pdf <= match_entry.pdf;
    update_length <= match_entry.length;
    update_time <= match_entry.time_stamp;
    update_keep <= hit & match_capture & match_data;
    update_sop <= match_data & match_entry.pdf[1];
    update_eop <= match_data & match_entry.pdf[0];
    update_stored <= match_entry.stored;
    update_dwords <= match_entry.dwords;
    update_abort_before <= match_entry.abort_before;
  end

  // update cycle
  // This is a single-cycle loop because a header on the same path can follow in the next cycle
  // and must see this result. So only the read data, the forward mux, the 12-bit arithmetic and
  // the select into the write-data register are here. Selects, masks, sequence+1 and the slot
  // kind were registered in the cycle before.
  logic [31:0] write_credit;
  logic [31:0] write_sequence;
  logic [31:0] written_credit;
  logic [28:0] written_sequence;

  // forward mux
  logic [31:0] credit_old;
  logic [28:0] sequence_old;

  assign credit_old = ({32{select_read_low}} & credit_read_data[31:0])
                    | ({32{select_read_high}} & credit_read_data[63:32])
                    | ({32{select_write}} & write_credit)
                    | ({32{select_written}} & written_credit);

  assign sequence_old = ({29{select_read_low}} & sequence_read_data[28:0])
                      | ({29{select_read_high}} & sequence_read_data[60:32])
                      | ({29{select_write}} & write_sequence[28:0])
                      | ({29{select_written}} & written_sequence);

  // credit update
  logic [11:0] consumed;
  logic [11:0] limit;
  logic [7:0]  violations;
  logic [11:0] consumed_next;
  // only the sign bits of these differences are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] available;
  logic [11:0] grant_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  violations_next;
  logic        overrun;
  logic        backward;
  logic [31:0] credit_new;

  assign consumed = credit_old[11:0];
  assign limit = credit_old[23:12];
  assign violations = credit_old[31:24];

  assign consumed_next = consumed + 12'd1;
  assign available = limit - consumed;
  assign grant_step = update_value - limit;
  assign violations_next = (violations == 8'hFF) ? violations : violations + 8'd1;

  assign overrun = update_credit_check & ((limit == consumed) | available[11]);
  assign backward = grant_step[11];

  // the slot kinds are one-hot, so the select is a flat AND-OR
  assign credit_new = ({32{update_data}} & {overrun ? violations_next : violations, limit, consumed_next})
                    | ({32{update_grant}} & {backward ? violations_next : violations, backward ? limit : update_value, consumed})
                    | ({32{update_config_credit_write}} & update_config_data)
                    | ({32{update_credit_hold}} & credit_old);

  // sequence update
  logic [11:0] expected;
  logic        started;
  logic [7:0]  replays;
  logic [7:0]  gaps;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_order;
  logic        behind;
  logic [7:0]  replays_next;
  logic [7:0]  gaps_next;
  logic        gap;
  logic        replay;
  logic        sequence_error;
  logic [31:0] sequence_checked;
  logic [31:0] sequence_new;

  assign expected = sequence_old[11:0];
  assign started = sequence_old[12];
  assign replays = sequence_old[20:13];
  assign gaps = sequence_old[28:21];

  assign distance = update_sequence_value - expected;
  assign in_order = ((update_sequence_value ^ expected) & update_mask) == 12'd0;
  assign behind = update_narrow ? distance[2] : distance[11];
  assign replays_next = (replays == 8'hFF) ? replays : replays + 8'd1;
  assign gaps_next = (gaps == 8'hFF) ? gaps : gaps + 8'd1;

  assign gap = update_sequence & started & ~in_order & ~behind;
  assign replay = update_sequence & started & ~in_order & behind & update_pcie;
  assign sequence_error = update_sequence & started & ~in_order & behind & ~update_pcie;

  assign sequence_checked = {
    3'd0,
    (gap | sequence_error) ? gaps_next : gaps,
    replay ? replays_next : replays,
    1'b1,
    replay ? expected : update_sequence_next
  };

  assign sequence_new = ({32{update_sequence}} & sequence_checked)
                      | ({32{update_config_sequence_write}} & {3'd0, update_config_data[28:0]})
                      | ({32{update_sequence_hold}} & {3'd0, sequence_old});

  // write-back cycle, also driven by the state clear
  logic [6:0]  clear_count;
  logic        write_credit_enable;
  logic        write_sequence_enable;
  logic        write_mask_low;
  logic        write_mask_high;
  logic        write_header;
  logic        write_hit;
  logic        write_config;
  logic        write_config_sequence;
  logic        write_grant;
  logic [5:0]  write_flags;
  logic [1:0]  write_stream;
  logic [10:0] write_key;
  logic [3:0]  write_pdf;
  logic [11:0] write_value;
  logic [7:0]  write_length;
  logic [47:0] write_time;

  assign clearing = ~clear_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      write_credit_enable <= 1'b0;
      write_sequence_enable <= 1'b0;
      write_path_valid <= 1'b0;
      write_header <= 1'b0;
      write_hit <= 1'b0;
      write_config <= 1'b0;
      write_flags <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 7'd1;
      write_credit_enable <= 1'b1;
      write_sequence_enable <= 1'b1;
      write_path_valid <= 1'b0;
      write_header <= 1'b0;
      write_hit <= 1'b0;
      write_config <= 1'b0;
      write_flags <= '0;
    end else begin
      write_credit_enable <= update_data | update_grant | update_config_credit_write;
      write_sequence_enable <= update_sequence | update_config_sequence_write;
      write_path_valid <= update_path_valid;
      write_header <= update_header;
      write_hit <= update_hit;
      write_config <= update_config;
      write_flags <= {update_hit & update_trace, update_grant & backward, update_data & overrun, sequence_error, replay, gap};
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_path <= {1'b0, clear_count[5:0]};
      write_credit <= '0;
      write_sequence <= '0;
      write_mask_low <= 1'b1;
      write_mask_high <= 1'b1;
    end else begin
      write_path <= update_path;
      write_credit <= credit_new;
      write_sequence <= sequence_new;
      write_mask_low <= ~(WIDE & update_path[6]);
      write_mask_high <= ~WIDE | update_path[6];
    end
  end

  always_ff @(posedge clk) begin
    write_config_sequence <= update_config_sequence;
    write_grant <= update_grant_header;
    write_stream <= update_stream;
    write_key <= update_key;
    write_pdf <= update_pdf;
    write_value <= update_value;
    write_length <= update_length;
    write_time <= update_time;
  end

  // results written one cycle earlier
  always_ff @(posedge clk) begin
    written_credit <= write_credit;
    written_sequence <= write_sequence[28:0];
  end

  // register files
  logic [63:0] credit_write_data;
  logic [63:0] sequence_write_data;
  logic [63:0] write_mask;

  assign credit_write_data = {WIDE ? write_credit : 32'd0, write_credit};
  assign sequence_write_data = {WIDE ? write_sequence : 32'd0, write_sequence};
  assign write_mask = {{32{write_mask_high}}, {32{write_mask_low}}};

  rf_64x64 u_credit_state (
    .rclk          (clk),
    .wclk          (clk),
    .read_enable   (path_valid),
    .read_address  (path[5:0]),
    .read_data     (credit_read_data),
    .write_enable  (write_credit_enable),
    .write_address (write_path[5:0]),
    .write_data    (credit_write_data),
    .write_mask    (write_mask)
  );

  rf_64x64 u_sequence_state (
    .rclk          (clk),
    .wclk          (clk),
    .read_enable   (path_valid),
    .read_address  (path[5:0]),
    .read_data     (sequence_read_data),
    .write_enable  (write_sequence_enable),
    .write_address (write_path[5:0]),
    .write_data    (sequence_write_data),
    .write_mask    (write_mask)
  );

  // outputs
  assign state_response_valid = write_config;
  assign state_response_data = write_config_sequence ? write_sequence : write_credit;

  assign dec_valid = update_header;
  assign dec_stream = update_stream;
  assign dec_keep = update_keep;
  assign dec_sop = update_sop;
  assign dec_eop = update_eop;
  assign dec_path = update_path;
  assign dec_stored = update_stored;
  assign dec_dwords = update_dwords;
  assign dec_time = update_time;
  assign dec_abort_before = update_abort_before;

  assign event_valid = write_hit & (|write_flags);
  assign event_record = {
    2'd0,
    write_flags,
    write_path,
    write_stream,
    write_key,
    write_pdf,
    write_value,
    write_grant ? write_credit[23:12] : write_sequence[11:0],
    write_length,
    16'd0,
    write_time
  };

  assign unmatched_pulse = write_header & ~write_hit;
  assign finished_pulse = write_header;

endmodule
