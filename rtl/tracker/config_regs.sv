// Configuration requests, settings, counters and read-back.
// Requests are taken into a two-entry buffer behind the pin registers and served one at a time,
// so responses leave in request order. Path-state accesses are handed to the arbiter as a slot
// of their own and answered when the state pipeline returns the word. cfg_req_ready stays low
// in reset and until the state clear has finished.
module config_regs #(
  parameter int TRACKED_PATHS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,

  // host requests and responses
  input  logic [63:0] cfg_req_data,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  output logic [63:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  // tag registers
  output logic        tag_write,
  output logic [6:0]  tag_index,
  output logic [18:0] tag_write_data,
  input  logic [18:0] tag_read_data,

  // path-state slot
  output logic        state_request,
  output logic        state_write,
  output logic        state_sequence,
  output logic [6:0]  state_path,
  output logic [31:0] state_data,
  input  logic        state_grant,
  input  logic        state_response_valid,
  input  logic [31:0] state_response_data,

  // settings
  output logic [3:0]  ctl_gen2x2,
  output logic [3:0]  ctl_lock_count,
  output logic [3:0]  ctl_bad_limit,
  output logic        ctl_restart,

  // counter events
  input  logic [3:0]  header_drop,
  input  logic [3:0]  hec_error,
  input  logic [3:0]  reassembly_abort,
  input  logic [3:0]  bond_loss,
  input  logic        trigger_drop,
  input  logic        unmatched_header,
  input  logic        packet_finished,
  input  logic [1:0]  records_sent,

  // lane status
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  lane_overflow,
  input  logic [7:0]  lane_clock_present,
  input  logic [63:0] lane_lock_losses
);

  localparam int COUNTERS = 20;
  localparam int FINISHED_COUNTER = 18;
  localparam int RECORD_COUNTER = 19;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_STATE_WRITE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    STATE_WAIT,
    RESPOND
  } state_t;

  state_t state;

  // pin registers
  logic        request_valid_pin;
  // reserved bits [61:56] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] request_data_pin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ready_sent;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_pin <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      request_valid_pin <= cfg_req_valid;
      ready_sent <= cfg_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_data_pin <= cfg_req_data;
  end

  assign accepted = request_valid_pin & ready_sent;

  // request buffer
  // Ready is registered and the valid pin is seen one cycle late, so ready is only raised
  // when the buffer still has room for a request in flight and one more.
  logic [57:0] buffer [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_pop;

  // the request stays at the head of the buffer until its response is loaded
  assign buffer_pop = (state == RESPOND) & ~cfg_rsp_valid;
  assign buffer_count_next = buffer_count + {1'b0, accepted} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      cfg_req_ready <= 1'b0;
    end else begin
      if (accepted) begin
        buffer_write <= ~buffer_write;
      end
      if (buffer_pop) begin
        buffer_read <= ~buffer_read;
      end
      buffer_count <= buffer_count_next;
      cfg_req_ready <= ~clearing & ({1'b0, buffer_count_next} + {2'b0, cfg_req_ready} <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      buffer[buffer_write] <= {request_data_pin[63:62], request_data_pin[55:0]};
    end
  end

  // request being served
  logic [57:0] request;
  logic [1:0]  request_op;
  logic [7:0]  request_tag;
  logic [15:0] request_address;
  logic [31:0] request_data;

  assign request = buffer[buffer_read];
  assign {request_op, request_tag, request_address, request_data} = request;

  // address decode
  logic       decode_tag;
  logic       decode_control;
  logic       decode_settings;
  logic       decode_counter;
  logic       decode_status;
  logic       decode_credit;
  logic       decode_sequence;
  logic [4:0] counter_index;
  logic       request_error;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      decode_tag <= request_address < 16'(TRACKED_PATHS);
      decode_control <= request_address == 16'h0100;
      decode_settings <= request_address == 16'h0101;
      decode_counter <= (request_address >= 16'h0110) & (request_address <= 16'h0123);
      decode_status <= request_address[15:3] == 13'h0026;
      decode_credit <= (request_address[15:8] == 8'h02) & (request_address[7:0] < 8'(TRACKED_PATHS));
      decode_sequence <= (request_address[15:8] == 8'h03) & (request_address[7:0] < 8'(TRACKED_PATHS));
      counter_index <= 5'(request_address - 16'h0110);
    end
  end

  always_comb begin
    case (request_op)
      OP_WRITE: request_error = ~(decode_tag | decode_control | decode_settings);
      OP_READ: request_error = ~(decode_tag | decode_control | decode_settings | decode_counter | decode_status);
      default: request_error = ~(decode_credit | decode_sequence);
    endcase
  end

  // settings
  logic       execute_write;

  assign execute_write = (state == EXECUTE) & (request_op == OP_WRITE);

  // The mode bit feeds deep logic in every header extractor, so each stream gets its own copy
  // of the register, with keep so that synthesis does not merge the copies again.
  for (genvar stream = 0; stream < 4; stream++) begin : g_mode
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_gen2x2[stream] <= 1'b0;
      end else if (execute_write & decode_control) begin
        ctl_gen2x2[stream] <= request_data[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_lock_count <= 4'd8;
      ctl_bad_limit <= 4'd4;
      ctl_restart <= 1'b0;
    end else begin
      if (execute_write & decode_settings) begin
        ctl_lock_count <= request_data[3:0];
        ctl_bad_limit <= request_data[7:4];
      end
      ctl_restart <= execute_write & decode_settings;
    end
  end

  assign tag_write = execute_write & decode_tag;
  assign tag_index = request_address[6:0];
  assign tag_write_data = request_data[18:0];

  // counters
  // The capture formatter can finish two records in one cycle, so that counter adds up to 2.
  logic [RECORD_COUNTER-1:0] counter_event;
  logic [RECORD_COUNTER-1:0] counter_pulse;
  logic [1:0]                records_pulse;
  logic [31:0]               counter [COUNTERS];

  assign counter_event = {packet_finished, unmatched_header, trigger_drop,
                          bond_loss, reassembly_abort, hec_error, header_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_pulse <= '0;
      records_pulse <= '0;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= '0;
      end
    end else begin
      counter_pulse <= counter_event;
      records_pulse <= records_sent;
      for (int index = 0; index < RECORD_COUNTER; index++) begin
        // every counter saturates except the finished-packet count, which wraps
        if (counter_pulse[index] & ((index == FINISHED_COUNTER) | (counter[index] != 32'hFFFF_FFFF))) begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
      if (records_pulse != 2'd0) begin
        counter[RECORD_COUNTER] <= (counter[RECORD_COUNTER] > 32'hFFFF_FFFF - 32'(records_pulse))
                                 ? 32'hFFFF_FFFF
                                 : counter[RECORD_COUNTER] + 32'(records_pulse);
      end
    end
  end

  // read-back
  logic [31:0] counter_read;
  logic [31:0] status_read;
  logic [31:0] register_read;

  always_comb begin
    counter_read = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_read = counter_read | (counter[index] & {32{counter_index == 5'(index)}});
    end
  end

  always_comb begin
    logic [2:0] lane;
    lane = request_address[2:0];
    status_read = {16'd0, lane_lock_losses[8*lane +: 8], 5'd0, lane_clock_present[lane], lane_overflow[lane], lane_locked[lane]};
  end

  assign register_read = ({32{decode_tag}} & {13'd0, tag_read_data})
                       | ({32{decode_control}} & {31'd0, ctl_gen2x2[0]})
                       | ({32{decode_settings}} & {24'd0, ctl_bad_limit, ctl_lock_count})
                       | ({32{decode_counter}} & counter_read)
                       | ({32{decode_status}} & status_read);

  // sequencing
  logic [31:0] response_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      state_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (buffer_count != 2'd0) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (!request_error & request_op[1]) begin
            state_request <= 1'b1;
            state <= STATE_WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        STATE_WAIT: begin
          if (state_grant) begin
            state_request <= 1'b0;
          end
          if (state_response_valid) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!cfg_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_value <= (request_op == OP_READ) & ~request_error ? register_read : 32'd0;
    end
    if ((state == STATE_WAIT) & state_response_valid) begin
      response_value <= request_op == OP_STATE_WRITE ? 32'd0 : state_response_data;
    end
  end

  assign state_write = ~request_op[0];
  assign state_sequence = decode_sequence;
  assign state_path = request_address[6:0];
  assign state_data = request_data;

  // response pin registers
  // The ready pin feeds only the valid register, so a response is loaded while the output is
  // empty and at most every second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data <= '0;
    end else begin
      if ((state == RESPOND) & ~cfg_rsp_valid) begin
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_data <= {request_op, request_error, 5'd0, request_tag, request_address, response_value};
      end else if (cfg_rsp_ready) begin
        cfg_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
