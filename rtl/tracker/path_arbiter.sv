// Picks one slot per cycle for the state pipeline, a configuration access first, else the header queues in round robin
module path_arbiter
  import tracker_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            enable,

  // configuration path-state access
  input  logic                            config_request,
  input  logic                            config_write,
  input  logic                            config_sequence,
  input  logic [6:0]                      config_path,
  input  logic [31:0]                     config_data,
  output logic                            config_grant,

  // header queues
  input  logic [STREAMS-1:0]              queue_valid,
  input  hdr_entry_t [STREAMS-1:0]        queue_head,
  output logic [STREAMS-1:0]              queue_pop,

  // registered slot
  output logic                            slot_valid,
  output logic                            slot_config,
  output logic [1:0]                      slot_stream,
  output hdr_entry_t                      slot_entry,
  output logic                            slot_config_write,
  output logic                            slot_config_sequence,
  output logic [6:0]                      slot_config_path,
  output logic [31:0]                     slot_config_data
);

  logic [1:0] last_stream;
  logic [STREAMS-1:0] request;
  logic [STREAMS-1:0] choice;
  logic [STREAMS-1:0] grant;
  logic [1:0] grant_stream;
  logic header_grant;
  hdr_entry_t selected;

  // The round robin and the entry multiplexer work on the requests without `enable`, which comes late from the
  // state clear's counter through a wide buffer tree; `enable` gates only the grants, the pops and the slot's load.
  // The slot loads only on a grant, so its next value is the same as with the requests gated first.
  assign config_grant = enable & config_request;
  assign request = queue_valid & {STREAMS{~config_request}};

  // round robin from the stream after the last one served
  always_comb begin
    logic [1:0] candidate;
    choice = '0;
    grant_stream = last_stream;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      candidate = last_stream + 2'(offset);
      if (request[candidate]) begin
        choice = '0;
        choice[candidate] = 1'b1;
        grant_stream = candidate;
      end
    end
  end

  assign grant = choice & {STREAMS{enable}};
  assign header_grant = |grant;
  assign queue_pop = grant;

  always_comb begin
    selected = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      selected = selected | (queue_head[stream] & {$bits(hdr_entry_t){choice[stream]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stream <= 2'd3;
      slot_valid <= 1'b0;
      slot_config <= 1'b0;
    end else begin
      if (header_grant) begin
        last_stream <= grant_stream;
      end
      slot_valid <= config_grant | header_grant;
      slot_config <= config_grant;
    end
  end

  // slot payload, no reset
  always_ff @(posedge clk) begin
    if (header_grant) begin
      slot_stream <= grant_stream;
      slot_entry <= selected;
    end
    if (config_grant) begin
      slot_config_write <= config_write;
      slot_config_sequence <= config_sequence;
      slot_config_path <= config_path;
      slot_config_data <= config_data;
    end
  end

endmodule
