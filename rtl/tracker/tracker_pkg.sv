// Types used by both the stream front end and the state pipeline
package tracker_pkg;

  localparam int STREAMS = 4;
  localparam int LANES = 8;
  localparam int TIME_BITS = 48;

  // transport header fields
  localparam logic [3:0] PDF_GEN2_DATA = 4'b0011;
  localparam logic [3:0] PDF_GEN2_GRANT = 4'b0100;

  // path classes in a tag
  localparam logic [1:0] CLASS_PCIE = 2'd0;
  localparam logic [1:0] CLASS_DP = 2'd1;
  localparam logic [1:0] CLASS_USB = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  // one header queue entry
  typedef struct packed {
    logic [TIME_BITS-1:0] time_stamp;
    logic [10:0] key;
    logic [3:0] pdf;
    logic [7:0] length;
    logic [11:0] value;
    logic has_value;
    logic [6:0] dwords;
    logic stored;
    logic abort_before;
  } hdr_entry_t;

  // one bonded stream word
  typedef struct packed {
    logic [TIME_BITS-1:0] time_stamp;
    logic [255:0] data;
  } stream_word_t;

endpackage
