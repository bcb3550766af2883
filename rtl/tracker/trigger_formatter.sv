// Event queue in front of the trig_ port.
// An event that finds the queue full is dropped and counted, so the state pipeline never waits.
// The queue feeds a two-register output stage whose first register drives the pins. Only those
// registers follow trig_ready, and the queue itself pops on registered state.
module trigger_formatter #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // event from the state pipeline
  input  logic         event_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] event_record,
  /* verilator lint_on UNUSEDSIGNAL */

  // port
  output logic [127:0] trig_data,
  output logic         trig_valid,
  input  logic         trig_ready,

  output logic         drop_pulse
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Bits [127:126] and [63:48] of a record are always zero and are not stored.
  localparam int STORED_BITS = 110;

  logic [STORED_BITS-1:0] incoming;

  assign incoming = {event_record[125:64], event_record[47:0]};

  // queue with one-hot pointers
  // The pointers are one-hot so that the entry clock enables and the read multiplexer need
  // no decoders.
  logic [DEPTH-1:0][STORED_BITS-1:0] entry;
  logic [DEPTH-1:0]        write_pointer;
  logic [DEPTH-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    push;
  logic                    pop;
  logic [STORED_BITS-1:0]  head;

  assign full = count == COUNT_BITS'(DEPTH);
  assign push = event_valid & ~full;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {STORED_BITS{read_pointer[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      drop_pulse <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      drop_pulse <= event_valid & full;
    end
  end

  // Each entry has its own clock gate, so the storage needs no load multiplexers.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [STORED_BITS-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign entry[index] = value;
  end

  // output stage
  // trig_ready is used here as it arrives instead of through a pin register. A registered ready
  // would let a registered valid send only every second cycle without breaking the handshake.
  // The spare register catches the record popped in a cycle where the pin register is held.
  logic                   output_valid;
  logic [STORED_BITS-1:0] output_record;
  logic                   spare_valid;
  logic [STORED_BITS-1:0] spare_record;
  logic                   take;

  assign pop = ~spare_valid & (count != '0);
  assign take = ~output_valid | trig_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_record <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (take) begin
        output_valid <= spare_valid | pop;
        output_record <= spare_valid ? spare_record : head;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid | pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      spare_record <= head;
    end
  end

  assign trig_valid = output_valid;
  assign trig_data = {2'd0, output_record[109:48], 16'd0, output_record[47:0]};

endmodule
