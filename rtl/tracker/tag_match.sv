// Path tag registers and the stream and HopID lookup, lowest matching path wins.
// The compare of every tag and a priority pick inside each group of 16 paths are registered in
// the match cycle. The pick among the groups is left as logic in the read-address cycle, where
// it feeds the register file address, because one cycle cannot hold the compare and a 128-way
// priority. The configuration registers write and read the tags through a port of their own.
module tag_match #(
  parameter int TRACKED_PATHS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // configuration port, read data registered
  input  logic        tag_write,
  input  logic [6:0]  tag_index,
  input  logic [18:0] tag_write_data,
  output logic [18:0] tag_read_data,

  // lookup from the arbiter registers
  input  logic [10:0] lookup_key,
  input  logic [1:0]  lookup_stream,

  // result one cycle after the lookup
  output logic        match_hit,
  output logic [6:0]  match_path,
  output logic [1:0]  match_class,
  output logic        match_capture,
  output logic        match_trace,
  output logic        match_credit_check
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (TRACKED_PATHS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_SLOTS = 8;
  localparam int ATTRIBUTE_BITS = 5;

  localparam int PADDED_PATHS = GROUPS * GROUP_SIZE;

  logic [TRACKED_PATHS-1:0][18:0] tags;
  logic [18:0] tag_load;
  logic [TRACKED_PATHS-1:0] selected;
  logic [PADDED_PATHS-1:0] hit;
  logic [PADDED_PATHS-1:0][ATTRIBUTE_BITS-1:0] attribute;

  // tag registers
  // Each tag has its own clock gate, which also opens during reset to clear it, so the
  // registers need neither load multiplexers nor reset gates.
  assign tag_load = rst_n ? tag_write_data : '0;

  for (genvar path = 0; path < TRACKED_PATHS; path++) begin : g_tag
    logic        tag_clk;
    logic [18:0] value;

    assign selected[path] = tag_index == 7'(path);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (tag_write & selected[path])),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      value <= tag_load;
    end

    assign tags[path] = value;

    // compare
    assign hit[path] = value[15] & (value[10:0] == lookup_key) & (value[12:11] == lookup_stream);
    assign attribute[path] = {value[18:16], value[14:13]};
  end

  for (genvar path = TRACKED_PATHS; path < PADDED_PATHS; path++) begin : g_padding
    assign hit[path] = 1'b0;
    assign attribute[path] = '0;
  end

  // read-back, the index decode also drives the clock enables
  logic [18:0] read_data;

  always_comb begin
    read_data = '0;
    for (int path = 0; path < TRACKED_PATHS; path++) begin
      read_data = read_data | (tags[path] & {19{selected[path]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_data <= '0;
    end else begin
      tag_read_data <= read_data;
    end
  end

  // pick inside each group
  logic [GROUPS-1:0] group_hit_next;
  logic [GROUPS-1:0][3:0] group_index_next;
  logic [GROUPS-1:0][ATTRIBUTE_BITS-1:0] group_attribute_next;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      logic [GROUP_SIZE-1:0] node_hit;
      logic [GROUP_SIZE-1:0][3:0] node_index;
      logic [GROUP_SIZE-1:0][ATTRIBUTE_BITS-1:0] node_attribute;

      node_hit = hit[group*GROUP_SIZE +: GROUP_SIZE];
      node_attribute = attribute[group*GROUP_SIZE +: GROUP_SIZE];
      node_index = '0;

      // balanced tree, the lower half wins
      for (int level = 0; level < 4; level++) begin
        for (int node = 0; node < GROUP_SIZE / 2; node++) begin
          if (node < (GROUP_SIZE >> (level + 1))) begin
            if (node_hit[2*node]) begin
              node_index[node] = node_index[2*node];
              node_attribute[node] = node_attribute[2*node];
            end else begin
              node_index[node] = node_index[2*node+1] | 4'(1 << level);
              node_attribute[node] = node_attribute[2*node+1];
            end
            node_hit[node] = node_hit[2*node] | node_hit[2*node+1];
          end
        end
      end

      group_hit_next[group] = node_hit[0];
      group_index_next[group] = node_index[0];
      group_attribute_next[group] = node_attribute[0];
    end
  end

  logic [GROUPS-1:0] group_hit;
  logic [GROUPS-1:0][3:0] group_index;
  logic [GROUPS-1:0][ATTRIBUTE_BITS-1:0] group_attribute;

  always_ff @(posedge clk) begin
    group_hit <= group_hit_next;
    group_index <= group_index_next;
    group_attribute <= group_attribute_next;
  end

  // pick among the groups, read-address cycle
  always_comb begin
    logic [GROUP_SLOTS-1:0] node_hit;
    logic [GROUP_SLOTS-1:0][6:0] node_path;
    logic [GROUP_SLOTS-1:0][ATTRIBUTE_BITS-1:0] node_attribute;

    for (int leaf = 0; leaf < GROUP_SLOTS; leaf++) begin
      node_hit[leaf] = 1'b0;
      node_path[leaf] = '0;
      node_attribute[leaf] = '0;
      if (leaf < GROUPS) begin
        node_hit[leaf] = group_hit[leaf];
        node_path[leaf] = {3'd0, group_index[leaf]};
        node_attribute[leaf] = group_attribute[leaf];
      end
    end

    for (int level = 0; level < 3; level++) begin
      for (int node = 0; node < GROUP_SLOTS / 2; node++) begin
        if (node < (GROUP_SLOTS >> (level + 1))) begin
          if (node_hit[2*node]) begin
            node_path[node] = node_path[2*node];
            node_attribute[node] = node_attribute[2*node];
          end else begin
            node_path[node] = node_path[2*node+1] | 7'(GROUP_SIZE << level);
            node_attribute[node] = node_attribute[2*node+1];
          end
          node_hit[node] = node_hit[2*node] | node_hit[2*node+1];
        end
      end
    end

    match_hit = node_hit[0];
    match_path = node_path[0];
    {match_credit_check, match_trace, match_capture, match_class} = node_attribute[0];
  end

endmodule
