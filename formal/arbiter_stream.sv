// The arbiter against a changed copy, on the same inputs, from a reset
module arbiter_stream
  import tracker_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic                     config_request,
  input  logic                     config_write,
  input  logic                     config_sequence,
  input  logic [6:0]               config_path,
  input  logic [31:0]              config_data,
  input  logic [STREAMS-1:0]       queue_valid,
  input  hdr_entry_t [STREAMS-1:0] queue_head
);

  logic                     config_grant [2];
  logic [STREAMS-1:0]       queue_pop [2];
  logic                     slot_valid [2];
  logic                     slot_config [2];
  logic [1:0]               slot_stream [2];
  hdr_entry_t               slot_entry [2];
  logic                     slot_config_write [2];
  logic                     slot_config_sequence [2];
  logic [6:0]               slot_config_path [2];
  logic [31:0]              slot_config_data [2];

  path_arbiter u_design (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enable               (enable),
    .config_request       (config_request),
    .config_write         (config_write),
    .config_sequence      (config_sequence),
    .config_path          (config_path),
    .config_data          (config_data),
    .config_grant         (config_grant[0]),
    .queue_valid          (queue_valid),
    .queue_head           (queue_head),
    .queue_pop            (queue_pop[0]),
    .slot_valid           (slot_valid[0]),
    .slot_config          (slot_config[0]),
    .slot_stream          (slot_stream[0]),
    .slot_entry           (slot_entry[0]),
    .slot_config_write    (slot_config_write[0]),
    .slot_config_sequence (slot_config_sequence[0]),
    .slot_config_path     (slot_config_path[0]),
    .slot_config_data     (slot_config_data[0])
  );

  path_arbiter_changed u_changed (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enable               (enable),
    .config_request       (config_request),
    .config_write         (config_write),
    .config_sequence      (config_sequence),
    .config_path          (config_path),
    .config_data          (config_data),
    .config_grant         (config_grant[1]),
    .queue_valid          (queue_valid),
    .queue_head           (queue_head),
    .queue_pop            (queue_pop[1]),
    .slot_valid           (slot_valid[1]),
    .slot_config          (slot_config[1]),
    .slot_stream          (slot_stream[1]),
    .slot_entry           (slot_entry[1]),
    .slot_config_write    (slot_config_write[1]),
    .slot_config_sequence (slot_config_sequence[1]),
    .slot_config_path     (slot_config_path[1]),
    .slot_config_data     (slot_config_data[1])
  );

  // the top's reset fan-out holds every unit in reset for several cycles from the start
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // A slot's payload is read only while its valid says so: the header fields in a header slot, the access
  // fields in a configuration slot.
  always_comb begin
    if (started) begin
      assert (config_grant[0] == config_grant[1]);
      assert (queue_pop[0] == queue_pop[1]);
      assert (slot_valid[0] == slot_valid[1]);
      assert (slot_config[0] == slot_config[1]);
      if (slot_valid[0] && !slot_config[0]) begin
        assert (slot_stream[0] == slot_stream[1]);
        assert (slot_entry[0] == slot_entry[1]);
      end
      if (slot_valid[0] && slot_config[0]) begin
        assert (slot_config_write[0] == slot_config_write[1]);
        assert (slot_config_sequence[0] == slot_config_sequence[1]);
        assert (slot_config_path[0] == slot_config_path[1]);
        assert (slot_config_data[0] == slot_config_data[1]);
      end
    end
  end

endmodule
