// Event queue in front of the trig_ port.
// An event that finds the queue full is dropped and counted, so the state pipeline never waits.
// The queue feeds a register slice at the pins with a skid register behind it, like the capture port.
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

  // register slice at the pins
  // trig_ready reaches only the pin registers, through the enable of their clock gate, and the skid
  // flag. The queue pops on the registered skid flag alone, and a record popped while the pins are
  // held waits in the skid register, so one record per cycle still leaves while trig_ready is high.
  logic                   output_valid;
  logic [STORED_BITS-1:0] output_record;
  logic                   skid_valid;
  logic [STORED_BITS-1:0] skid_record;
  logic                   output_free;
  logic                   output_load;
  logic                   output_clk;
  logic                   skid_clk;

  assign pop = ~skid_valid & (count != '0);
  assign output_free = ~output_valid | trig_ready;
  assign output_load = output_free & (skid_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register takes every popped record, so its clock enable does not depend on trig_ready.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_record <= head;
  end

  // The pin data is cleared in reset, so the port never shows unknown bits.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_record <= '0;
    end else begin
      output_record <= skid_valid ? skid_record : head;
    end
  end

  assign trig_valid = output_valid;
  assign trig_data = {2'd0, output_record[109:48], 16'd0, output_record[47:0]};

endmodule
